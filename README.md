# COLOMBO-ASD

COLOMBO-ASD is the traffic-asymmetry detector of an inline DDoS mitigation
ASIC, built as one hard macro in ASAP7. For every protected host it counts
four kinds of traffic in both directions in four count-min rows, and it flags
a host whose incoming count is out of proportion to its outgoing count. It
takes one ingress and one egress descriptor in every cycle at 962 MHz
(1.04 ns), and is to reach 1.00 GHz by a timing ECO.

![The detector routed in release run E (run 20): ROW0 and ROW1 above the FE spine, ROW2 and ROW3 below, the top's own logic between ROW0 and ROW1, its port buffers beside FE's ends](runs/pictures/asd_top_small.png)

The macro holds a ROW partition (`asd_row`, placed four times, 12 SRAM macros
each), an FE partition (`asd_fe`, placed once) and the top (`asd_top`). The
specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
what the chip team needs to place and time the macro in `doc/integration.rst`.

## Status

Release 1.1 is made at commit a394dde (section Release): there, one
`make -j3 signoff` from a clean checkout (release run E, run 20) signs off
every level in both revisions, and `make handoff handoff-eco` wrote both
revisions' views from it. It replaces release 1.0 (ce54664), whose views'
clock tree path arcs left out the partitions' own trees.

Since release 1.0 (runs 17 to 19) the top's tree is built without the tree
builder's obstruction-aware buffering, the top's port buffers stand in rows
beside their pins, each ROW's clock leaf stands in a window of rows at its
pin, each partition's latency is read at the slew on its clock pin, and a
closing round whose route leaves violations is routed again in a new
session. Run 20 (`runs/20_tree_slew.rst`) buffers the clock tree nets whose
loads see a slow edge, at every level's tree stage. In release run E the
slew at every clock tree pin is met in ROW and at the top at every corner,
where release run D (commit 9b2ec0e, run 19's flow) read 35 pins over at
TT in ROW, 31 in FE and 4 at SS at the top; FE still misses on 5 pins at
TT, all on the tree builder's nets that reach registers 150 um from their
leaf buffer. The partitions' register means lie 1.9 ps apart with the
top's own, and flat timing is met in both revisions. The project's own
checks still miss on FE's register skew and clock slew, on ROW's register
skew and SRAM lead, which passed in release run D and miss by 4.3 ps and
by 1.4 ps alone (2.4 ps flat) in release run E, and on FE's utilization. The figures below are release
run E's unless the run column names another; figures that rest on the
partitions' timing views or on the SRAMs' typical-only model are
estimates.

| Target | Specification | Base, 1.04 ns | 1.00 ns revision | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at every level | ROW, FE and top PASS | ROW, FE and top PASS | release run E (20), clean clone; release run D (20) and release 1.0 (16): all PASS |
| Throughput | one ingress and one egress event a cycle | 1.000 and 1.000 | as the base | bench `workload` |
| Flag latency | at most 18 cycles | 13 | 13 | bench `workload` |
| Size | about 121,000 cells (ROW 23,000, FE 20,000, top 9,000) | 119,324 synthesised (ROW 23,073 x 4, FE 20,022, top 7,010); sign-off's cell ceilings are 46,000, 40,000 and 18,000 | as the base | 00, 06 |
| Setup at SS | met | ROW +21.9 ps, FE +7.7 ps, top +26.3 ps (sign-off); flat +7.7 ps | ROW +0.1 ps, FE +6.6 ps, top +6.3 ps (sign-off); flat +1.1 ps | release run E |
| Hold at SS, TT and FF | met | ROW +4.5 ps, FE +5.2 ps, top +10.1 ps (sign-off); flat +5.1 ps at FF | ROW +4.7 ps, FE +5.2 ps, top +10.1 ps; flat +5.1 ps at FF | release run E |
| Clock pin slew at TT | at most 60 ps | ROW 26.5 ps, FE 41.6 ps, top 24.4 ps (sign-off); every tree pin (`make clock-slew`): ROW 44.6 ps, FE 126.4 ps on 5 pins over, top 50.3 ps; at SS ROW 51.4, FE 130.0 (22 over), top 54.2 ps | as the base | release run E |
| Register skew in a partition | at most 35 ps | ROW 39.3 ps, FE 60.5 ps at SS, flat (ROW 34.2 ps in release run D) | as the base | release run E |
| SRAM clock lead | 25 to 30 ps at SS | 23.6 ps alone, 22.6 to 23.3 ps flat (26.5 to 28.6 ps in release run D) | as the base | release run E |
| Skew between partitions | at most 15 ps | register means 531.8 to 533.7 ps flat at SS, 1.9 ps apart with the top's own | as the base | release run E |
| Insertion delay | at most 595 ps, sinks within 100 ps | 502.5 to 568.8 ps flat at SS, window 66.3 ps (50.6 ps at TT) | as the base | release run E |
| SLVT share | at most 28% | ROW 0.3%, FE 0.4%, top 0.0% | ROW 10, FE 47 and top 1 threshold swaps in place, to SLVT or RVT | release run E |
| Utilization | ROW 53%, FE 58% | ROW 55.4%, FE 68.8% | as the base | release run E |
| ECO changes | at most 4% of instances added or moved | - | ROW 0.13%, FE 0.00%, top 0.00% | release run E |
| Outline | 1.6:1, die area at most 75,400 um2 | 347.3 x 216.9 um, 1.60:1 | frozen | release run E |
| Channels | at most 12 um | 8.1 and 8.2 um; logic regions 27.6 um | frozen | release run E |
| Static IR drop | 1% in a partition, 2% at the top | ROW 0.84%, FE 0.91%, top 1.13% | ROW 0.87%, FE 0.94%, top 1.17% | release run E |
| Routing, DRC and LVS | clean | no open net and no router violation at any level; DRC and LVS pass at every level | as the base | release run E |
| Mutants | 26 of 30, 14 of 20 | top 28/30 and 20/20, ROW 30/30 and 20/20, FE 30/30 and 17/20 | RTL frozen | 15, 16 |
| Coverage | 90% of lines and branches | 100% lines at every level, branches 99.4% (top) and 100% | RTL frozen | CI at 3209884 |

## Tools

You need these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only `SIGNOFF PASS` is signed off |
| Yosys (with `read_slang`) | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock trees, routing, extraction, timing |
| KLayout | GDS stream-out |
| Verilator | testbench, mutants and coverage (through `signoff`) |
| Icarus Verilog | four-state and scan shift runs |
| Python 3 | reference model, test-case generator and the project's checks |
| ASAP7 in `$FLOW_HOME/platforms/asap7` | cells, SRAM views, technology files |

## Test command

```
make ci
```

This is what `.ci/run` runs. It runs `signoff run --only
lock,design,bench,mutants,coverage` on every level, takes `asd_row` through
global placement with the flow's checks (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies), runs
`signoff run --early` on every level, and holds the placed ROW to its
floorplan and scan targets with `signoff/check_floorplan.py`.

## Building

| Command | Result |
|---|---|
| `make LEVEL=asd_row final abstract` | one level to GDS, a database after each stage in `build/asd_row/`, and its views for the top |
| `make LEVEL=asd_top final abstract` | the macro to GDS with its LEF and Liberty views (SS, TT, FF), building the partitions first |
| `make handoff` | the base revision's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) in `build/handoff/base/`, checked against the pin order |
| `make handoff-eco` | the same for the 1.00 ns revision in `build/handoff/eco/`, from the ECO's databases |
| `make -j3 signoff` | both revisions of every level to GDS, then `signoff run --release` on each and the project's checks below; ROW and FE are built side by side, and each level is signed off as soon as its layout is there (a top's run after its partitions' runs) |
| `make LEVEL=asd_row final-report` | setup and hold of the routed level on its extracted parasitics |
| `make LEVEL=asd_top final-picture` | pictures of the routed level without its supply grid: cells and routing (`final.png`), the clock tree (`final_clock.png`) and, for the top, the README picture (`final_small.png`) |
| `python3 tests/cases/generate.py` | the testbench vectors, from the reference model |
| `make four-state` | four-state Icarus run of the RTL from unknown registers after both resets |
| `make scan-shift` | scan shift through every chain of the ROW, FE and top netlists |
| `make flat-timing` | the top with the partitions' netlists and parasitics, at SS and FF in both modes, against each level alone |
| `make clock-tree` | insertion delay, skew and SRAM lead at SS, TT and FF |
| `make clock-slew` | slew at every pin of each clock tree, at SS, TT and FF in both modes, for each level alone and the top flat |
| `make targets` | SLVT share, utilization, outline, channels and layers of the routed levels |
| `make LEVEL=asd_row eco eco-abstract` | the 1.00 ns revision of a level: one timing ECO round on its routed database, to GDS and views in `build/asd_row/eco/` |
| `openroad -python -exit checks/eco_count.py BASE.odb ECO.odb` | cells that an ECO added, removed, swapped and moved, at most 4% added and moved |
| `sh tests/cases/checks/run.sh` | the project's checks on bad inputs, each expected to fail |

`build/` can be a link to a scratch disk. Every result is rebuilt from the
committed files, and a stage runs again only when the content of its inputs
changes. The thread counts are fixed (four, eight for routing), but runs do
not repeat byte for byte at every level: in release runs A and B, ROW came
out the same as run 15, while FE's tree stage mirrored one instance
differently from run 15 and FE's detailed route differed between the two
runs (run 16). In runs 17b, 18b and 18c, ROW's databases and FE's timing
views and LEF came out byte for byte the same, and in runs 18a to 18c the
top's databases up to its filled route, while FE's databases differed, so
each build is signed off afresh.

Every level is closed by ECO rounds at its own period (stage `5_4_close`,
`CLOSE_ROUNDS` of them, one or two, report `build/LEVEL/close_report.txt`)
before its final stage.
The same script, `flow/eco.tcl`, makes the 1.00 ns revision: `make
LEVEL=asd_row eco eco-abstract` reads the level's `final.odb` and
`final.spef`, leaves them as they are, and writes the revision and its
views to `build/asd_row/eco/`. At the top, `make LEVEL=asd_top eco` first
makes the partitions' revisions. `ECO_REPAIRS` (and `CLOSE_REPAIRS` for the closing rounds) names a round's
repairs: `clock` pads early clock branches, `partitions` pads the top's
partition branches to its own registers' mean, `design` repairs slew,
capacitance and fanout, `vt` swaps LVT and RVT cells to SLVT in place,
`setup` swaps first and then sizes and buffers, and `hold` buffers. Three
repairs change no wire: `skewvt` swaps the clock delay cells ahead of
registers that lie more than `CLOSE_SKEW_PS` after the mean to SLVT,
`drive` swaps the driver of a slew miss to SLVT, and `holdvt` swaps cells
on hold-failing paths to RVT where setup allows. FE is closed with these
alone, since routing new cells' nets in its routed database did not
converge (run 15). Only new and resized cells are placed, and only the nets
whose pins changed are routed again. Its
report, `eco_report.txt`, gives setup and hold before the round, after the
edits and on fresh parasitics after routing, with the cells and nets it
changed. `signoff/NAME_eco.toml` signs the revision off against the base's
database, frozen but for sizes, threshold swaps and buffers.

`CLOSE_REPAIRS_2` names a second closing round's repairs. ROW's and the
top's second rounds only swap cells in place (`holdvt`, and `drive holdvt`
at the top), since buffering in a second round stopped the incremental
global route with RSZ-0074 three times (run 16). The top's closing rounds
repair hold to 10 ps (`CLOSE_HOLD_MARGIN`), and its 1.00 ns round keeps a
5 ps setup margin (`ECO_SETUP_MARGIN`).

Every repair that adds cells (placement repair, the tree stage, global
route and the ECO rounds) ends with `pull_in_strays` (`flow/strays.tcl`): a
standard cell whose centre lies more than 30 um outside the box of the other
pins on its nets is moved to that box's centre before it is legalised. The
resizer had put buffers of nets that cross FE on the core's lowest row,
over 100 um from every pin of their nets (run 16). Cells on a net with a
port are left where they are; since run 18 the top's port buffers stand
beside their pins, in the 4.2 um strips between the die's west and east
edges and the partitions, which hold rows and a VSS and VDD M7 pair each.

The top's tree stage gives each partition clock pin a branch of its own: a
root at the clock port, a stem halfway down the centre line, a trunk for
each pin on the centre line and a leaf buffer at the pin. Each ROW's pin
faces FE across a channel kept free of cells, so the floorplan leaves a
window of rows 7.02 um wide at the pin (`flow/macros.py`), blocked between
its tap cells until the tree stage opens it for the leaf
(`flow/clock_windows.tcl`). The branches are balanced against the top's own
registers with each partition's mean register latency at the slew on its
pin, read from the table that its abstract stage writes (`LEVEL_SS.latency`),
and the top's first closing round pads between the leaf and the pin on
extracted parasitics.

Every level's tree stage buffers the clock tree nets whose loads see a slow
edge (`repair_tree_slew` in `flow/clock.tcl`, run 20): between the leaf
split and the balancing, a net whose loads see more than 45 ps at SS on the
placed estimate (`CTS_SLEW_TARGET`) has its loads cut in two across the
longer side of their box, and each half gets a buffer at its centre, as
long as the registers below stay within 15 ps of the latest leaf mean
(`CTS_SLEW_ALLOWANCE_PS`), so that the balanced tree comes at most that
much later. The SRAM branch's root net is buffered the same way, each SRAM
has a BUFx16f leaf, and the closing round brings the SRAM lead into its
window by swapping the branch's delay cells to RVT in place where a whole
delay cell would overshoot. The top's closing round drives each partition
pin from a leaf buffer of a size that keeps the pin's slew at SS under
the same 45 ps.

A round whose own detailed route leaves violations writes its database and
routes it again in a new session (`flow/eco_reroute.tcl`), which ends the
round and fails if any violation is left: the top's first closing round
left 66 violations that three more passes in its session kept, and a new
session routed the same database clean (run 18).

## RTL freeze

The RTL is frozen at commit 8fdcafc. Coverage passed at every level at that
RTL in CI (lines 100%, branches 100%, and 99.4% at the top). An RTL change
after it needs a reason from a report, a review or a failing test, named in
its commit message.

## Open items

Every miss of `signoff` and of the project's own checks stands in
`signoff/pending` with its figure. Beyond those, these are open:

- FE's routed clock tree: the tree stage balances FE's registers on the
  placed tree, but routed, the egress side's trunk nets carry 20 to 38% more
  capacitance than estimated and its gate branches arrive up to 34.5 ps
  later than at global route (run 15). FE's closing round pulls the latest
  registers in by SLVT delay cells, which keeps sign-off's port register skew
  at 38.3 ps against 52 ps, but the registers still spread 60.5 ps flat at
  SS (release run E) against the specification's 35 ps.
- FE's closing round changes no wire: routing the nets of 67 new hold and
  slew buffers in FE's routed database did not converge (569 violations
  after 11 passes, run 15), so FE's last hold, setup and slew misses are met
  by threshold swaps in place.
- FE's utilization (68.8% against 58% in release run E): its registers and logic alone fill
  56.0% of the core that the frozen outline gives it, and its tree, hold,
  repair and port buffers add 12.7 points (run 16), so the target cannot be
  met inside that outline.
- FE's `clk_core_regs` tree: the tree builder hangs some of FE's ungated
  registers 150 um from their leaf buffer, behind branch buffers that run
  west and back east along the partition (165.8 um of average sink wire on
  that tree against 3.6 to 106.3 um on FE's others). The tree stage's slew
  repair leaves those nets as they are, since buffering them took FE's
  latest registers 102 ps later (run 20a); they carry FE's 5 clock tree
  pins over 60 ps at TT. Moving such registers to a nearer leaf of the
  same tree was not tried.
- ROW's register skew (39.3 ps) and SRAM lead (23.6 ps) in release run E:
  the closing round pads early branches in whole BUFx2 cells of 19.4 ps,
  and moves the SRAM lead by one threshold swap of about 8 ps, against a
  skew limit of 35 ps and a lead window 5 ps wide; the routed lead came 3.2 ps under the round's
  estimate (run 20).
- In run 18c the placer put every statistics counter in the north logic
  region, beside the record queue, where runs 14 to 17 had them on both
  sides of FE; why it did so was not traced. The south logic region holds
  24 cells. Read in run 20 on run 19e's, release run D's and release run
  E's top: all 442 cells of `u_stats` and all 32 of `u_epoch` lie north of
  FE. Three tries to hold them in the south logic region, as the
  specification plans, failed at global placement or global route (run 14).
- Runs do not repeat byte for byte at FE (run 16). In runs 17 and 18 ROW's
  and the top's databases came out equal between builds, and FE's
  databases differed while its timing views and LEF were byte for byte the
  same (run 18).
- Release 1.1's views (release run E) give each clock tree path arc the
  latency with the partitions' own trees (`flow/abstract.tcl`, since run
  19): `write_timing_model` had written the arrival at a partition's clock
  pin without its internal clock latency (225.1 ps minimum and 158.9 ps
  maximum on `clk_core` at SS in run 18d's views, 483.5 and 569.1 ps with
  the partitions' trees). Release 1.0's views carry the arcs without them.
- The global router counts M7 over a partition as unreachable while M7 is its
  top layer. The top's global route therefore has M8 in its range at no
  capacity, and fails if a guide reaches M8 (run 10).
- The global router keeps the clock layer range for trunk nets only; leaf
  nets route on M2 and M3 too. ROW's leaves are split from 25 um for that
  (run 15); the other levels keep 40 um. At the top, the partitions' leaf
  buffers stand in windows at their pins for that (run 19).
- The flow's final report reads the constraints before the parasitics, so its
  port budgets count from another reference register than sign-off's.
- The virtual-clock budgets of the `ig_*`, `eg_*` and `fl_*` ports are timed
  in the top's sign-off in func mode; the latency of the virtual clock on the
  built tree was not read out separately.

## Release

Release 1.1 is commit a394dde. At that commit, `make -j3 signoff` in a
fresh clone with an empty build folder (release run E, run 20) built both
revisions of every level to GDS and gave `SIGNOFF PASS` with
`signoff run --release` on all six configurations (`asd_row`, `asd_fe`,
`asd_top` and their `_eco` revisions) in 9,418 s (2:36:58), and `make handoff` and
`make handoff-eco` wrote both revisions' views from it, which
`checks/pin_order.py` passes. The make ended with status 2, because the
project's own checks miss.

Signed off: every level in both revisions, by `signoff`, with the release
bars. In the clean clone the lock check is not applicable, since the lock
lies outside the repository; `signoff lock` in the working copy passes.

Not signed off, each with its figure, cause and tries in `signoff/pending`
and `runs/`: FE's register skew (60.5 ps flat against 35 ps); ROW's
register skew (39.3 ps) and SRAM lead (22.6 to 23.3 ps flat against 25 to
30 ps); the slew at FE's clock tree pins (5 pins over 60 ps at TT, up to
126.4 ps, and 22 at SS); FE's utilization (68.8% against 58%, which the
frozen outline cannot meet). Figures from the SRAMs' typical-only model are
estimates. Met by the project's checks: flat timing in both revisions at SS
and FF in both modes, the partitions' register means, the flat insertion and
sink window, the slew at every clock tree pin of ROW and the top, SLVT,
ROW's utilization, outline, channels, layers, ECO changes, scan shift and
the four-state run.

Release 1.0 was commit ce54664 (release run B, run 16, 6,055 s). Its views'
clock tree path arcs leave out the partitions' own trees, and at it the
project's checks missed flat setup at FE's classifier inputs (-35.1 ps at
1.04 ns, -55.6 ps at 1.00 ns), flat hold on eight record-queue entries
(-1.5 ps at FF), FE's register skew (59.0 ps), ROW's SRAM lead (46.6 ps),
the partitions' register means (33.3 ps apart), the flat insertion (up to
627.6 ps) and sink window (158.4 ps), the slew at clock tree pins (up to
310.1 ps at TT) and FE's utilization (68.9%). Release run A, at f696149,
signed off all six configurations too, but the project's checks did not run
there (its `verify.mk` had lost their targets), so it was not the release.
Release run D, at 9b2ec0e on run 19's flow, signed off all six
configurations in 3:14:19 and repeated run 19e's figures.
