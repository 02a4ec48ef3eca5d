# COLOMBO-ASD

COLOMBO-ASD is the traffic-asymmetry detector of an inline DDoS mitigation
ASIC, built as one hard macro in ASAP7. For every protected host it counts
four kinds of traffic in both directions in four count-min rows, and it flags
a host whose incoming count is out of proportion to its outgoing count. It
takes one ingress and one egress descriptor in every cycle at 962 MHz
(1.04 ns), and is to reach 1.00 GHz by a timing ECO.

![The detector routed in release run L (run 23): ROW0 and ROW1 above the FE spine, ROW2 and ROW3 below, the top's own logic between ROW0 and ROW1, its port buffers beside FE's ends](runs/pictures/asd_top_small.png)

The macro holds a ROW partition (`asd_row`, placed four times, 12 SRAM macros
each), an FE partition (`asd_fe`, placed once) and the top (`asd_top`). The
specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
what the chip team needs to place and time the macro in `doc/integration.rst`.

## Status

Main carries three functional repairs since release run N (run 27,
`runs/27_repairs_relayout.rst`): FE leaves a row out of the minimums of
every event in flight when the row starts to warm, a ROW's secret apply
clears what events in flight write back, and a register write held across a
core reset is acknowledged without acting. Release 1.4 and release run N
carry all three faults. Release run R, `make -j3 signoff` from a clean
checkout at 49ae2b0 (run 28, `runs/28_release_run_r.rst`), gave
`SIGNOFF PASS` on ROW and FE in both revisions (ROW setup +10.7 ps and
+1.6 ps, hold +5.0 ps; FE +10.3 ps and +6.0 ps, hold +5.8 ps and
+5.5 ps), and its ROW is byte for byte the ROW of run 27b. It was stopped
in the top's first closing round, so the top has not
been laid out and signed off with the repairs, no build of main's design
has signed off every level, and release 1.4 stays the release.

Release 1.4 is made at commit a2296ac (section Release): there, one
`make -j3 signoff` from a clean checkout (release run L, run 23) signs off
every level in both revisions, and `make handoff handoff-eco` wrote both
revisions' views from it. It replaces release 1.3 (e704ecc, release run I,
run 22).

Since release 1.4, main builds a taller FE (run 24, `runs/24_fe_spare_height.rst`):
FE takes the height that the die's 1.6:1 width leaves unused, 98 rows
(26.46 um) that hold its routed cells at 58%, and the ROW pairs move out by
half the growth; the macro's outline and pins stay as released. FE's
routed utilization is 57.5% (68.8% in release run L). Builds repeat at
their fixed thread counts (runs 25 and 26, `runs/25_repeatable_builds.rst`,
`runs/26_top_reroute.rst`): no tree stage runs `optimize_mirroring`, the
tree stage's slew repair takes its nets by name, and stream files and
parasitics carry no time of writing. Release run N, `make -j3 signoff` from
a clean checkout at bc8b1c2 (run 26), took 14,156 s (3:55:56) and gave `SIGNOFF PASS` with `signoff run --release` on all six configurations (top setup +7.1 ps at 1.04 ns and +5.2 ps at 1.00 ns, hold +10.0 ps, 350.3 and 361.2 mW, static drop 1.04% and 1.07%), and ended with status 2. Its project checks
miss the slew at clock tree pins of every level (ROW 65.2 ps, FE 60.9 ps
and the top 79.3 ps at SS, against 60 ps) and, flat, the insertion
(637.8 ps at SS, against 595 ps) and sink window (138.2 ps at SS and
105.7 ps at TT, against 100 ps), where the top's own tree crosses FE
(section Open items). Release 1.4 meets those, so release run N is not
made release 1.5, and release 1.4 stays the release.

Since release 1.3 (run 23, `runs/23_tree_nearest.rst`), FE's tree stage
gives each load of a net that it cuts in two to the nearer of the two slew
buffers, and FE's closing round moves the drivers of slow tree nets towards
their loads. In release run L the slew at every clock tree pin is met at
every level and every corner (worst at SS ROW 56.4 ps, FE 50.9 ps, top
44.9 ps; FE had two pins at 60.2 ps in release run I), every clock tree
target of the project's check is met, and flat timing is met in both
revisions. FE's utilization (68.8% against 58%) is the one miss of the
project's checks. Release run K, at 39cb3df with the same design and flow,
also signed off all six configurations, but its machine was replaced before
its figures were collected. The figures below are release run L's unless
the run column names another; figures that rest on the partitions' timing
views or on the SRAMs' typical-only model are estimates.

| Target | Specification | Base, 1.04 ns | 1.00 ns revision | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at every level | ROW, FE and top PASS | ROW, FE and top PASS | release run L (23), clean clone; main's design with the run 27 repairs: release run R (28, clean clone at 49ae2b0): ROW, FE, ROW 1.00 ns and FE 1.00 ns PASS, top not finished; release run O, ROW FAIL (hold -2.2 ps, record), FE FAIL (record), ROW 1.00 ns PASS, FE 1.00 ns FAIL (record), top not built; run 27b (ROW at c436d24 from release run O's filled database): ROW PASS, ROW 1.00 ns PASS; run 27c (release run O's FE, recorded figures renewed): FE and FE 1.00 ns PASS; release run N (26, before the repairs, not released): all six PASS; release runs K (23), I (22), G (21), E and D (20) and release 1.0 (16): all PASS |
| Throughput | one ingress and one egress event a cycle | 1.000 and 1.000 | as the base | bench `workload` |
| Flag latency | at most 18 cycles | 13 | 13 | bench `workload` |
| Size | about 121,000 cells (ROW 23,000, FE 20,000, top 9,000) | 119,324 synthesised (ROW 23,073 x 4, FE 20,022, top 7,010); sign-off's cell ceilings are 46,000, 40,000 and 18,000 | as the base | 00, 06 |
| Setup at SS | met | ROW +16.5 ps, FE +10.1 ps, top +5.8 ps (sign-off); flat +4.9 ps | ROW +0.4 ps, FE +4.7 ps, top +12.1 ps (sign-off); flat +1.4 ps | release run L |
| Hold at SS, TT and FF | met | ROW +2.8 ps, FE +5.3 ps, top +10.0 ps (sign-off); flat +5.0 ps at FF | ROW +4.5 ps, FE +5.3 ps, top +10.0 ps; flat +5.0 ps at FF | release run L |
| Clock pin slew at TT | at most 60 ps | ROW 25.7 ps, FE 33.8 ps, top 24.1 ps (sign-off); every tree pin (`make clock-slew`): ROW 54.3 ps, FE 45.4 ps, top 41.1 ps, flat 54.3 ps, none over; at SS ROW 56.4 ps, FE 50.9 ps, top 44.9 ps, none over. Release run N (main's design): ROW 63.6 ps at TT and 65.2 ps at SS on 2 pins, FE 55.7 ps at TT and 60.9 ps at SS on 1 pin, top 69.8 ps at TT and 79.3 ps at SS on 4 and 8 pins: not met | sign-off as the base; every tree pin (`make eco-clock-slew`) in release run N: as the base, not met | release run L, N (26) |
| Register skew in a partition | at most 35 ps | ROW 26.9 ps, FE 24.2 ps at SS, flat | as the base | release run L |
| SRAM clock lead | 25 to 30 ps at SS | 28.0 ps alone, 27.1 to 28.5 ps flat | as the base | release run L |
| Skew between partitions | at most 15 ps | register means 540.8 to 549.7 ps flat at SS, 8.9 ps apart with the top's own | as the base | release run L |
| Insertion delay | at most 595 ps, sinks within 100 ps | 502.4 to 564.4 ps flat at SS, window 62.1 ps; release run N (main's design): 499.6 to 637.8 ps, window 138.2 ps at SS and 105.7 ps at TT, not met | as the base | release run L, N (26) |
| SLVT share | at most 28% | ROW 0.4%, FE 0.7%, top 0.1% | release runs O and R (`checks/targets.py --only slvt` on the ECO databases, as `make eco-targets` runs it): ROW 0.4%, FE 0.9%, top not built | release run L, O (27), R (28) |
| Utilization | ROW 53%, FE 58% | ROW 55.5%, FE 57.5% (`make targets`, 0 of 10 failed); release run L: ROW 55.6%, FE 68.8% | as the base | 24 |
| ECO changes | at most 4% of instances added or moved | - | ROW 0.24%, FE 0.00%, top 0.00% | release run L |
| Outline | 1.6:1, die area at most 75,400 um2 | 347.3 x 216.9 um, 1.60:1; FE 337.0 x 28.6 um (9,643.8 um2, at most 9,700) since run 24 | frozen | release run L, 24 |
| Channels | at most 12 um | 8.1 and 8.2 um; logic regions 27.6 um; 8.00 and 8.02 um in run 24 | frozen | release run L, 24 |
| Static IR drop | 1% in a partition, 2% at the top | ROW 0.84%, FE 0.90%, top 1.13% | ROW 0.87%, FE 0.94%, top 1.17% | release run L |
| Routing, DRC and LVS | clean | no open net and no router violation at any level; DRC and LVS pass at every level | as the base | release run L |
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
lock,design,bench,mutants,coverage` on every level, the ROW testbench at
every accepted size (`make row-bench`), takes `asd_row` through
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
| `make LEVEL=asd_top final-picture` | pictures of the routed level without its supply grid: cells and routing (`final.png`), the clock tree (`final_clock.png`), for the top the README picture (`final_small.png`), and for FE both pictures again in three pieces along its length (`final_1.png` to `final_3.png`, `final_clock_1.png` to `final_clock_3.png`) |
| `make LEVEL=asd_top port-paths` | after `make signoff`: the sign-off path from an `ig_` and an `eg_` port and to an `fl_` port against `clk_pipe`, at SS and FF on sign-off's parasitics, with the virtual clock's latency (`build/asd_top/port_paths_SS.txt`, `_FF.txt`) |
| `python3 tests/cases/generate.py` | the testbench vectors, from the reference model |
| `make four-state` | four-state Icarus run of the RTL from unknown registers after both resets |
| `make row-bench` | the ROW testbench (`tb/asd_row_tb.sv`) at 256, 512 and 1,024 buckets, every run, with logs in `build/row_bench/` |
| `make scan-shift` | scan shift through every chain of the ROW, FE and top netlists |
| `make flat-timing` | the top with the partitions' netlists and parasitics, at SS and FF in both modes, against each level alone |
| `make clock-tree` | insertion delay, skew and SRAM lead at SS, TT and FF |
| `python3 checks/compare_builds.py BUILD_A BUILD_B asd_row` | the SHA-256 of a level's final databases, netlist, parasitics, GDS and views in both revisions, compared between two build folders |
| `python3 checks/compare_lef_pins.py OLD.lef NEW.lef` | the macro's outline and every pin's direction, use, layer and shapes, compared between two LEF files |
| `openroad -python -exit checks/cell_area.py build/asd_fe/final.odb` | a level's cell area by kind: taps, clock tree, hold, port and repair buffers, registers and logic |
| `make clock-slew` | slew at every pin of each clock tree, at SS, TT and FF in both modes, for each level alone and the top flat |
| `make targets` | SLVT share, utilization, outline, channels and layers of the routed levels |
| `make LEVEL=asd_row eco eco-abstract` | the 1.00 ns revision of a level: one timing ECO round on its routed database, to GDS and views in `build/asd_row/eco/` |
| `openroad -python -exit checks/eco_count.py BASE.odb ECO.odb` | cells that an ECO added, removed, swapped and moved, at most 4% added and moved |
| `sh tests/cases/checks/run.sh` | the project's checks on bad inputs, each expected to fail |

`build/` can be a link to a scratch disk. Every result is rebuilt from the
committed files, and a stage runs again only when the content of its inputs
changes. The thread counts are fixed (four, eight for routing), and at
them a stage repeats on the same input: since run 25 no tree stage runs the
installed OpenROAD's `optimize_mirroring`, which had oriented a cell
differently between builds of one placed database (FE in run 16, ROW in
runs 22 and 25; `CTS_MIRRORING` in `flow/config/common.mk`), and the tree
stage's slew repair takes each pass's nets by name, not in memory order.
ROW's tree stage and FE's detailed route each came out byte for byte the
same twice (run 25). Since run 26 the stream files carry one fixed date
(2000-01-01, `flow/gds_dates.py`) and the parasitics `*DATE "not
recorded"`, where the writers had put the time of writing.
`checks/compare_builds.py` compares two build folders' final databases and
views.

FE's height comes from its routed area (`CORE_ROWS_RULE := fe-core-rows`,
`flow/plan.py`): the fewest pairs of rows that hold its synthesised cells,
grown by what routing added in release run L (24.0%), at 58%, checked
against the die that the ROWs set (98 rows since run 24). FE's end pins
follow the macro's pin order file. At the top, rows stay 0.6 um clear of a
partition's north and south edges (`MACRO_HALO_Y`), and no row stands
under or over a partition in the 2.4 um bands to the die's edges
(`EDGE_BAND_LIMIT`), where the grid could not join them (PDN-0179, run 24).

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
on hold-failing paths to RVT where setup allows; since run 21, `clockvt`
swaps the tree's buffers to the next slower or faster threshold until the
registers lie within `CLOSE_CLOCK_WINDOW` (25 ps at SS), and `sramvt` swaps
the SRAM branch's cells until its lead lies within 2.5 ps of 27.5 ps,
read midway between the early and late arrival as the project's check
reads it (`flow/clock_close.tcl`). Since run 22, `clockslew` takes the
driver of every tree net whose loads see more than `CLOSE_CLOCK_SLEW_PS`
(50 ps at SS) on extracted parasitics to its faster thresholds in place,
ahead of `clockvt`, and then to the size from `CLOSE_CLOCK_SIZES` that gives
the lowest slew, whose nets route again; FE sets no sizes. Since run 23,
`clockmove` moves the driver of a tree net still over that limit along the
line to its loads' centre, to the point where its input and output nets
span the least, where that shortens the longer of them by a quarter or
more, and routes both nets again. FE takes `clockslew clockmove` in a first
round of its own, and its second round balances the tree and repairs hold
by swaps on that round's extracted parasitics; in FE's routed database a
rerouted clock net can come out slower than the wire it replaced (run 23),
so FE upsizes no driver and adds no cell. FE is closed with these
alone, since routing new cells' nets in its routed database did not
converge (run 15). Only new and resized cells are placed, and only the nets
whose pins changed are routed again. Its
report, `eco_report.txt`, gives setup and hold before the round, after the
edits and on fresh parasitics after routing, with the cells and nets it
changed. Since run 27, a round with `holdvt` that ends with hold below 0 at
FF or SS after routing repairs it once more by the same swaps on its
extracted parasitics, in a new session (`flow/eco_holdvt.tcl`) that reads
the round's database as written before its extraction, and then extracts
it afresh: in release run O, ROW's second round upsized and moved a gated
tree net's driver after its hold swaps, and routed, one scan shift path read
-2.2 ps at FF where the round's estimate had every endpoint at +5.0 ps or
better. Made in the session that had run the extraction (release run P),
the swaps gave a database on which the 1.00 ns round's detailed route
reported 1,931 connectivity breaks and crashed. `signoff/NAME_eco.toml` signs the revision off against the base's
database, frozen but for sizes, threshold swaps and buffers.

`CLOSE_REPAIRS_2` names a second closing round's repairs. ROW's and the
top's second rounds only swap or size cells in place (`clockslew clockvt
sramvt holdvt` in ROW, on the first round's extracted parasitics, and `drive holdvt` at the
top), since buffering in a second round stopped the incremental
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
much later. Taken as one 20 ps stage, that bound left FE's three slowest
nets, which lie in series on the cone of its latest leaf, unbuffered (run
22), so FE measures instead (`CTS_SLEW_MEASURE`): the slowest net first
gets its buffers, the estimate is taken again, and the buffers come out
where the latest register below passes the latest leaf mean by more than
30 ps. Since run 23, FE also gives each load of a net that it cuts in two
to the nearer of the two buffers' places (`CTS_SLEW_NEAREST`): cut at the
median, one half had taken a leaf buffer that stood 18 um from the other
half's buffer 56 um back to its own, and that net read 64.0 ps at SS
routed. The SRAM branch's root net is buffered the same way, each SRAM
has a BUFx16f leaf, and the closing rounds bring the SRAM lead into its
window by threshold swaps on the branch in place where a whole delay cell
would overshoot. The top's closing round drives each partition
pin from a leaf buffer of a size that keeps the pin's slew at SS under
the same 45 ps.

A round whose own detailed route leaves violations writes its database and
routes it again in a new session (`flow/eco_reroute.tcl`), which ends the
round and fails if any violation is left: the top's first closing round
left 66 violations that three more passes in its session kept, and a new
session routed the same database clean (run 18). A pin without an access
point (DRT-1231) has its net's wire taken away and the router run again, in
the round's own session and in the new one (`route_in_detail` in
`flow/eco_common.tcl`, run 21). Since run 26, where the new session still
leaves violations, the signal nets named in them lose their wires and one
further new session routes the round again, and only then does the round
fail: in release run M the top's first closing round on run 24's views
left two spacing violations between VDD and a trunk net at a ROW leaf
buffer after 64 iterations of the new session, and the further session
ended with none (run 26).

## RTL freeze

The RTL is frozen at commit 8fdcafc. Coverage passed at every level at that
RTL in CI (lines 100%, branches 100%, and 99.4% at the top). An RTL change
after it needs a reason from a report, a review or a failing test, named in
its commit message. Three such changes followed, each for a failing test
named in its message: FE's warming mask for events in flight (95cd8b9), the
ROW's reads at the clear of the ages (0138ac0) and the register block's held
write (05dd928), with their tests (run 27).

## Open items

Every miss of `signoff` and of the project's own checks stands in
`signoff/pending` with its figure. Beyond those, these are open:

- The layout of main's design (runs 27 and 28): no build at one commit has
  laid out every level with the three functional repairs and signed it
  off. Release run R, `make -j3 signoff` in a clean clone at 49ae2b0 with
  an empty build folder, signed off ROW and FE in both revisions and was
  stopped in the top's first closing round (run 28). Its build folder lies
  outside the repository; where it is kept, the same command in the same
  clone goes on from the top's last finished stage. A probe of the top on
  the same partition views (run 28a) routed its first closing round clean
  in a new session (setup +9.8 ps, hold +10.0 ps) and its wire, 4.1% over
  the recorded figure, will fail the record until it is renewed. Left: the
  top's closing rounds, its 1.00 ns revision and both top sign-offs, the
  project's checks (flat timing, clock tree, clock slew, scan shift,
  four-state, the SLVT share at the top), `make handoff handoff-eco`,
  `make LEVEL=asd_top port-paths` and the top's recorded figures, which
  are still release run N's.
- The hand-off SDC of release 1.4 (`asd_top.func.sdc` of both revisions)
  names a reference register chosen on arrivals without wire parasitics,
  since `flow/handoff.tcl` read the constraints before the parasitics.
  Since 93f4a0d the hand-off, the final report and the abstract stage read
  the parasitics first, as sign-off and the closing rounds do; no hand-off
  has been written since.
- The SLVT share of the 1.00 ns revision is measured by `make eco-targets`
  since 25c678c, in `make signoff`'s project checks: ROW 0.4% and FE 0.9% on
  release run O's and release run R's databases; the top's has not been
  measured.
- FE's final databases differ between release runs O and R, while FE's DEF,
  netlists, GDS, parasitics and views are the same (`checks/compare_builds.py`,
  22 of 24 files, run 28). Every stage's database up to the tree stage is
  the same in release runs O, P and R; FE's global route stage wrote a
  different database in each of the three, and from the detailed route on
  P's and R's agree while O's differs. What differs inside them was not
  traced; a global route stage's database of run 24's working build
  differed from release run M's in object ids alone (item Repeats of whole
  builds).
- FE's routed clock tree: the tree stage balances FE's registers on the
  placed tree, but routed, the egress side's trunk nets carry 20 to 38% more
  capacitance than estimated and its gate branches arrive up to 34.5 ps
  later than at global route (run 15). Since run 21 FE's closing round
  balances the registers by threshold swaps on the tree's buffers in place
  (26.7 ps flat at SS in release run G, 24.2 ps in release run L, against
  60.5 ps in release run E). It balances at SS only; alone, FE's registers
  spread 22.1 ps at TT and 22.0 ps at FF in release run L (24.2 and
  26.7 ps in release run I, 34.3 and 40.3 ps in release run F), which no
  target judges.
- FE's closing round changes no wire: routing the nets of 67 new hold and
  slew buffers in FE's routed database did not converge (569 violations
  after 11 passes, run 15), so FE's last hold, setup and slew misses are met
  by threshold swaps in place.
- The slew at clock tree pins and the flat insertion and sink window in
  release run N (`signoff/pending`, run 26). ROW's `net3814` is driven by
  the slew buffer `clk_core_slew_53818`, which the tree stage legalised
  from its loads' centre, inside an SRAM pair (x = 94.7 to 111.4 um), to
  the pair's east edge, while two of its four loads stand west of the pair;
  the SRAMs block M1 to M4, and the router took the net round their south
  end. It reads 65.2 ps at SS and 63.6 ps at TT after the closing rounds'
  swap and upsizing. Release run L's ROW had no tree net across an SRAM
  pair; ROW's cells moved once `optimize_mirroring` went (run 25). FE's
  `clk_core_gate_delay_95_16684/A` reads 60.9 ps at SS (55.7 ps at TT), at
  the end of a 75 um net from the slew buffer `clk_core_slew_46421` to its
  one load. At the top, the tree builder's leaf net `clknet_leaf_3_clk_core`,
  driven from south of FE, reaches the delay buffer `delaybuf_1_clk_core`
  north of FE, whose net comes back south across it: the leaf net routes
  119.7 um for loads 31 um apart, reads 79.3 ps at SS at the buffer's input,
  and the top's own registers spread 517.6 to 637.8 ps at SS (120.2 ps),
  which takes the flat insertion past 595 ps and the sink window to
  138.2 ps. In release run L the top's slowest tree pin read 44.9 ps and
  its registers met both targets. Not repaired at their cause: tree stages
  that keep each net on one side of an SRAM column (ROW) or of FE (the
  top's own tree). FE's utilization (68.8% in release run L) is met since
  run 24 (57.5%).
- FE's `clk_core_regs` tree: the tree builder hangs some of FE's ungated
  registers 150 um from their leaf buffer, behind branch buffers that run
  west and back east along the partition (165.8 um of average sink wire on
  that tree against 3.6 to 106.3 um on FE's others), and its branch nets
  span up to 140 um of the 336 um strip. In release run G they carried FE's
  5 clock tree pins over 60 ps at TT (22 at SS, up to 130.0 ps). Three
  tries missed: buffering them in the tree stage without a bound took FE's
  latest registers 102 ps later (run 20a); wires of twice the width and
  spacing did not converge in the detailed route (run 21b); the tree
  builder's buffer distance of 40 um left the same nets over (run 21c).
  Since run 22 FE's tree stage measures each slew buffer's effect, the
  slowest net first, and its closing round swaps slow nets' drivers to
  faster thresholds, which left two pins at 60.2 ps at SS in release run I.
  Since run 23 the tree stage gives each load of a net that it cuts in two
  to the nearer buffer, and the closing round moves a driver whose loads
  lie on one side: release run L has no pin over at any corner (50.9 ps at
  SS). In the taller FE of run 24 the stage allows 50 ps for its slew
  buffers, as at 30 and 35 ps it left one net unbuffered that routed over
  60 ps at SS (run 24). The tree stays long, and upsizing the drivers in FE's round took
  hold at FF to -10.0 ps (release run H's first try) and -15.6 ps
  (run 23b) after their nets' reroute.
- Clock wire in the partitions: routed, FE's clock nets carry a median
  31.4 ohm and 0.206 fF per um, ROW's 26.4 ohm and 0.163 fF, where the tree
  stage estimates 19.3 ohm and 0.172 fF (run 23, on release run I), so the
  placed tree read FE's four slowest nets 11 to 23 ps faster than they routed.
  The estimate was not changed, since a new one rebuilds every level's
  tree. A clock net that FE's closing round routes again can come back
  longer and on a lower layer (143 um, mostly M4, against 110 um on M6 in
  run 23b); why the router leaves M6 there was not traced.
- The installed OpenROAD's `optimize_mirroring` does not repeat on the
  same input: release runs E, F and G built three different ROW trees from
  one placed database (run 22), and release run L's ROW tree differs from
  run 25's in the orientation of one cell. Since run 25 no tree stage runs
  it (`CTS_MIRRORING` 0), at 1.6% more placed wire on ROW; seven runs of the
  pass alone on one database did not bring the difference out, and the
  cause inside it was not traced. The detailed placement's own pass is kept,
  as it repeated (run 25d).
- The top's first closing round in release run F (run 21): after a pin
  without an access point (DRT-1231) at a scan enable pin of the record
  queue, its route left 296 violations, and the new session 42, all
  spacing to VSS on M1 and M2 at the top's partition clock nets, which keep
  twice the spacing, at the stem's cluster of delay cells and at two leaf
  buffers with a pad cell below them. Routing those nets again did not
  clear them, nor did routing them without the spacing rule (run 22e).
  Release run G's top routed its round clean. Since run 26 a round whose
  new session leaves violations unroutes the nets named in them and routes
  once more in a further session, which cleared release run M's two.
- The record queue's output gate enable, reached from `mr_ready` through an
  OR3x2 behind a 53-load buffer, was the top's worst setup endpoint in
  release run I (+17.9 ps flat at SS); in release run L the worst is
  `mr_data[169]`, also from `mr_ready` (+5.8 ps in sign-off, +4.9 ps
  flat), not read further. In release run H the top's first closing
  round left it at -10.7 ps after routing (the round's estimate had every
  endpoint at +7.9 ps or better; the OR3x2 took 150.6 ps against 140.0 ps before the round), and the
  second round, which swaps cells in place only, left it there (run 22).
  The gate's clock pin arrived 177.9 ps before the registers' mean at SS there,
  from which the port's budget counts. Not repaired at its cause.
- In run 18c the placer put every statistics counter in the north logic
  region, beside the record queue, where runs 14 to 17 had them on both
  sides of FE; why it did so was not traced. The south logic region holds
  24 cells. Read in run 20 on run 19e's, release run D's and release run
  E's top: all 442 cells of `u_stats` and all 32 of `u_epoch` lie north of
  FE. Three tries to hold them in the south logic region, as the
  specification plans, failed at global placement or global route (run 14).
- Repeats of whole builds (run 26): release run M (clean clone at
  7f2d6a8) and release run N (clean clone at bc8b1c2) gave ROW's and FE's
  final databases, DEF, netlists, LEF, Liberty views and latency tables in
  both revisions byte for byte alike (`checks/compare_builds.py`, 24 of 24
  files at each level), and their stream files and parasitics too once
  release run M's dates were set as bc8b1c2's flow sets them. Release run
  M's top stopped in its first closing round, so the top was compared with
  run 26's working build instead (all 17 files that both have are the same: the top's final database, DEF, netlist, GDS, parasitics, LEF, Liberty views and latency tables, and its 1.00 ns revision's database, DEF, netlist, GDS and parasitics; `make signoff` writes no 1.00 ns views of the top). Two clean builds of one
  commit were not made, nor repeats at another thread count or on another
  machine. The global route stage's database of run 24's working build
  differed from release run M's in object ids alone, while its DEF and
  guides agreed and two more runs of the stage gave release run M's; what
  differed in that session was not traced.
- Release 1.1's and 1.2's views give each clock tree path arc the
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
- The virtual-clock budgets of the `ig_*`, `eg_*` and `fl_*` ports are timed
  in the top's sign-off in func mode. `make LEVEL=asd_top port-paths` reads
  out one path of each bus against `clk_pipe` with the virtual clock's
  latency: on release run N's top, `ig_desc_header[230]` +217.5 ps, `eg_desc_header[178]` +239.7 ps and `fl_flag` +178.5 ps at SS, and `ig_desc_header[150]` +56.3 ps, `eg_desc_header[105]` +52.4 ps and `fl_tag[0]` +62.5 ps at FF, with the virtual
  clock's latency at 595.0 ps at SS and 329.0 ps at FF (release run L's top:
  +206.3, +215.7 and +157.0 ps at SS, +51.7, +58.0 and +64.0 ps at FF).

## Release

Release 1.4 is commit a2296ac. At that commit, `make -j3 signoff` in a
fresh clone with an empty build folder (release run L, run 23) built both
revisions of every level to GDS and gave `SIGNOFF PASS` with
`signoff run --release` on all six configurations (`asd_row`, `asd_fe`,
`asd_top` and their `_eco` revisions) in 10,960 s (3:02:40), and `make
handoff` and `make handoff-eco` wrote both revisions' views from it, which
`checks/pin_order.py` passes. The make ended with status 2, because the
project's own checks miss FE's utilization.

Signed off: every level in both revisions, by `signoff`, with the release
bars. In the clean clone the lock check is not applicable, since the lock
lies outside the repository; `signoff lock` in the working copy passes.

Not signed off, with its figure, cause and tries in `signoff/pending` and
`runs/`: FE's utilization (68.8% against 58%, which the frozen outline
cannot meet). Figures from the SRAMs' typical-only model are estimates.
Met by the project's checks: flat timing in both revisions at SS and FF in
both modes, every clock tree target (register skew in each partition, the
SRAM lead, the partitions' register means, flat insertion and sink window)
in both revisions, the slew at every clock tree pin of every level and of
the top flat at SS, TT and FF in both modes, SLVT, ROW's utilization,
outline, channels, layers, ECO changes, scan shift and the four-state run.

Release runs O (e8e5f8a), P (10db25c) and R (49ae2b0), with the three
functional repairs of run 27, were not made a release: none laid the top
out (release run R signed off ROW and FE in both revisions, run 28), ROW's
base failed sign-off on a hold path in release run O, and ROW's 1.00 ns
round failed in its detailed route in release run P (section Open items,
`runs/27_repairs_relayout.rst`). Release 1.4 carries the three faults that
run 27 repairs.

Release run N, at bc8b1c2 with the taller FE of run 24 and the flow of
run 26, was not made release 1.5: `make -j3 signoff` in a fresh clone with
an empty build folder (release run N, run 26) took 14,156 s (3:55:56), gave `SIGNOFF PASS` with `signoff run --release` on all six configurations, and ended with status 2. The project's checks miss the slew at clock
tree pins of every level and the flat insertion and sink window at SS (and
the window at TT), which release 1.4 meets (section Open items,
`signoff/pending`); FE's utilization, release 1.4's miss, is met there.
`make handoff` was not run on it. Release run M, at 7f2d6a8, signed off
ROW and FE in both revisions and stopped in the top's first closing round
with two routing violations (run 26).

Release 1.3 was commit e704ecc (release run I, run 22, 10,439 s); at it
the project's checks missed the slew at two of FE's clock tree pins at SS
(60.2 ps) and FE's utilization. Release run K, at 39cb3df with release
1.4's design and flow, gave `SIGNOFF PASS` on all six configurations, and
its build was lost with its machine before its figures were collected
(run 23).

Release 1.2 was commit 5111fdd (release run G, run 21, 9,901 s); at it the
project's checks missed the slew at FE's clock tree pins (5 pins over 60 ps
at TT, 22 at SS, up to 130.0 ps) and at one pin of each ROW at SS
(61.2 ps), and FE's utilization. Release run H, at 77d3e5e and resumed at
e704ecc, signed off ROW and FE in both revisions and was stopped before
the top's sign-off (run 22).

Release 1.1 was commit a394dde (release run E, run 20, 9,418 s); at it the
project's checks missed FE's register skew (60.5 ps flat), ROW's register
skew (39.3 ps) and SRAM lead (22.6 to 23.3 ps flat), the slew at FE's clock
tree pins and FE's utilization. Release run F, at c52a3b1, signed off ROW
and FE in both revisions and stopped in the top's first closing round
(run 21).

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
