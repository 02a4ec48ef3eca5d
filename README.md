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

The base revision (1.04 ns) and the 1.00 ns revision of the ROW partition
are signed off (`SIGNOFF PASS`, run 13). FE and the top are not: FE misses
hold on six endpoints by up to 9.0 ps, and clock and signal slew, at both
periods, and the top misses slew on 16 pins at both periods and, at
1.04 ns, hold on one endpoint by 3.1 ps (run 14). The figures below come from the runs recorded in `runs/`, at
the commits named there. Figures that rest on the partitions' timing views or
on the SRAMs' typical-only model are estimates.

| Target | Specification | Base, 1.04 ns | 1.00 ns revision | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at every level | ROW PASS; FE OPEN (slack, clocks, electrical); top OPEN (slack, electrical, levels) | ROW PASS; FE OPEN (the base's misses); top OPEN (electrical, levels) | 13, 14 |
| Throughput | one ingress and one egress event a cycle | 1.000 and 1.000 | as the base | bench `workload` |
| Flag latency | at most 18 cycles | 13 | 13 | bench `workload` |
| Size | about 121,000 cells (ROW 23,000, FE 20,000, top 9,000) | 119,324 synthesised (ROW 23,073 x 4, FE 20,022, top 7,010); sign-off's cell ceilings are 46,000, 40,000 and 18,000 | as the base | 00, 06 |
| Setup at SS | met | ROW +22.3 ps, FE +2.1 ps, top +15.5 ps (sign-off); flat -45.4 ps at FE's classifier inputs | ROW +1.1 ps, FE +0.5 ps, top +2.1 ps (sign-off); flat -52.1 ps | 13, 14 |
| Hold at SS, TT and FF | met | ROW +4.5 ps, FE -9.0 ps on 6 endpoints, top -3.1 ps on 1 endpoint at FF (sign-off) | ROW +5.1 ps, FE -9.0 ps, top +5.0 ps | 13, 14 |
| Clock pin slew at TT | at most 60 ps | ROW 50.0 ps, FE 63.5 ps, top 48.1 ps (sign-off); every tree pin: up to 86.6, 126.4 and 264.9 ps (`make clock-slew`) | ROW 50.0 ps, FE 63.5 ps | 13, 14 |
| Register skew in a partition | at most 35 ps | ROW 30.7 ps, FE 59.6 ps at SS, flat | - | 13, 14 |
| SRAM clock lead | 25 to 30 ps at SS | 43.2 ps alone, 44.5 to 44.9 ps flat | - | 13, 14 |
| Skew between partitions | at most 15 ps | register means 517.6 to 545.1 ps flat at SS, 27.5 ps apart | - | 14 |
| Insertion delay | at most 595 ps, sinks within 100 ps | 477.6 to 600.6 ps flat at SS, window 123.0 ps | - | 14 |
| SLVT share | at most 28% | ROW 0.3%, FE 0.3%, top 0.2% | ROW 6 and FE 41 cells more | 13, 14 |
| Utilization | ROW 53%, FE 58% | ROW 55.3%, FE 67.7% | as the base | 13 |
| ECO changes | at most 4% of instances added or moved | - | ROW 0.02%, FE 0%, top 0.29% | 13, 14 |
| Outline | 1.6:1, die area at most 75,400 um2 | 347.3 x 216.9 um, 1.60:1 | frozen | 14 |
| Channels | at most 12 um | 8.1 and 8.2 um; logic regions 27.6 um | frozen | 14 |
| Static IR drop | 1% in a partition, 2% at the top | ROW 0.84%, FE 0.90%, top 1.13% | ROW 0.87%, FE 0.94%, top 1.16% | 13, 14 |
| Routing, DRC and LVS | clean | no open net and no router violation at any level; DRC and LVS pass on ROW, FE and the top | ROW and FE pass | 13, 14 |
| Mutants | 26 of 30, 14 of 20 | top 28/30 and 20/20, ROW 30/30 and 20/20, FE 30/30 and 17/20 | RTL frozen | CI at 3209884 |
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

- FE's routed clock tree: the tree stage balances FE's registers to 19 ps
  on the placed tree, but routed, the egress side's gate branches arrive 30
  to 40 ps late and the registers spread 59.6 ps (run 13). Padding them in
  the closing round added 111 cells that FE's detailed route could not
  place clean, so FE's closing round adds nothing, and FE keeps its six hold
  misses and its slew misses.
- FE's utilization (67.7% against 58%): its synthesised logic alone fills
  54.5% of its core, before port buffers, its tree and hold buffers.
- ROW's SRAM clock lead is 43 to 45 ps against 25 to 30 ps, because ROW's
  closing round pads the register branches after the SRAM branch was set.
- The statistics counters still straddle FE. Held below FE, their read-back
  nets to the register port crossed FE and the top's global route
  overflowed; fenced there, the placer kept the rest of the top out of the
  south half (run 14). Their gated leaves give the top's one hold miss.
- Flat timing: setup -45.4 ps at SS at FE's classifier inputs, worse than
  FE alone, and the partitions' register means 27.5 ps apart; the flat
  insertion reaches 600.6 ps against 595 ps (run 14).
- FE's 1.00 ns revision keeps the base's misses, since its round swaps
  thresholds only (run 13).
- The global router counts M7 over a partition as unreachable while M7 is its
  top layer. The top's global route therefore has M8 in its range at no
  capacity, and fails if a guide reaches M8 (run 10).
- The flow's final report reads the constraints before the parasitics, so its
  port budgets count from another reference register than sign-off's.
- The virtual-clock budgets of the `ig_*`, `eg_*` and `fl_*` ports are timed
  in the top's sign-off in func mode; the latency of the virtual clock on the
  built tree was not read out separately.

## Release

Release 1.0 is not made: FE and the top are not signed off in either
revision. The misses stand in `signoff/pending`, each with its figure and
cause.
