Runs
====

Each row is one run that decided something. WNS and TNS are setup figures at
SS and hold is at FF, with ideal clocks up to placement and with the built
tree and extracted parasitics from run 08 on. DRC counts the router's own
violations, and area is the standard-cell area without macros, taps and
fill. Stages not reached are marked
with a dash.

===  =====================  =======  ============  ========  ========  =========  =========  =====  ============
No.  Run                    Commit   Stage         WNS (ps)  TNS       Hold (ps)  Overflow   DRC    Area (um2)
===  =====================  =======  ============  ========  ========  =========  =========  =====  ============
00   first synthesis        ee0ff53  synthesis     -         -         -          -          -      ROW 2,800,
                                                                                                    FE 2,814,
                                                                                                    top 1,096
01   bench, reset outcomes  60dee8a  RTL           -         -         -          -          -      -
02   mutants, coverage      20338df  RTL           -         -         -          -          -      -
03   ROW placement          0b95d09  placement     +2.3      0         -10.0      -          -      3,077
04   FE global route        0b95d09  global route  +3.5      0         -11.5      42,093     -      3,385
05   top placement          0b95d09  placement     +71.5     0         -9.9       -          -      1,262
06   FE two rule tables     7d7a4fc  global route  +3.5      0         -10.0      0          -      4,165
06   top on the new FE      7d7a4fc  placement     +2.7      0         -9.9       -          -      1,269
07   scan shift, 4-state    c2060b0  placement     -         -         -          -          -      -
08   ROW first route        274f785  GDS           +1.8      0         -27.7      0          0      3,407
08   FE first route         274f785  GDS           -38.2     -57.3     -35.1      0          0      5,132
08   top first route        274f785  global route  -         -         -          69,788     -      -
09   ROW ports buffered     8fdcafc  GDS           -7.1      -7.1      -41.2      0          0      3,428
09   FE keys on both edges  8fdcafc  GDS           -24.6     -287.5    -5.3       0          0      5,253
09   top keys facing ROWs   64e08a4  global route  -         -         -          1,054      -      -
10   FE wider spine         38f5e0b  GDS           -41.7     -1,950.8  -25.7      0          0      5,225
10   top routed             038e070  GDS           -38.6     -182.8    -58.9      0          0      1,658
11   top one tree head      b57f50f  GDS           -6.3      -11.0     -50.4      0          0      1,646
12   ROW hold ECO, 1.04 ns  7940684  ECO to GDS    -7.1      -7.1      +6.8       -          0      3,437
12   ROW ECO at 1.00 ns     7940684  ECO to GDS    +3.2      0         +6.8       -          0      3,437
13   ROW balanced tree      07cdd4d  GDS           +22.3     0         +4.6       0          0      3,369
13   FE balanced tree       bfc4fcc  GDS           +2.1      0         -9.0       0          0      5,017
13   ROW ECO at 1.00 ns     bfc4fcc  ECO to GDS    +1.1      0         +5.1       -          0      3,369
13   FE ECO at 1.00 ns      c2e95c9  ECO to GDS    +0.5      0         -9.0       -          0      5,017
14   top stats held south   a0fb8d7  global route  -         -         -          16,917     -      -
14   top, grid, trees       7e266fa  GDS           +13.7     0         -3.1       0          0      1,543
14   top ECO at 1.00 ns     8264ea4  ECO to GDS    +2.3      0         +5.0       -          0      -
15   ROW leaf split 25 um   965cef3  GDS           +27.9     0         +0.2       0          0      3,391
15   FE closing, 2 rounds   d4bca2f  ECO route     -4.2      -4.2      -3.9       0          569    -
15   FE closed in place     0f21b70  GDS           +7.6      0         +4.2       0          0      5,107
15   ROW ECO at 1.00 ns     965cef3  ECO to GDS    +2.4      0         +5.0       -          0      3,392
15   FE ECO at 1.00 ns      0f21b70  ECO to GDS    +2.8      0         +4.1       -          0      5,107
15   top, port drivers      0f21b70  GDS           +0.0      0         +4.8       0          0      1,566
15   top, close margin      368d67f  GDS           +14.8     0         +4.5       0          0      1,566
15   top ECO at 1.00 ns     368d67f  ECO to GDS    +3.3      0         +5.0       -          0      1,566
16   release A, ROW         f696149  GDS           +27.9     0         +0.2       0          0      3,391
16   release A, FE          f696149  GDS           +7.6      0         +4.2       0          0      5,107
16   release A, top         f696149  GDS           +15.2     0         +4.5       0          0      1,566
16   release B, ROW         ce54664  GDS           +27.9     0         +0.2       0          0      3,391
16   release B, FE          ce54664  GDS           +7.6      0         +4.2       0          0      5,107
16   release B, top         ce54664  GDS           +15.2     0         +4.5       0          0      1,566
16   top tree, no obstr.    f696149  global route  -215.1    -1,464.8  -4.0       0          -      -
16   top hold margin 10     f696149  global route  -353.2    -1,679.3  -3.8       not read   -      -
16   ROW SRAM lead trimmed  f696149  GDS           +7.3      0         +5.2       0          0      3,391
16   top on it, close hold  f696149  GDS           +8.6      0         +10.0      0          0      -
16   top, sized partitions  8beb98b  ECO route     +6.3      0         +1.0       0          0      -
17   top, ports unbuffered  -        global route  +8.4      0         +3.7       0          -      -
17   top, ports unbuffered  -        GDS           +13.3     0         +5.0       0          0      1,454
17   top, head swapped      8e99076  GDS           +6.2      0         +10.0      0          0      1,485
17   top ECO at 1.00 ns     8e99076  ECO to GDS    -4.1      -4.1      +10.0      -          0      1,490
17   top, means padded      eb916a6  GDS           +4.7      0         +10.0      0          0      1,485
17   top ECO at 1.00 ns     eb916a6  ECO to GDS    -25.5     -25.5     +10.0      -          0      1,486
18   top, rows for ports    752c090  global route  +2.4      0         +5.1       0          -      -
18   top, first close       752c090  ECO route     -         -         -          -          66     -
18c  ROW, clean clone       326dc2e  GDS           +7.3      0         +5.2       0          0      3,391
18c  FE, clean clone        326dc2e  GDS           +7.6      0         +4.2       0          0      5,107
18c  top, clean clone       326dc2e  GDS           +9.9      0         +10.0      0          0      1,475
18c  top ECO at 1.00 ns     326dc2e  ECO to GDS    +14.5     0         +10.0      -          0      1,475
18d  all six, clean clone   c4c5416  GDS           +0.7      0         +4.2       0          0      -
19a  top, latency table     -        GDS           +12.4     0         +10.1      0          0      -
19b  top, leaves at trunk   -        ECO route     -         -         -          0          -      -
19c  top, windows, overlap  -        GDS           +17.3     0         +10.0      0          0      -
19d  top, hard windows      -        GDS           +10.6     0         +10.1      0          0      -
19e  top, stem, sized pad   9bcb4f2  GDS           +6.8      0         +10.0      0          0      1,472
19e  top ECO at 1.00 ns     9bcb4f2  ECO to GDS    +11.2     0         +10.0      -          0      1,472
20   release D, all six     9b2ec0e  GDS           +0.7      0         +4.2       0          0      -
20a  tree slew, no bound    -        tree stage    -         -         -          -          -      -
20c  FE, slew repair        -        GDS           +7.7      0         +5.2       0          0      5,095
20d  ROW, SRAM BUFx16f      -        GDS           +20.8     0         +5.0       0          0      -
20   release E, ROW         a394dde  GDS           +21.9     0         +4.5       0          0      3,379
20   release E, FE          a394dde  GDS           +7.7      0         +5.2       0          0      5,095
20   release E, top         a394dde  GDS           +26.3     0         +10.1      0          0      1,462
20   release E, ROW ECO     a394dde  ECO to GDS    +0.1      0         +4.7       -          0      3,382
20   release E, top ECO     a394dde  ECO to GDS    +6.3      0         +10.1      -          0      1,462
21a  ROW, threshold swaps   -        GDS           +25.8     0         +4.4       0          0      -
21a  FE, threshold swaps    -        GDS           +7.4      0         +5.1       0          0      -
21b  FE, wide clock nets    -        ECO route     -         -         -          -          3,273  -
21c  FE, buffer distance    -        tree stage    -         -         -          -          -      -
21   release F, ROW         c52a3b1  GDS           +23.7     0         +4.8       0          0      3,380
21   release F, FE          c52a3b1  GDS           +7.4      0         +5.0       0          0      5,095
21   release F, ROW ECO     c52a3b1  ECO to GDS    +0.6      0         +5.1       -          0      3,382
21   release F, FE ECO      c52a3b1  ECO to GDS    +5.3      0         +5.0       -          0      5,095
21   release F, top close   c52a3b1  ECO route     -         -         -          -          296    -
21   release G, ROW         5111fdd  GDS           +16.5     0         +5.0       0          0      3,396
21   release G, FE          5111fdd  GDS           +7.4      0         +5.0       0          0      5,095
21   release G, ROW ECO     5111fdd  ECO to GDS    +0.4      0         +5.0       -          0      3,396
21   release G, FE ECO      5111fdd  ECO to GDS    +5.3      0         +5.0       -          0      5,095
21   release G, top         5111fdd  GDS           +17.1     0         +10.0      0          0      1,463
21   release G, top ECO     5111fdd  ECO to GDS    +14.2     0         +10.0      -          0      1,463
22a  FE tree, stage, 25 ps  -        tree stage    -         -         -          -          -      -
22b  FE tree, stage, 45 ps  -        tree stage    -         -         -          -          -      -
22c  FE tree, measured      -        tree stage    -         -         -          -          -      -
22d  ROW, clockslew         -        GDS           +16.5     0         +3.2       0          0      -
22e  top round, no NDR      -        ECO route     -         -         -          -          42     -
22   release H, ROW         77d3e5e  GDS           +26.2     0         +4.5       0          0      3,379
22   release H, ROW ECO     77d3e5e  ECO to GDS    +0.8      0         +4.9       -          0      3,382
22   release H, FE          e704ecc  GDS           +5.6      0         +5.0       0          0      5,084
22   release H, FE ECO      e704ecc  ECO to GDS    +5.5      0         +4.2       -          0      5,084
22   release H, top close   e704ecc  GDS           -10.7     -10.7     +10.0      0          0      -
22   release I, ROW         e704ecc  GDS           +16.5     0         +2.8       0          0      3,397
22   release I, FE          e704ecc  GDS           +4.2      0         +2.6       0          0      5,084
22   release I, top         e704ecc  GDS           +19.1     0         +10.0      0          0      1,465
22   release I, ROW ECO     e704ecc  ECO to GDS    +0.4      0         +4.5       -          0      3,401
22   release I, FE ECO      e704ecc  ECO to GDS    +5.0      0         +1.8       -          0      5,084
22   release I, top ECO     e704ecc  ECO to GDS    +8.8      0         +10.0      -          0      1,465
23a  FE round, move         -        ECO route     +4.5      0         -3.8       -          0      -
23b  FE round, upsizing     -        ECO route     +4.4      0         -5.9       -          0      -
23c  FE round, sibling      -        ECO route     +12.5     0         -0.8       -          0      -
23d  FE tree, nearest       39cb3df  finish        +10.1     0         +5.3       -          0      -
23   release J              333b1d3  -             -         -         -          -          -      -
23   release K              39cb3df  -             -         -         -          -          -      -
23   release L, ROW         a2296ac  GDS           +16.5     0         +2.8       0          0      3,397
23   release L, FE          a2296ac  GDS           +10.1     0         +5.3       0          0      5,097
23   release L, top         a2296ac  GDS           +5.8      0         +10.0      0          0      1,464
23   release L, ROW ECO     a2296ac  ECO to GDS    +0.4      0         +4.5       -          0      3,401
23   release L, FE ECO      a2296ac  ECO to GDS    +4.7      0         +5.3       -          0      5,097
23   release L, top ECO     a2296ac  ECO to GDS    +12.1     0         +10.0      -          0      1,464
24a  FE tree, 30 ps         d5cc21b  GDS           +21.0     0         +4.4       0          0      5,055
24b  FE tree, 35 ps         a1d812d  tree stage    -         -         -          -          -      -
24c  FE tree, 50 ps         0626355  GDS           +12.9     0         +5.1       0          0      5,085
24   ROW, no mirroring      0626355  GDS           +28.0     0         +4.1       0          0      3,392
24   top on 24a's FE        0626355  GDS           +16.0     0         +10.0      0          0      1,474
24d  top grid, halo, band   48ca52a  floorplan     -         -         -          -          -      -
25a  ROW tree twice         1ba1398  tree stage    -         -         -          -          -      -
25c  ROW tree, both fixes   67ac105  tree stage    +4.3      0         +5.0       -          -      -
25d  ROW dplace twice       1ba1398  placement     -         -         -          -          -      -
25e  FE route twice         1ba1398  detailed      -         -         -          -          -      -
26   release M, ROW         7f2d6a8  GDS           +28.0     0         +4.1       0          0      3,392
26   release M, FE          7f2d6a8  GDS           +12.9     0         +5.0       0          0      5,085
26   release M, ROW ECO     7f2d6a8  ECO to GDS    +0.7      0         +4.9       -          0      3,396
26   release M, FE ECO      7f2d6a8  ECO to GDS    +6.3      0         +4.8       -          0      5,085
26   release M, top         7f2d6a8  close round   -         -         -          -          2      -
26a  top round, session 2   cef8055  ECO route     +24.2     0         +9.5       -          0      -
26b  ROW groute twice       cef8055  global route  -         -         -          -          -      -
26c  top on 24c views       cef8055  GDS           +7.1      0         +10.0      0          0      1,466
26c  top ECO on 24c views   cef8055  ECO to GDS    +5.2      0         +10.0      -          0      1,466
26   release N, ROW         bc8b1c2  GDS           +28.0     0         +4.1       0          0      3,392
26   release N, FE          bc8b1c2  GDS           +12.9     0         +5.0       0          0      5,085
26   release N, top         bc8b1c2  GDS           +7.1      0         +10.0      0          0      1,466
26   release N, ROW ECO     bc8b1c2  ECO to GDS    +0.7      0         +4.9       -          0      3,396
26   release N, FE ECO      bc8b1c2  ECO to GDS    +6.3      0         +4.8       -          0      5,085
26   release N, top ECO     bc8b1c2  ECO to GDS    +5.2      0         +10.0      -          0      1,466
27   release O, ROW         e8e5f8a  GDS           +10.7     0         -2.2       0          0      3,386
27   release O, FE          e8e5f8a  GDS           +10.3     0         +5.8       0          0      5,055
27   release O, ROW ECO     e8e5f8a  ECO to GDS    +1.6      0         +5.0       -          0      3,388
27   release O, FE ECO      e8e5f8a  ECO to GDS    +6.0      0         +5.5       -          0      5,055
27   release O, top         e8e5f8a  detailed      -         -         -          -          -      -
27a  ROW routed hold swaps  c436d24  close round   +10.7     0         +5.0       -          -      -
27   release P, ROW         10db25c  GDS           +10.7     0         +5.0       0          0      -
27   release P, ROW ECO     10db25c  ECO route     -         -         -          -          -      -
27b  ROW, routed hold fix   c436d24  GDS           +10.7     0         +5.0       0          0      3,386
27b  ROW ECO                c436d24  ECO to GDS    +1.6      0         +5.0       -          0      3,388
27c  FE sign-off, O's FE    29fae52  sign-off      +10.3     0         +5.8       -          -      5,055
27c  FE ECO sign-off        29fae52  sign-off      +6.0      0         +5.5       -          -      5,055
28   release R, ROW         49ae2b0  GDS           +10.7     0         +5.0       0          0      3,386
28   release R, FE          49ae2b0  GDS           +10.3     0         +5.8       0          0      5,055
28   release R, ROW ECO     49ae2b0  ECO to GDS    +1.6      0         +5.0       -          0      3,388
28   release R, FE ECO      49ae2b0  ECO to GDS    +6.0      0         +5.5       -          0      5,055
28   release R, top         49ae2b0  GDS           +9.9      0         +10.0      0          0      1,492
28a  top on 27b's ROW       49ae2b0  GDS           +9.8      0         +10.0      -          0      -
28a  top ECO, 5 ps margin   49ae2b0  ECO to GDS    -0.6      -0.6      +8.0       -          0      -
28   release R, top ECO     6c77cb6  ECO to GDS    +8.5      0         +8.5       -          0      1,492
29d  ROW of release 1.5     5337eb0  GDS           +10.7     0         +5.0       0          0      -
29   release S, ROW         9113e61  GDS           +13.1     0         +4.9       0          0      3,380
29   release S, ROW ECO     9113e61  ECO to GDS    +0.3      0         +5.2       -          0      3,381
29   release S, FE          9113e61  GDS           +9.9      0         +5.1       0          0      5,106
29   release S, FE ECO      9113e61  ECO to GDS    +5.3      0         +5.1       -          0      5,106
30   reset tests            08d6466  RTL           -         -         -          -          -      -
30   release U, ROW         d6d65fc  GDS           +13.1     0         +4.9       0          0      3,380
30   release U, ROW ECO     d6d65fc  ECO to GDS    +0.3      0         +5.2       -          0      3,381
30   release U, FE          d6d65fc  GDS           +9.9      0         +5.1       0          0      5,106
30   release U, FE ECO      d6d65fc  ECO to GDS    +5.3      0         +5.1       -          0      5,106
30   release U, top         d6d65fc  detailed      -8.3      -8.3      -4.1       0          0      -
30b  top global route       d6d65fc  global route  -         -         -          0          -      -
30c  top close, clockwide   d6d65fc  close round   -         -         -          -          317    -
30e  top twinned gates      10bd4e0  tree stage    +6.7      0         +5.3       -          -      -
31   release V, ROW         16e5b6d  GDS           +13.1     0         +4.9       0          0      3,380
31   release V, ROW ECO     16e5b6d  ECO to GDS    +0.3      0         +5.2       -          0      3,381
31   release V, FE          16e5b6d  GDS           +9.9      0         +5.1       0          0      5,106
31   release V, FE ECO      16e5b6d  ECO to GDS    +5.3      0         +5.1       -          0      5,106
31   release V, top         16e5b6d  GDS           +3.4      0         +10.0      0          0      -
31d  ROW, FE rebuilt        16e5b6d  GDS           -         -         -          0          0      -
32a  top tree nets first    85e6861  tree nets     -         -         -          -          0      -
32   release W2, top        85e6861  GDS           +8.7      0         +10.1      0          0      1,504
32   release W2, top ECO    85e6861  ECO to GDS    +12.3     0         +10.1      -          0      1,504
32   release Y, ROW         85e6861  GDS           +13.1     0         +4.9       0          0      3,380
32   release Y, ROW ECO     85e6861  ECO to GDS    +0.3      0         +5.2       -          0      3,381
32   release Y, FE          85e6861  GDS           +9.9      0         +5.1       0          0      5,106
32   release Y, FE ECO      85e6861  ECO to GDS    +5.3      0         +5.1       -          0      5,106
32   release Y, top         85e6861  GDS           +8.7      0         +10.1      0          0      1,504
32   release Y, top ECO     85e6861  ECO to GDS    +12.3     0         +10.1      -          0      1,504
===  =====================  =======  ============  ========  ========  =========  =========  =====  ============
