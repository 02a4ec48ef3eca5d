# COLOMBO-ASD

COLOMBO-ASD is the traffic-asymmetry detector of an inline DDoS mitigation
ASIC, built as one hard macro in ASAP7. For every protected host it counts
four kinds of traffic in both directions in four count-min rows, and it flags
a host whose incoming count is out of proportion to its outgoing count. It
takes one ingress and one egress descriptor in every cycle at 962 MHz
(1.04 ns), and is to reach 1.00 GHz by a timing ECO.

![The detector placed: ROW0 and ROW1 above the FE spine, ROW2 and ROW3 below](runs/pictures/asd_top_place.png)

The macro holds a ROW partition (`asd_row`, placed four times, 12 SRAM macros
each), an FE partition (`asd_fe`, placed once) and the top (`asd_top`). The
specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The design is not signed off. Both partitions are routed to GDS and have a
full `signoff run` in both modes, and the top is placed with its clock tree
but does not route yet. The figures below come from the runs recorded in
`runs/`, at the commits named there. Figures that rest on the partitions'
timing views or on the SRAMs' typical-only model are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one ingress and one egress event a cycle | 1.000 and 1.000 | bench `workload` |
| Flag latency | at most 18 cycles | 13 | bench `workload` |
| Size | about 121,000 cells | 119,324 synthesised (ROW 23,073 x 4, FE 20,022, top 7,010) | 00, 06 |
| Setup at SS, 1.04 ns | met after sign-off | ROW -7.1 ps, FE -24.6 ps (sign-off, routed); top not routed | 09 |
| Hold at SS, TT and FF | met after sign-off | ROW -41.2 ps, FE -5.3 ps at FF (sign-off, routed) | 09 |
| Clock pin slew at TT | at most 60 ps | ROW 137 ps, FE 173 ps | 09 |
| Register skew in a partition | at most 35 ps | ROW 88.8 ps, FE 101.1 ps at SS | 09 |
| SRAM clock lead | 25 to 30 ps at SS | 32.2 ps | 09 |
| Skew between partitions | at most 15 ps | 12.5 ps at SS, on the top's placed tree (estimate) | 09 |
| Insertion delay | at most 595 ps at every corner | register means 559.5 to 572.0 ps at SS on the top's placed tree (estimate); partitions alone at most 320 ps at SS | 09 |
| SLVT share | at most 28% | ROW 0.2%, FE 0.7% | 09 |
| Utilization | ROW 53%, FE 58% | ROW 55.8%, FE 73.9% after hold repair | 09 |
| Outline | 1.6:1 | 340.4 x 212.5 um, 1.60:1 | 06 |
| Channels | at most 12 um | 8.1 and 8.2 um | 06 |
| Static IR drop | 1% in a partition, 2% at the top | ROW 0.84%, FE 0.86%; top not run | 09 |
| Routing | no violation, no open | ROW and FE no router violation; ROW 2 open SRAM nets; top global route overflows | 09 |
| Mutants | 26 of 30, 14 of 20 | top 28/30 and 20/20, ROW 30/30 and 20/20, FE 30/30 and 17/20 | CI at 3209884 |
| Coverage | 90% of lines and branches | 100% lines at every level, branches 99.4% (top) and 100% | CI at 3209884 |
| 1.00 ns ECO | sign-off at 1.00 ns | not started | |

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
| `make LEVEL=asd_top final` | the top to GDS, building the partitions first |
| `make signoff` | every level to GDS, then `signoff run` at every level and the project's checks below |
| `make LEVEL=asd_row final-report` | setup and hold of the routed level on its extracted parasitics |
| `python3 tests/cases/generate.py` | the testbench vectors, from the reference model |
| `make four-state` | four-state Icarus run of the RTL from unknown registers after both resets |
| `make scan-shift` | scan shift through every chain of the ROW, FE and top netlists |
| `make flat-timing` | the top with the partitions' netlists and parasitics, at SS and FF in both modes, against each level alone |
| `make clock-tree` | insertion delay, skew and SRAM lead at SS, TT and FF |
| `make targets` | SLVT share, utilization, outline, channels and layers of the routed levels |
| `sh tests/cases/checks/run.sh` | the project's checks on bad inputs, each expected to fail |

`build/` can be a link to a scratch disk. Every result is rebuilt from the
committed files, and a stage runs again only when the content of its inputs
changes. Runs repeat exactly at the committed thread counts (four, eight for
routing).

## RTL freeze

The RTL is frozen at commit 8fdcafc. Coverage passed at every level at that
RTL in CI (lines 100%, branches 100%, and 99.4% at the top). An RTL change
after it needs a reason from a report, a review or a failing test, named in
its commit message.

## Open items

Every miss of `signoff` and of the project's own checks stands in
`signoff/pending` with its figure. Beyond those, these are open:

- The top does not route. Its global route ends with 1,054 tracks of
  overflow, in the 3.8 um strip above ROW0 and ROW1, where the 323 north pins
  turn towards the centre, in the north half of the 13.8 um centre region and
  over FE under the middle of each ROW pair (run 09). The top's outline and centre region follow from the
  partitions, so the fix is a floorplan change: more room for the top's own
  logic and its north pins. The configuration bus still feeds the ROW above
  and the ROW below FE from one net, and 191 top nets cross FE. Until then the top has no GDS and no full
  `signoff run`, and flat timing and the top's clock tree and layout target
  checks have not run.
- The partitions' clock trees miss the skew budget (ROW 88.8 ps, FE 101.1 ps
  against 35 ps). Hold repair then grew FE from 19,942 to 31,765 cells and to
  73.9% utilization. Leaving sink clustering off and moving late registers to
  earlier leaves narrowed FE's spread at the tree stage but not ROW's after
  routing (run 08).
- Two ROW nets that drive SRAM write data to two banks are open at the
  second bank's pin, although the router reports no violation (run 09).
- A timing ECO stage on the routed database was tried and taken out: routing
  every net again cost ROW 74 ps of setup, and an incremental route of the
  changed nets crashed (run 08).
- The virtual-clock budgets of the `ig_*`, `eg_*` and `fl_*` ports wait for
  the routed top.
- The 1.00 ns ECO has not started.
