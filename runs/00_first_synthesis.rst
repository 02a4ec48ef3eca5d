First synthesis of every level
==============================

Runs: ``make LEVEL=asd_row synth``, ``make LEVEL=asd_fe synth`` and
``make LEVEL=asd_top synth`` (Yosys with ``read_slang``, ASAP7 LVT flip-flops,
RVT and LVT logic), at commit ee0ff53.

The cell counts come from ``build/LEVEL/synth_stat.txt``. Areas include the
twelve SRAM macros of a ROW (3,370.8 um2).

=========  ==========  =========  ==========  ==============  ===========
Level      Estimate    Cells      Flops       Area (um2)      Ratio
=========  ==========  =========  ==========  ==============  ===========
ROW        23,000      23,073     3,242       6,171           1.00
FE         20,000      17,551     5,488       2,814           0.88
top        9,000       7,010      2,239       1,096           0.78
macro      121,000     116,853                                0.97
=========  ==========  =========  ==========  ==============  ===========

``BUCKETS`` stays at 512. The ROW at 512 buckets is within 0.3% of its
estimate, while a generic synthesis of the ROW gave 14,805 cells at 256
buckets and 35,701 at 1,024, each far from 23,000.

FE's height (finding B1). With its flip-flops as scan flops FE takes
3,214 um2 of cells, so at 58% utilization over a core 322.3 um wide its core
is 17.8 um tall and its die 20.0 um. That FE did not route (run 04), and FE
now holds its rule table twice, which makes its core 22.1 um tall at 58%
(run 06).

The top's own cells are below the estimate mainly because the record queue
and statistics are plain registers with little logic around them. The locked
``cells`` figures are twice these estimates, which is listed in
``signoff/pending``.
