Area recovery: the top's repair buffers traced to their nets, and a lower outline
=================================================================================

Runs 20 to 37 build release 1.1. Run 38 was its first clean build, and run 41, the same build on a
new machine, is its build of record. Release 1.0 (run 17, commit a488c62) placed 81,996 cells at the
top for 43,299 synthesized ones. Of the 70,354 that are not taps, end caps or fillers, 22,240 were
setup repair buffers and 3,550 rebuilt logic, and the band strips had been widened from 10 um to 24
um after a 96,152-track overflow. Runs 21 to 37 were built in scratch copies of the build from the
stage that changed, with the partition of run 17 unchanged.

Trace on release 1.0
--------------------

``scripts/repair_classes.tcl`` (``make report-repair-classes``, run 20 on run 17's final database)
follows every cell that repair inserted up to the netlist's own driver and down to the netlist's
own loads, and classes it by the RTL units at the two ends. Rebuilt logic is passed through for the
loads and counted under its own output net. Slack is the worst setup slack at SS over the class's
loads, on the placement estimate of the routed database. Each class with 150 buffers or more was
then timed again with its setup and electrical repair buffers taken out, one session a class. The
last column counts the pins of the whole design over a slew or load limit without them (none with
them).

.. code-block:: text

   class                                      setup rebuilt electr  nets len med len max  slack  RVT/LVT/SLVT  without: slack  limits
   pair -> pair                                3919    1438     39  3760    17.4   159.2  103.6  3125/743/1596          -894.4   14896
   pair -> read_chain                          2748     331     35  1478   113.5   375.4   98.2  1456/679/979           -145.9     282
   partition -> pair (wr_data, wr_addr, ...)   2669       0    398  1065    93.6   189.5   57.7  3063/4/0                 96.4    2930
   pair -> ring_master                         1946       0     25   913    80.5   244.3  171.5  867/429/675              70.0     501
   compare -> compare                          1234     139     38   857    13.4   251.7   58.0  912/227/313           -1128.1    4775
   top -> pair, pair SRAM, ring_master         1198       0     98   103   504.6   530.7   94.7  452/559/288            -766.4    1187
   scan enable                                 1132       0     14     1   759.1   759.1  untimed 1146/0/0            untimed   10737
   pair -> pair SRAM                           1026     532      0  1155    47.4    89.6   94.7  435/586/560              50.7      81
   pair -> compare, pair                       1021       0      1   374   106.9   279.8  111.2  830/78/114              -27.7     548
   ring_master -> ring_master                   899       9     40   494    56.7   344.2  149.4  464/44/481             -427.3    1326
   pair -> pair, pair SRAM                      875      99     10   520    87.5   156.0   96.4  354/146/494            -827.2    3279
   pair SRAM -> pair (rd_out)                   551       0     91   582   104.4   133.1  263.1  642/0/0                 374.8       0
   pair, top -> pair SRAM                       497     521      0   521    46.7    87.2   96.4  253/340/439              75.9       6
   read_chain -> read_chain                     491       0     19   155   153.8   265.4  148.5  7/78/425                 55.6      68
   top -> pair, ring_master (now, bank bus)     409       0     11    35   469.9   504.8  109.8  127/134/159            -684.1     583
   top -> compare, pair, window-end time        363       0      3    38   405.0   444.7  171.5  123/82/161             -367.2     561
   pair -> compare, pair window-end time        307       0      0   120   122.5   223.5  178.0  307/0/0                  59.0     200
   trig_out -> trig_out                         135       0    171    51   229.7   241.3  169.8  109/170/27               27.3      51
   pair -> pair, read_chain                     263       0      3    80   127.3   525.1  145.7  89/25/153              -615.8    1575
   partition -> partition (ring_out_data)       168       0     24    63   123.6   137.1  3766.8 192/0/0                3844.1       0
   top -> top                                   185       0      6   102     2.7   365.2  112.1  191/89/18               132.1       3
   92 smaller classes                           ...
   total                                      23372    3550   1485

Lengths are the half perimeter of each net from its netlist driver to its netlist loads, in um. The
1,132 scan enable buffers are the ones that the placed-cell count (``make reports``) lists as the
scan_en tree, so the 23,372 here are its 22,240 setup repair buffers and those. The full table is
``build/checks/repair_classes.rpt``.

The ``rebuffer`` cells are the repair inside timing-driven global placement. Its placed database
held 28,349 of them before the repair stage, which kept 24,142, and they were sized for the cells'
places at the intermediate steps (overflow 0.3 and 0.18). Their worst slack during placement read
-1.31 ns. Two classes meet every limit and gain slack without their buffers: the SRAMs' read data
(642 buffers, 0 violations, 263.1 to 374.8 ps) and the ring between neighbouring partitions
(192 buffers, 0 violations). Every other large class breaks the slew or load limits without its
buffers, and most also break setup.

Threshold voltage and leakage
-----------------------------

The power report of run 17 gives 4.02 mW of leakage in 127.9 mW. Summed by instance from the same
report, 1.96 mW of it is the top's own cells and 2.06 mW the sixteen SRAMs' model (the partitions'
leakage is inside their own 8.34 mW each). Of the top's 1.96 mW, the setup repair buffers take
1.25 mW, logic 0.53 mW, rebuilt logic 0.09 mW, the clock tree 0.05 mW and electrical repair
0.04 mW. By threshold, SLVT cells take 1.68 mW of the top's 1.96 mW.

The SLVT cells of run 17's top, counted in each stage's database:

.. code-block:: text

   stage                      cells   SLVT   of them inserted by repair
   global placement           71584   3772   2674
   repair (placement)         68288   5370   3463
   scan chains                68922   5424   3511
   clock tree and repair      70099   7173   4833
   global route and repair    70290  12260   7538
   final                      70330  12259   7537

The largest step is the repair at global route: 5,087 more SLVT cells for one endpoint that missed
the 20 ps setup margin by 4.6 ps. That repair sizes all cells together before detailed routing,
for slack and area, and most of the 10,212 cells it resized sit on paths that met. Timing-driven
placement chose the first 2,674, on the pair's internal paths, the read chain and the window-end
time registers (the RVT/LVT/SLVT column above).

What keeps each class
---------------------

- Repair kept from timing-driven global placement on nets that meet timing without it: confirmed.
  With none of it kept (run 21), repair after placement met setup with sizing alone at +38.1 ps.
  It did put 20,601 electrical buffers on the final nets, so most of the count is wire length, not
  the placement repair as such. Kept alone, the change left the die congested (run 21, 17,256
  tracks over capacity at global route, -35.2 ps), because placement had made no room for those
  buffers while the bank pair regions packed every pair into its channel.
- Long buses with no planned repeaters, where the floorplan puts source and sink far apart:
  confirmed. The partition write ports (93.6 um median), the pairs' read data to the read chain
  and compare engine (113.5 um), the SRAM read data (104.4 um), the timebase and ring master's bank
  bus to every pair (up to 530 um) and the read chain itself (153.8 um) are wire, cut every 30 um or
  so by repair. Most of them need those buffers to meet the slew limit, as the table shows.
- Cells drawn far from their unit, as the window-end registers were: refuted as a cause of buffers.
  The regions that kept each pair between its SRAM centres spread a pair's 4,100 cells over both
  strips and its channel (a third in each). Its own buffered nets then spanned 92 um (median, run
  21, against 80 um without regions in run 23), and the pair's internal class alone took 3,739
  buffers. Without the regions, 5,739 fewer cells were placed (run 23).

Changes and the runs that judged them
-------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells at repair
     - global route: setup (ps), tracks over capacity
     - final: cells, setup (ps)
   * - 17
     - release 1.0
     - 68,312
     - +15.4, 343
     - 70,354, +102.2
   * - 21
     - no resize kept from timed placement
     - 63,956
     - -35.2, 17,256
     - not routed
   * - 22
     - run 21, each pair's region on its partition's side only
     - 67,347
     - -99.6, 15,293
     - not routed
   * - 23
     - run 21 without pair regions
     - 58,217
     - +31.7, 2,153
     - 61,578, +50.6
   * - 24
     - run 21 with regions for registers only
     - 72,064
     - -228.3, 32,052
     - not routed
   * - 25
     - no pair regions, resize kept
     - 64,664
     - +77.5, 428
     - not routed (three early feeds)
   * - 26
     - run 23 with a region for the compare engine in its slot
     - 62,275
     - +79.4, 2,026
     - not routed
   * - 27
     - run 23, setup margin 120 ps after the tree
     - 58,217
     - +83.0, 2,682
     - 63,631, +92.9
   * - 28, 29, 30
     - run 23, strips 10, 16 and 20 um (see below)
     -
     -
     -
   * - 31
     - run 30, placement estimates with M4 wire values
     - 57,054
     - +65.4, 792
     - 60,134, +82.5
   * - 32
     - run 30, setup margin 140 ps after the tree
     - 59,161
     - +62.8, 1,455
     - 63,753, +110.3 (SLVT 18.4%)
   * - 33
     - run 31, setup margin 130 ps after the tree
     - 57,054
     - +113.3, 845
     - 62,123, +76.2
   * - 34
     - run 31 at 16 um strips
     - 60,746
     - 29,738
     - 274 router violations
   * - 35
     - run 31 with the M4 values at the scan chain stage too
     - 57,054
     -
     - 61,818, +31.0 (lockup paths)
   * - 36
     - run 31, SRAM read data left unbuffered
     - 58,143
     - +94.5, 932
     - 61,085, +104.3
   * - 37
     - run 36, setup repair at placement by sizing only
     - 53,357
     - +97.1, 702
     - 56,063, +93.3

Cells are the top's placed cells other than taps, end caps and fillers, as the stages count them.
Setup is the flow's own report at SS (global-route estimate, then the routed and extracted design).

- The resize tried at timing-driven placement's intermediate steps is no longer kept
  (``-keep_resize_below_overflow 0``). Repair after placement buffers the final nets.
- The bank pair regions are gone. Placement without them draws pair 4's logic towards the centre,
  and its gate is fed from an earlier trunk point again (134 ps, with a 15 ps tolerance like every
  other gate). core_clk skew over both levels was 33.6 ps in run 30 and is 29.4 ps in the build of
  record, against 27.8 ps in release 1.0.
- Long nets are priced at M4 in the placement, repair and tree stages. Routed top nets of 60 um and
  more (1,363 of them in run 30) extract at 21.9 ohm/um and 0.20 fF/um (medians, SPEF totals over
  the routed lengths), against the kit's signal average of 32.3 ohm/um and 0.17 fF/um; M4 is
  20.3 ohm/um and 0.19 fF/um. Run 35 priced the scan chain stage the same way, and the lockup
  paths from the partitions' scan outputs lost their buffers and 60 ps, so that stage keeps the
  kit's values.
- The SRAMs' read data nets are dont_touch from the repair stage on. They meet every limit and gain
  slack unbuffered (run 20 above), and the same test on run 31 gave 4,366 buffers out, slack 125.0
  to 194.7 ps and no violation.
- Setup repair at placement sizes cells only. In run 36 it put 5,700 buffers on paths that were
  late only against ideal clocks, where run 31 had met them by sizing.
- Runs 27, 32 and 33 raised the setup margin after the tree to hold the top's own slack at release
  1.0's. The repair reached its margin on the global-route estimate (+113.3 ps in run 33), but the
  routed designs ended lower or with 3,600 more cells and SLVT at 18.4%, so the margin stays at
  20 ps.

Band strips
-----------

East-west wires have only the strips: the partitions block M1 to M6 and the SRAMs M1 to M4, and M5
and M7 run north to south, so over the SRAM row only M6 runs east to west. Three widths were
routed, each from run 23's settings:

.. list-table::
   :header-rows: 1

   * - run
     - strips
     - die (um)
     - global route
     - result
   * - 28
     - 10 um
     - 502.20 x 232.47
     - stopped (GRT-0232), 45,125 tracks over capacity; 2,178 nets must cross the line x = 276 um
       in the west half, where the router counts 1,943 tracks
     - not routable
   * - 29
     - 16 um
     - 502.20 x 244.35
     - 31,577 tracks over capacity, setup -66.5 ps; with the M4 values (run 34) 29,738 and 274
       router violations after detailed routing
     - not routable
   * - 30
     - 20 um
     - 502.20 x 252.45
     - 1,462 tracks over the adjusted capacity, all with free tracks
     - routed, no violation

The strips are 20 um. The limit is the crossing of the die's middle: 2,178 nets from the western
pairs, partitions and ring to the compare engine, ring master and read chain pass a line where
10 um strips and M6 over the SRAMs give 1,943 tracks. Narrower strips need fewer wires across the
middle, which is a change of the plan (a pipelined read chain, a second compare point), not of the
layout.

Test input trees
----------------

A sign-off run of the slack and electrical checks on run 37 (``--only``) passed slack and failed
electrical: 49 pins over the 0.32 ns slew limit, the
worst the clock gates' SE pins at 0.42 ns, behind an OR of ``test_mode`` and ``scan_en`` that drives
53 fF across the middle of the die unbuffered. Both modes hold those two inputs constant by case
analysis, so repair never looks at the slew of their trees, while sign-off holds every net to the
limits in every mode. In release 1.0 the buffers of timing-driven placement happened to cover
them. Repair now takes the test input trees once more with the case values lifted, at placement and
at global route (11 buffers in 9 nets), and the same read without case analysis on the routed
layout finds no pin over a limit. On that layout the sign-off's electrical, clocks and sdc checks
passed (``--only``) before the clean build. Run 38 is run 37 with that change.

Runs 38 and 41: the clean builds
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, with ``build/`` a link to an empty folder,
first of commit 9b72a94 (run 38), then on a new machine of commit 7801fb6 (run 41), whose changes
since 9b72a94 are in the project's reports only:

.. code-block:: text

   run 38  start 2026-12-26T10:58:28Z commit 9b72a94
           end 2026-12-26T12:03:17Z rc 0 duration 3889 s
   run 41  start 2026-12-26T13:20:32Z commit 7801fb6
           end 2026-12-26T14:16:17Z rc 0 duration 3345 s
   both    SIGNOFF PASS dtrig_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
           SIGNOFF PASS dtrig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
           scan shift top: PASS   (8 chains, 7,567 to 7,569 flops)
           scan shift port: PASS
           own checks: 16 reports, every one PASS; self-tests failed on every bad input

Run 41's final top DEF is byte for byte run 38's (MD5 b0c9ac40), and its ``runs/signoff.csv``
equals run 38's line for line, the partition's rows included. In run 38 the partition was rebuilt
from its RTL and its final DEF was byte for byte that of run 17, so its figures are release 1.0's.
The top's routed DEF is byte for byte that of run 37 with the test input change. ``runs/signoff.csv``
comes from run 41.

.. list-table:: Release 1.0 (run 17) against release 1.1 (run 41), top
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - placed cells other than taps, end caps and fillers
     - 70,354
     - 56,133 (1.30 times the 43,299 synthesized)
   * - setup repair buffers, rebuilt logic
     - 22,240, 3,550
     - 653, 1,388
   * - electrical repair buffers, scan_en tree, hold buffers
     - 1,471, 1,146, 356
     - 8,856, 823, 1,002
   * - taps, end caps
     - 2,772, 8,870
     - 2,422, 8,814
   * - die
     - 502.20 x 260.01 um, 130,577 um2
     - 502.20 x 252.45 um, 126,780 um2
   * - cell area, utilization (sign-off)
     - 9,887 um2, 67.5%
     - 8,772 um2, 68.7%
   * - routed wire
     - 1,184,932 um
     - 1,062,112 um
   * - power, leakage at SS (sign-off, workload)
     - 127.9 mW, 4.02 mW
     - 127.1 mW, 3.29 mW
   * - the top's own cells: power, leakage
     - 5.96 mW, 1.96 mW
     - 5.14 mW, 1.23 mW
   * - SLVT share of the top (own check)
     - 17.43%
     - 13.92%
   * - setup at SS, hold at FF (sign-off)
     - +112.9 ps, +7.8 ps
     - +107.8 ps, +9.5 ps
   * - flat setup at SS, hold at FF (own check)
     - +47.8 ps, +9.2 ps
     - +47.8 ps, +9.2 ps
   * - core_clk flops of both levels, skew (own check)
     - 451.9 to 479.8 ps, 27.8 ps
     - 453.5 to 482.9 ps, 29.4 ps
   * - trunk against the plan, partition pin spread
     - within 1.9 ps, 4.9 ps
     - within 4.7 ps, 3.7 ps
   * - gate enables, setup (SS) and hold (FF)
     - at least +417.2 ps, +125.6 ps
     - at least +360.6 ps, +134.8 ps
   * - static IR drop, VDD and VSS
     - 1.30%, 1.20%
     - 1.34%, 1.35%
   * - the sign-off's skew figure (spread over the top's registers, shift at SS)
     - 147.3 ps
     - 161.0 ps

The top's own setup slack in the sign-off is 5.1 ps below release 1.0's. Four endpoints lie under
112.9 ps, all from a pair's queue read pointer to its SRAMs' write data (pair 6 at 107.8 and
111.1 ps, pair 2 at 111.2 ps); the next is 113.3 ps. In release 1.0 the worst was a partition's scan
output into a lockup latch, and these paths had more buffers and SLVT cells. Raising the repair's
setup margin after the tree (runs 27, 32 and 33) did not hold at routing. The block's margin, the
flat worst across both levels, is the partition's own +47.8 ps in both releases.

Of the 127.1 mW, 66.8 mW are the eight partitions at their own run's 8.34 mW, 48.0 mW the sixteen
SRAMs at the specification's 3 mW each (the limits' ``macro_mw``), 7.2 mW the same SRAMs again from
their Liberty model on the workload (5.1 mW internal, 2.1 mW leakage), and 5.1 mW the top's own
cells. The sign-off adds both SRAM figures, so the SRAMs are counted twice, once at 48.0 mW and once
at 7.2 mW. In release 1.0 the split was 66.8, 48.0, 7.2 and 6.0 mW.

Repair cells of release 1.1
---------------------------

``make report-repair-classes`` on run 41 (the same table as on run 38), as for release 1.0 above:

.. code-block:: text

   class                                      setup rebuilt electr  nets len med len max  slack  RVT/LVT/SLVT  without: slack  limits
   pair -> pair                                 355     887   2026  2044    57.8   238.8   95.4  2018/331/1141          -826.0   13129
   partition -> pair                              5       0   1396   755    96.1   172.7  199.8  1414/0/0                176.2    2061
   scan enable                                  214       0    609     1   625.4   625.4 untimed 817/6/0              untimed   10737
   read_chain -> read_chain                       0       0    714   250   150.6   190.2  166.0  83/293/338             132.6      60
   pair -> pair SRAM                              0      15    666   646    78.2   167.4   95.4  403/245/386             24.1      86
   ring_master -> ring_master                    26       0    621   269   132.2   357.3  108.2  278/70/333              -5.3    1003
   top -> pair, ring_master                       1       0    632    71   325.8   393.2  100.8  356/122/159           -625.6     776
   top -> pair, pair SRAM, ring_master            0       0    608    67   435.6   517.4   95.4  314/135/159           -799.4     623
   compare -> compare                           177      69    333   291    39.5   229.1  105.1  452/77/162            -911.6    3283
   pair -> pair, pair SRAM                       10      10    230   113   125.6   244.4   95.4  141/41/93             -115.7    1204
   partition -> partition (ring_out_data)         0       0    126    63   123.6   129.5 3803.3  126/0/0                   -        -

Every class that was tried without its buffers breaks the slew or load limits without them, so
they stay. The 126 buffers on the ring between neighbouring partitions were not tried in run 38
(under 150); in release 1.0 the same nets met every limit without them, so they are very likely
not needed, and they are listed as open. The SRAM read data carries no buffer.

SLVT cells of run 38's top by stage: synthesis 1,448; repair at placement 5,973; scan chains 5,985;
clock tree and repair 5,247; global route and repair 7,815; final 7,813. Of the top's 1.23 mW of
leakage, SLVT cells take 1.00 mW and the electrical repair buffers 0.54 mW.

Release bars and hand-off
-------------------------

The release bars and the hand-off set ran on run 41's build in its clone, one sign-off at a time:

.. code-block:: text

   run 42  signoff run signoff/dtrig_port.toml --release   14:16:29Z to 14:25:03Z, rc 0
           SIGNOFF PASS dtrig_port: 28 passed; record 16 of 16 items passed
   run 43  signoff run signoff/dtrig_top.toml --release    14:25:21Z to 15:04:33Z, rc 0
           SIGNOFF PASS dtrig_top: 30 passed; record 18 of 18 items passed
   run 44  make handoff                                     14:16:33Z to 14:30:09Z, rc 0
           make handoff-check, partition runs after run 42   6 of 6 PASS, largest difference 0.0 ps
           make handoff-check, top runs after run 43         6 of 6 PASS, largest difference 0.0 ps
           make handoff-selftest                             rc 0: missing, wrong and unknown port each failed
           make handoff-model                                rc 0 (table below)
           make trunk-plan into a scratch folder             rc 0, equal to doc/trunk_plan.csv line for line

The hand-off check of each level ran only after that level's release run, because it reads the
sign-off's port slacks from the sign-off's output folder. ``make handoff`` and the model ran beside
the release runs on four threads. Run 39 passed the partition's release bars on run 38's build
(SIGNOFF PASS, 28 passed, record 16 of 16); run 40, the top's on the same build, was cut off when
that machine was shut down, and gave no verdict, so the release rests on runs 42 and 43.

.. code-block:: text

   model against the flat layout, largest difference on the sampled ports, ps
   interface, check          SS as built  SS derated 5%  FF as built  FF derated 5%
   PPI setup and hold        0.8          0.8            0.6          0.6
   tbase setup and hold      0.0          0.0            0.0          0.0
   trig_* output delay       30.1         0.7            18.0         0.5
   ring_in* setup, hold      0.0          0.0            0.0          0.0
   ring_out* delay           35.4         0.5            18.6         0.5

The model's output arcs carry no derate, so a chip that derates them by 5% late and early, as the
block's own constraints do, times them within 0.8 ps of the layout (release 1.0: 0.9 ps).

Landing checks
--------------

Release 1.0's landing checks ran their twelve steps one after another in 1,411 s. They now run in
two lanes side by side: the flow steps through placement, equivalence, early sign-off and the
floorplan and reset checks in one lane with every tool pinned to 8 threads, and the sign-off's lock,
design, bench, coverage and partition mutant checks in the other on 7. The top's mutants then run
alone on all 15 cores. No step was dropped. ``.ci/run`` with an empty HOME on a fresh clone of
commit 7801fb6 (2026-12-26, 15:10:31 to 15:24:20 UTC, with no other run on the machine but a
two-minute trunk plan session of 8 threads) passed 12 of 12 steps in 829 s; the top's mutants took
621 s of it. An earlier run of the same checks beside a release run took 1,239 s.

What was not run
----------------

The runs in scratch copies were judged by the flow's own reports, the class table and
``make checks`` (run 37 only). The sign-off command ran on run 37 for slack and electrical only,
on run 37 with the test input change for electrical, clocks and sdc, and in full only on the clean
builds (runs 38 and 41) and with the release bars (runs 39, 42 and 43). The partition was not
changed in this round. No crosstalk analysis and no ATPG ran, as in release 1.0.
