# COLOMBO-ASD

COLOMBO-ASD is the traffic-asymmetry detector of an inline DDoS mitigation
ASIC, built as one hard macro in ASAP7. For every protected host it counts
four kinds of traffic in both directions in four count-min rows, and it flags
a host whose incoming count is out of proportion to its outgoing count. It
takes one ingress and one egress descriptor in every cycle at 962 MHz
(1.04 ns), and is to reach 1.00 GHz by a timing ECO.

![The detector routed: ROW0 and ROW1 above the FE spine, ROW2 and ROW3 below, the top's own logic between them](runs/pictures/asd_top_small.png)

The macro holds a ROW partition (`asd_row`, placed four times, 12 SRAM macros
each), an FE partition (`asd_fe`, placed once) and the top (`asd_top`). The
specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
what the chip team needs to place and time the macro in `doc/integration.rst`.

## Status

The design is not signed off. Every level is routed to GDS with no router
violation and has a full `signoff run` in both modes: ROW in run 09, FE in
run 10 and the top in run 11. The figures below come from the runs recorded
in `runs/`, at the commits named there. Figures that rest on the partitions'
timing views or on the SRAMs' typical-only model are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one ingress and one egress event a cycle | 1.000 and 1.000 | bench `workload` |
| Flag latency | at most 18 cycles | 13 | bench `workload` |
| Size | about 121,000 cells (ROW 23,000, FE 20,000, top 9,000) | 119,324 synthesised (ROW 23,073 x 4, FE 20,022, top 7,010); sign-off's cell ceilings are 46,000, 40,000 and 18,000 | 00, 06 |
| Setup at SS, 1.04 ns | met after sign-off | ROW -7.1 ps, FE -41.7 ps, top -6.3 ps (sign-off); flat -47.8 ps at FE's east inputs | 09, 10, 11 |
| Hold at SS, TT and FF | met after sign-off | ROW -41.2 ps, FE -25.7 ps, top -50.4 ps at FF (sign-off) | 09, 10, 11 |
| Clock pin slew at TT | at most 60 ps | ROW 137 ps, FE 142 ps, top 374 ps | 09, 10, 11 |
| Register skew in a partition | at most 35 ps | ROW 88.8 ps, FE 98.0 ps at SS | 11 |
| SRAM clock lead | 25 to 30 ps at SS | 32.2 ps alone, 33.8 to 35.4 ps flat | 11 |
| Skew between partitions | at most 15 ps | register means 507.2 to 538.7 ps flat at SS, 31.5 ps apart | 11 |
| Insertion delay | at most 595 ps at every corner | 441.8 to 602.7 ps flat at SS (the top's own registers above 595) | 11 |
| SLVT share | at most 28% | ROW 0.2%, FE 0.6%, top 0.1% | 11 |
| Utilization | ROW 53%, FE 58% | ROW 55.8%, FE 70.5% after hold repair | 11 |
| Outline | 1.6:1 | 347.3 x 216.9 um, 1.60:1 | 11 |
| Channels | at most 12 um | 8.1 and 8.2 um; logic regions 27.6 um | 11 |
| Static IR drop | 1% in a partition, 2% at the top | ROW 0.84%, FE 0.86%, top 4.2% | 09, 11 |
| Routing | no violation, no open | no router violation at any level; ROW 2 open SRAM nets | 09, 11 |
| DRC and LVS | clean | DRC passes at every level; LVS passes on FE and the top, ROW has the 2 open nets | 09, 10, 11 |
| Mutants | 26 of 30, 14 of 20 | top 28/30 and 20/20, ROW 30/30 and 20/20, FE 30/30 and 17/20 | CI at 3209884 |
| Coverage | 90% of lines and branches | 100% lines at every level, branches 99.4% (top) and 100% | CI at 3209884 |
| 1.00 ns ECO | sign-off at 1.00 ns | ROW alone: setup +3.2 ps, hold +6.8 ps at FF (sign-off slack check on the ECO database) | 12 |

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
| `make signoff` | both revisions of every level to GDS, then `signoff run` on each and the project's checks below |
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
changes. Runs repeat exactly at the committed thread counts (four, eight for
routing).

Every level is closed by one ECO round at its own period (stage
`5_4_close`, report `build/LEVEL/close_report.txt`) before its final stage.
The same script, `flow/eco.tcl`, makes the 1.00 ns revision: `make
LEVEL=asd_row eco eco-abstract` reads the level's `final.odb` and
`final.spef`, leaves them as they are, and writes the revision and its
views to `build/asd_row/eco/`. At the top, `make LEVEL=asd_top eco` first
makes the partitions' revisions. `ECO_REPAIRS` names a round's repairs:
`clock` pads early clock branches, `design` repairs slew, capacitance and
fanout, `vt` swaps LVT and RVT cells to SLVT in place, `setup` swaps first
and then sizes and buffers, and `hold` buffers. Only new and resized cells
are placed, and only the nets whose pins changed are routed again. Its
report, `eco_report.txt`, gives setup and hold before the round, after the
edits and on fresh parasitics after routing, with the cells and nets it
changed. `signoff/NAME_eco.toml` signs the revision off against the base's
database, frozen but for sizes, threshold swaps and buffers.

## RTL freeze

The RTL is frozen at commit 8fdcafc. Coverage passed at every level at that
RTL in CI (lines 100%, branches 100%, and 99.4% at the top). An RTL change
after it needs a reason from a report, a review or a failing test, named in
its commit message.

## Open items

Every miss of `signoff` and of the project's own checks stands in
`signoff/pending` with its figure. Beyond those, these are open:

- The top's statistics counters are placed on both sides of FE, so their
  gated clock leaves run up to 130 um across it. They give the top's clock
  slew (374 ps at TT) and most of its hold misses (126 endpoints, -50.4 ps
  at FF). The statistics and the epoch timer need a placement region of their
  own in the south region, as the specification plans (run 11).
- The partitions' clock trees miss the skew budget (ROW 88.8 ps, FE 98.0 ps
  against 35 ps). Hold repair then grew FE from 19,942 to 31,388 cells and to
  70.5% utilization, and FE's clock-gate enables miss setup because the gates'
  clock pins arrive about 178 ps before the launching registers. Padding the
  earlier branches of ROW's tree at each net, tried at the tree stage, widened
  ROW's spread (p5 to p95 from 60 to 75 ps) and was dropped.
- The top's static drop is 4.2% against 2%, with the M7 and M8 pitches already
  halved (run 11).
- Two ROW nets that drive SRAM write data to two banks are open at the
  second bank's pin, although the router reports no violation (run 09).
- The global router counts M7 over a partition as unreachable while M7 is its
  top layer. The top's global route therefore has M8 in its range at no
  capacity, and fails if a guide reaches M8 (run 10).
- One ECO round closes ROW's slack at 1.04 ns (threshold swaps and hold) and
  at 1.00 ns (run 12), but `signoff/asd_row.toml` and the top still read
  ROW's base layout, and FE and the top have had no ECO round.
- The flow's final report reads the constraints before the parasitics, so its
  port budgets count from another reference register than sign-off's, and
  ROW's input paths read 10 ps better there than at sign-off (run 12).
- The virtual-clock budgets of the `ig_*`, `eg_*` and `fl_*` ports are not
  checked yet.
