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

The design is not signed off. The full-size RTL passes its testbench, and
every level is synthesised and placed on its designed floorplan. Clock trees,
routing, GDS, the full `signoff run` and the 1.00 ns ECO have not been done.
The figures below come from the runs recorded in `runs/`, at the commit named
there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one ingress and one egress event a cycle | 1.000 and 1.000 | bench `workload` |
| Flag latency | at most 18 cycles | 13 | bench `workload` |
| Size | about 121,000 cells | 119,324 synthesised (ROW 23,073 x 4, FE 20,022, top 7,010) | 00, 06 |
| Setup at SS, 1.04 ns | met after sign-off | placed, ideal clocks: ROW +2.3 ps, FE +3.5 ps, top +2.7 ps (estimate) | 03, 06 |
| Hold at SS and FF | met after sign-off | not repaired yet: -8 to -10 ps with ideal clocks | 03, 06 |
| SLVT share | at most 28% | ROW 0.2%, FE 0.3%, top 0% | 03, 06 |
| Utilization | ROW 53%, FE 58% | ROW 53.0%, FE 58.7% | 03, 06 |
| Outline | 1.6:1 | 340.4 x 212.5 um, 1.60:1 | 06 |
| Channels | at most 12 um | 8.1 and 8.2 um | 06 |
| FE global route | no overflow | none, with a rule table beside each classifier (42,093 tracks before) | 04, 06 |
| Insertion delay, skew | 595 ps, 100 ps | not run (no clock tree yet) | |
| Static IR drop | 1% in a partition, 2% at the top | not run | |
| Mutants | 26 of 30, 14 of 20 | top 28/30 and 20/20, ROW 30/30 and 20/20, FE 30/30 and 17/20 | 02 |
| Coverage | 90% of lines and branches | 100% lines at every level, branches 99.4% (top) and 100% | 02 |
| 1.00 ns ECO | sign-off at 1.00 ns | not started | |

Figures of runs 00 to 06 come from commits ee0ff53 to 7d7a4fc, as
`runs/runs.rst` lists.

## Tools

You need these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only `SIGNOFF PASS` is signed off |
| Yosys (with `read_slang`) | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, timing |
| Verilator | testbench, mutants and coverage (through `signoff`) |
| Python 3 | reference model and test-case generator |
| ASAP7 in `$FLOW_HOME/platforms/asap7` | cells, SRAM views, technology files |

## Test command

```
make ci
```

This is what `.ci/run` runs. It runs `signoff run --only lock,design,bench,mutants`
on every level, takes `asd_row` through global placement with the flow's
checks (constraints that match nothing, unconstrained endpoints, illegal
macros, unconnected supplies), runs `signoff run --early` on every level, and
holds the placed ROW to its floorplan and scan targets with
`signoff/check_floorplan.py`.

## Building

| Command | Result |
|---|---|
| `make LEVEL=asd_row place` | one level to detailed placement, a database after each stage in `build/asd_row/` |
| `make place-all` | every level, partitions first, with their abstracts for the top |
| `python3 tests/cases/generate.py` | the testbench vectors, from the reference model |
| `make four-state` | four-state Icarus run of the RTL from unknown registers after both resets |
| `make scan-shift` | scan shift through every chain of the placed ROW, FE and top netlists |
| `sh tests/cases/checks/run.sh` | both checks on a bad input, expected to fail |

`build/` can be a link to a scratch disk. Every result is rebuilt from the
committed files.

## Open items

Items that sign-off or the project's own checks do not pass yet are listed in
`signoff/pending`. Beyond those, these are open:

- Clock trees, routing, GDS, abstracts from routed databases and a full
  `signoff run` at every level have not been done, so no level is signed off.
- Hold is not repaired, and the scan enable net is not buffered.
- FE's six scan chains hold about 1,290 flip-flops each, over the target of
  about 1,000, since FE holds its rule table twice (run 07).
- The project's own checks for flat timing across the levels, insertion
  delay and skew are not written yet. `make four-state` (no unknown control
  output after reset) and `make scan-shift` (a pattern through every chain of
  the placed netlists) are, and run outside CI.
- The virtual-clock budgets of the `ig_*`, `eg_*` and `fl_*` ports are in the
  top's constraints but have only been read by `signoff run --early`.
- The RTL is not frozen, and the 1.00 ns ECO has not started.
