Second base: release 2.0 with the holdoff in the RTL and spare cells
=====================================================================

Release 2.0 folds release 1.2's holdoff into ``rtl/``, ``model/`` and ``tb/`` (its patches applied as
they are, commit d610f40) and builds both levels again from the RTL, now with spare groups at both
levels. Runs 59 to 63 were made in one working build; run 64 is the clean build of record, and its
layouts are byte for byte those of run 63 (final DEFs of the partition, the base top and the changed
top with equal MD5 sums).

Spares by region
----------------

``flow/common/spares.tcl`` runs at the end of each level's placement repair, ahead of the scan chains
and the clock tree. From run 64's spare report (``make report-spares``):

.. code-block:: text

   dtrig_port: 10 groups, 140 spare cells, 17.9 um2
     utilization of the core (6490.6 um2): 65.33% without spares, 65.60% with them
     combiner 2, link 5, packet 3 groups
   dtrig_top: 58 groups, 812 spare cells, 104.0 um2
     compare 7, core 4, east 1, north 6, pair0 to pair7 4 each, south 7, west 2 groups
     farthest nearest spare from a register group's centre: AOI22 55.1 um, BUF 54.7 um,
     INV 55.3 um, NAND2 55.6 um, NOR2 55.1 um, OAI22 56.4 um, SDFH 55.9 um, XOR2 57.0 um

The partition's utilization stays within the floorplan check's allowance of its plan (62% plus 6
points of repair growth), and the spares take 0.27 points of it. Every spare flop is clocked like the
registers around it. Of the top's 116, 14 are on the ungated ``core_clk`` branch (the core side's 8
among them), 2 on ``ring_clk`` behind its scan mux, 12 behind the compare gate and 88 behind pair
gates, and none on a partition gate's output. Of the partition's 20, 8 are on ``core_clk`` and 12 on
``lnk_clk``. At the top 20 of the 32 pair groups lie outside their own pair's channel, because the pairs'
logic leans towards the compare engine. The group that each pair puts into its own channel is there
even where placement left the channel empty, as in pair 0's (no cell between its SRAMs).

What failed
-----------

Run 59 put each group at its region's centre of mass and let legal placement move the cells that
were in the way. The top's flow timing at SS came out at +39.9 ps (release 1.1's flow: +93.9 ps);
the same build without spares gave +64.2 ps. Setup repair stops once a path has its 20 ps margin,
so where placement leaves a path sets its final slack, and the spares had moved the cells of the
densest places. Run 60 takes free sites only (nearest first, row by row), so that no placed cell
moves: its placement-stage slack is the same as without spares (+42.9 ps), and the final worst
flop-to-flop slack was +57.6 ps.

Run 61 was the first metal-only change on that base, with one group for the ring master's core
side. The patch needed five NOR2, the core group holds two and the west group two more, so the last
two came from groups 50 and 88 um away, and the flag's clear missed setup:

.. code-block:: text

   slow  setup WNS   -105.2 TNS     -105.2   hold WNS     25.3 TNS        0.0
   spare_west_0_nor0/Y    40.9 ps   spare_core_0_nor0/Y   161.3 ps
   spare_pair6_0_nor0/Y  201.2 ps   spare_pair3_1_nor1/Y  131.3 ps  -> spare_core_0_sdfh1/D

No cell was added. The spare plan changed in the base: the core side takes a group per 400 cells
(four groups), and the patch's mapping prices up a kind that the groups within 40 um of the core
side lack. Run 62 met timing with every spare gate within 43 um of its driver.

Run 62's top, like run 59's, ended with the pair sweep paths at about +40 ps, against +94 ps in
release 1.1. The path (``u_pair7.sweep_pointer[2]`` to ``u_pair7.run_overrun``) is 16 gates deep
and had RVT and LVT cells of 80 to 90 ps left on it, which repair does not touch once the path has
its margin. Run 63 sets the top's repair margin after the tree to 80 ps: the flow's worst at SS
went to +75.4 ps (a partition's scan output into a lockup latch), and 420 more cells with SLVT went
from 14.0% to 16.9% of the top.

Closure against releases 1.1 and 1.2
------------------------------------

.. list-table:: Top and partition, sign-off figures unless said
   :header-rows: 1

   * - figure
     - 1.1 (run 41)
     - 1.2 (run 53)
     - 2.0 base (run 64)
   * - top setup at SS, hold at FF
     - +107.8 ps, +9.5 ps
     - +103.4 ps, +9.0 ps
     - +89.0 ps, +5.9 ps
   * - partition setup at SS, hold at FF
     - +52.1 ps, +9.3 ps
     - as 1.1
     - +44.1 ps, +10.0 ps
   * - flat across both levels, setup at SS, hold at FF (own check)
     - +47.8 ps, +9.2 ps
     - +47.8 ps, +9.2 ps
     - +40.2 ps, +6.3 ps
   * - top cells (sign-off count), cell area
     - 56,109, 8,771.6 um2
     - 57,090, 8,871.6 um2
     - 61,614, 9,033.5 um2
   * - partition cell area, utilization
     - 65.8% of the core
     - as 1.1
     - 4,258.1 um2, 65.60% (65.33% without spares)
   * - top routed wire
     - 1,062,112 um
     - 1,078,340 um
     - 1,156,900 um
   * - power and leakage at SS on the workload (top with partitions)
     - 127.1 mW, 3.29 mW
     - 127.2 mW, 3.30 mW
     - 127.2 mW, 3.42 mW
   * - gated share, SLVT share of the top (own checks)
     - 98.60%, 13.92%
     - 98.41%, 13.88%
     - 98.38%, 16.88% (13.82% of the area); partition 2.77%
   * - core_clk at the flops of both levels, skew (own check, SS)
     - 453.5 to 482.9 ps, 29.4 ps
     - 454.2 to 487.1 ps, 32.9 ps
     - 449.9 to 484.6 ps, 34.8 ps
   * - trunk landing against its plan, partition pin spread
     - within 4.7 ps, 4.3 ps
     - within 3.7 ps
     - within 3.1 ps (SS) and 2.6 ps (FF), 10.7 ps
   * - placed cells by kind, top (own report, taps and end caps included)
     -
     -
     - 72,874: 10,800 registers, 33,006 gates, 812 spares, 2,984 setup and 9,509 electrical repair
       buffers, 982 rebuilt, 1,419 hold buffers

The top's setup at SS is +89.0 ps against 1.1's +107.8 ps. The worst paths in the sign-off are
the partitions' scan outputs into the top's lockup latches in functional mode (``u_port1`` to
``scan_lockup_1_12``), where the latch borrows, and then a pair's read data into the read chain
(+101.7 ps, ``u_pair3.rd_valid`` to ``u_read_chain.joined[71]``). The flat worst across both levels
is +40.2 ps inside each partition's framer (``u_framer.fix_wc[1]`` to ``fix_left[15]``), against
+47.8 ps in the position stage of release 1.1. The partition's RTL did not change, and its
placement-stage slack is release 1.1's to the tenth of a ps (+37.1 ps), because its spares take free
sites. The paths part at the tree stage, where its 20 spare flops join the trees of the regions they
sit in, and the repairs after the tree then end elsewhere: +39.6 ps at global route against +42.7
ps, and +44.1 ps at sign-off against +52.1 ps. No single cause was found beyond that, and the
partition keeps the loss.
