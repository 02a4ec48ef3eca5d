# COLOMBO-ASD

COLOMBO-ASD is the traffic-asymmetry detector of an inline DDoS mitigation
ASIC, built as one hard macro in ASAP7. For every protected host it counts
four kinds of traffic in both directions in four count-min rows, and it flags
a host whose incoming count is out of proportion to its outgoing count. It
takes one ingress and one egress descriptor in every cycle at 962 MHz
(1.04 ns), and is to reach 1.00 GHz by a timing ECO.

![The detector routed in release run Y (run 32): ROW0 and ROW1 above the FE spine, ROW2 and ROW3 below, the top's own logic between ROW0 and ROW1 and between ROW2 and ROW3, its port buffers beside FE's ends](runs/pictures/asd_top_small.png)

The macro holds a ROW partition (`asd_row`, placed four times, 12 SRAM macros
each), an FE partition (`asd_fe`, placed once) and the top (`asd_top`). The
specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
what the chip team needs to place and time the macro in `doc/integration.rst`.

## Status

Main at 85e6861 is signed off, and it is release 1.6 (section Release).
`make -j4 signoff` in a clean clone at 85e6861 with an empty build folder
(release run Y, run 32, `runs/32_clock_crossings.rst`) gives `SIGNOFF
PASS` with `signoff run --release` on all six configurations (`asd_row`,
`asd_fe`, `asd_top` and their `_eco` revisions), and every project check
passes in both revisions: flat timing, the clock tree (insertion, sink
window, register skew, SRAM lead and the skew between partitions), the
slew at every clock tree pin, the targets, scan shift and the four-state
run. `make handoff handoff-eco` wrote both revisions' views from that
build, and `checks/pin_order.py` passes them. `signoff/pending` is empty.

Figures of release run Y (run 32) unless the run column names another.
Figures that rest on the partitions' timing views or on the SRAMs'
typical-only model are estimates.

| Target | Specification | Base, 1.04 ns | 1.00 ns revision | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at every level | ROW, FE and top PASS | ROW, FE and top PASS | release run Y |
| Throughput | one ingress and one egress event a cycle | 1.000 and 1.000 | as the base | bench `workload` |
| Flag latency | at most 18 cycles | 13 | 13 | bench `workload` |
| Size | about 121,000 cells (ROW 23,000, FE 20,000, top 9,000) | 119,438 synthesised (ROW 23,013 x 4, FE 20,437, top 6,949); sign-off's cell ceilings are 46,000, 40,000 and 18,000 | as the base | release run Y |
| Setup at SS | met | ROW +13.1 ps, FE +9.9 ps, top +8.7 ps (sign-off); flat +3.6 ps | ROW +0.3 ps, FE +5.3 ps, top +12.3 ps (sign-off); flat +0.3 ps | release run Y |
| Hold at SS, TT and FF | met | ROW +4.9 ps, FE +5.1 ps, top +10.1 ps (sign-off, worst corner FF); flat +4.9 ps at FF | ROW +5.2 ps, FE +5.1 ps, top +10.1 ps; flat +5.0 ps at FF | release run Y |
| Clock pin slew | at most 60 ps | sign-off at the sinks' clock pins at TT: ROW 27.6 ps, FE 30.3 ps, top 27.7 ps; every tree pin (`make clock-slew`) at SS: ROW 51.5 ps, FE 51.2 ps, top and flat 55.0 ps, 0 pins over at any corner or mode | as the base (`make eco-clock-slew`) | release run Y |
| Register skew in a partition | at most 35 ps | ROW 23.7 ps, FE 25.9 ps at SS, alone and flat | as the base | release run Y |
| SRAM clock lead | 25 to 30 ps at SS | 28.9 ps alone, 27.7 to 29.3 ps flat | as the base | release run Y |
| Skew between partitions | at most 15 ps | register means 537.6 to 545.1 ps flat at SS, 7.5 ps apart with the top's own | as the base | release run Y |
| Insertion delay | at most 595 ps, sinks within 100 ps | 503.9 to 560.6 ps flat at SS, midway between early and late arrival, window 56.7 ps (41.9 ps at TT, 37.5 ps at FF) | as the base | release run Y |
| SLVT share | at most 28% | ROW 0.3%, FE 0.5%, top 0.3% | ROW 0.3%, FE 0.6%, top 0.4% (`make eco-targets`) | release run Y |
| Utilization | ROW 53%, FE 58% | ROW 55.4%, FE 57.7% (`make targets`, 0 of 10 failed) | as the base | release run Y |
| ECO changes | at most 4% of instances added or moved | - | ROW 0.03%, FE 0.00%, top 0.00% | release run Y |
| Outline | 1.6:1, die area at most 75,400 um2 | 347.3 x 216.9 um, 1.60:1; FE 337.0 x 28.6 um (9,643.8 um2, at most 9,700) | frozen | release run Y |
| Channels | at most 12 um | 8.00 and 8.02 um; logic regions 27.65 um | frozen | release run Y |
| Static IR drop | 1% in a partition, 2% at the top | ROW 0.84%, FE 0.34%, top 1.04% | ROW 0.87%, FE 0.36%, top 1.07% | release run Y |
| Routing, DRC and LVS | clean | every level: no router violation, open or short, and the DRC deck and the LVS trace pass (sign-off) | as the base | release run Y |
| Mutants | 26 of 30, 14 of 20 | ROW 30 of 30 and 20 of 20, FE 30 of 30 and 17 of 20, top 28 of 30 and 20 of 20 | as the base | release run Y |
| Coverage | 90% of lines and branches | ROW 100% and 100% (113 lines, 34 branches), FE 100% and 100% (175 lines, 36 branches), top 100% and 99.4% (506 lines, 164 of 165 branches) | as the base | release run Y |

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

At the top, the tree nets between tree cells that have loads across a
partition from their driver are routed alone, globally and in detail,
before the global route stage (stage `5_0_clocks`, `flow/route_clocks.tcl`,
where `ROUTE_CLOCKS_FIRST` is 1). The global router skips a net that has
wires and counts its wires as blockage, so these nets cross FE beside
their drivers, where in the whole design it had led them to less crowded
M7 tracks tens of um away (run 32). The global route stage keeps their
cells in place through its legalisations. Its incremental route after the
repairs can still route some of them again (four of eight in release run
Y, each still straight across FE).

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
the SRAM branch's cells until its lead lies within `SRAM_LEAD_WINDOW_PS`
of 27.5 ps, or keeps the closest, read midway between the early and late
arrival as the project's check reads it (`flow/clock_close.tcl`). ROW
sets that window to 1.0 ps: it sets the lead behind the edge of its own
constraints (a BUFx4, 35 ps at SS), and the top's tree delivers 13 to
18 ps, which shortens the lead by about 1.1 ps (run 31). `partitionsvt`
swaps the buffers of each partition's own clock branch at the top until
the partitions' register means and the top's own lie within 7.5 ps on
late arrivals at SS. Since run 22, `clockslew` takes the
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
sramvt holdvt` in ROW, and `drive partitionsvt holdvt` at the top, both on
the first round's extracted parasitics), since buffering in a second round stopped the incremental
global route with RSZ-0074 three times (run 16). Since run 29, ROW's and
the top's first rounds also begin with `clockslew` (`clockslew clock design
setup hold` in ROW, `clockslew skewvt partitions design setup hold` at the
top), so that a driver upsized there is balanced by the padding after it
and, in ROW, by the second round's threshold balance on extracted
parasitics: in release run R, ROW's second round upsized four tree drivers
after its balance, and the registers below one of them,
`clkbuf_0_u_eg_update.u_w2_gate.gated_clk` (BUFx24, SLVT), formed the
early end of a 36.7 ps spread at SS (run 29d). The top's closing rounds
repair hold to 10 ps (`CLOSE_HOLD_MARGIN`), and its 1.00 ns round keeps a
10 ps setup margin (`ECO_SETUP_MARGIN`).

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
extracted parasitics; its second round narrows the means by threshold
swaps on the branches (`partitionsvt`), since the first round's new nets
are unextracted when it pads.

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
would overshoot. Since run 29 the placed estimate no longer decides alone:
a net whose farthest load lies more than 50 um from its driver
(`CTS_SLEW_LENGTH`) is buffered whatever its estimate, within the same
bound, and the driver of a net still that long moves along the line to its
loads' centre to where the farther of its own and its driver's farthest
loads lies nearest (`move_long_drivers`); at the top, a net with more than
one load across FE from its driver gives those loads one buffer of their
own at their centre, whatever the bound (`CTS_SLEW_BLOCKS`), after the
tree builder's buffers are legalised, since it stands some of them on FE.
No slew buffer is put on a block. In release run R, a slew buffer 40 um
from its driver ran 74.2 um to its loads in FE and read 64.5 ps at SS
routed, having passed the estimate, and a statistics counter's root net at
the top drove two buffers across FE and read 82.4 ps. Since run 30 the
top's tree stage first gives each clock gate whose registers lie on both
sides of FE a twin on the far side, with the gate's own clock and enable,
placed at those registers' centre (`split_gates_by_side`,
`clk_core_gate_twin_N`), so that no gated tree crosses FE (section Known
issues). The top's closing round drives each partition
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

## Known issues

No item of `signoff` and no item of the project's checks is missed at
85e6861. These figures lie closest to their limits in release run Y:

| Item | Figure | Limit |
|---|---|---|
| Slew at a tree pin of the top, `clkbuf_0_clk_core/A`, alone and flat, both modes | 55.0 ps at SS, 52.8 ps at TT, 52.1 ps at FF | 60 ps |
| SRAM lead flat at SS in `u_row0` | 29.3 ps | 25 to 30 ps |
| Flat setup at SS, 1.00 ns revision, at `u_row0/eg_w1_word[11]` | +0.3 ps | met |
| ROW's setup at SS alone, 1.00 ns revision | +0.3 ps | met |
| Latest late clock arrival flat at SS | 596.7 ps | 595 ps of insertion |

The project's clock tree check judges each sink's insertion midway between
its early and late arrival (503.9 to 560.6 ps at SS), so the latest late
arrival, 596.7 ps, is reported and not judged.

A clean-checkout `make signoff` of d6d65fc, made outside this project's
build records, failed the top's electrical check in both revisions at
`clk_core_slew_61353/A` (65.64 ps at SS, 63.46 ps at TT, 63.03 ps at FF,
two more items of each revision not named in the report). That pin was on
a statistics counter's gated tree across FE, which the top's tree stage no
longer builds (gates twinned across FE since 10bd4e0), and on release run
Y's layout the top's electrical check passes in both revisions (13 of 13 items in each).
The tries of run 30 that the layout no longer needs are in
`runs/30_tries.patch`, which applies to d6d65fc.

## Open items

Every miss of `signoff` and of the project's own checks stands in
`signoff/pending` with its figure. Beyond those, these are open:

- The global route stage's incremental route after its repairs destroyed
  the wires of four of the eight tree nets that the stage before had
  routed across FE, and the global router routed them again (release run
  Y, run 32). Their guides still cross FE beside their drivers, and the
  slew check passes, but a later change can lead them round again. Which
  repair marked them was not traced.
- The stream files' rules in `Makefile` go by file dates, not by content
  stamps as the stages do, so a new clone on a kept build folder streams
  every level's GDS again (the same bytes in release run R). Not changed.
- The hand-off SDC files name sign-off's reference registers in both
  revisions (release run Y: `u_regs.local_read[24]` for `clk_core` and
  `request` for `clk_cfg` in both, the same pins as in sign-off's
  effective SDC at SS), since the hand-off reads the parasitics before the
  constraints (93f4a0d). Release 1.4's SDC files chose on arrivals without
  wire parasitics.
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
- The record queue's output gate enable
  (`u_record_queue.u_output_gate.u_cell/ENA`), reached from `mr_ready`
  through a 52-load buffer and an `OAI21x1` on 7.0 fF, is the top's worst
  setup endpoint flat at 1.04 ns in release run R (+7.8 ps at SS). The
  top's 1.00 ns round at a 5 ps margin estimated it at +5.5 ps and routed it
  to -0.6 ps (run 28); at 10 ps it estimated +17.5 ps and routed +8.5 ps.
  In release run H the top's first closing round left it at -10.7 ps after
  routing (run 22). Not repaired at its cause, the load on `mr_ready`'s
  path.
- The placer decides on which side of FE the top's own registers stand.
  On the placement of release runs U, V and Y, nine of the 13 statistics
  counters have registers on both sides of FE (run 30), and the tree stage
  twins their clock gates; in runs 18c to 20 every statistics counter stood
  north of FE. Three tries to hold them in the south logic region, as the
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
  latency: on release run R's top, `ig_desc_header[114]` +237.4 ps,
  `eg_desc_header[150]` +229.0 ps and `fl_flag` +118.8 ps at SS, and
  `ig_desc_header[163]` +53.8 ps, `eg_desc_valid` +54.2 ps and `fl_tag[1]`
  +72.0 ps at FF, with the virtual clock's latency at 595.0 ps at SS and
  329.0 ps at FF (release run L's top: +206.3, +215.7 and +157.0 ps at SS,
  +51.7, +58.0 and +64.0 ps at FF).

## Release

Release 1.6 is commit 85e6861. Release run Y, `make -j4 signoff` in a
clean clone at 85e6861 with an empty build folder (run 32), built every
level in both revisions to GDS from committed files and gave `SIGNOFF
PASS` with `signoff run --release` on all six configurations (`asd_row`,
`asd_fe`, `asd_top` and their `_eco` revisions), and every project check
passed; the make ended with status 0 after 10,520 s (2:55:20). `make handoff`
and `make handoff-eco` wrote both revisions' views from that build, which
`checks/pin_order.py` passes. In the clean clone the lock check is not
applicable, since the lock lies outside the repository; `signoff lock` in
the working copy passes. Release 1.6 has release 1.5's RTL. Its clock
trees differ: the top twins each clock gate whose registers lie on both
sides of FE (run 30), ROW sets its SRAM lead within 1 ps of 27.5 ps and
the top's second closing round narrows the partitions' register means by
threshold swaps (run 31), and the top's tree nets across FE are routed
ahead of the rest (run 32).

Release 1.5 was commit 626ad68 (release run R, run 28): `SIGNOFF PASS` on
all six configurations, while the project's checks missed the slew at
clock tree pins of FE (64.5 ps at SS) and of the top (82.4 ps at SS) and
ROW's register skew (36.7 ps at SS against 35 ps). Release run R took
three `make` invocations on one build folder, and the top's 1.00 ns round
was built again at 6c77cb6 with a 10 ps setup margin.

Release 1.4 was commit a2296ac (release run L, run 23, 10,960 s); at it
the project's checks missed FE's utilization (68.8% against 58%), and its
RTL carries the three functional faults that run 27 repairs. Release runs
O (e8e5f8a) and P (10db25c), with those repairs, were not made a release:
ROW's base failed sign-off on a hold path in release run O, and ROW's
1.00 ns round failed in its detailed route in release run P (run 27).

Release run N, at bc8b1c2 with the taller FE of run 24 and the flow of
run 26 but before run 27's repairs, was not made a release: `make -j3
signoff` in a fresh clone with an empty build folder (run 26) took 14,156 s
(3:55:56) and gave `SIGNOFF PASS` on all six configurations, and the
project's checks missed the slew at clock tree pins of every level and the
flat insertion and sink window, which release 1.4 met. `make handoff` was
not run on it. Release run M, at 7f2d6a8, signed off ROW and FE in both
revisions and stopped in the top's first closing round with two routing
violations (run 26).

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
