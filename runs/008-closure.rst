Closure: trunk plan, lockups, crosstalk buffers, pair regions and one clean build
==================================================================================

Runs 13 to 17. Run 12 (record 007) passed the sign-off at the top, but the routed trunk landed 22 to
72 ps early against its plan, the top's setup slack was 0.0 ps, and the sign-off read 188.6 ps of
core_clk skew over the top's registers against 64.4 ps in our own check. Runs 13 to 16 were built in
a scratch copy of the build from the stage that changed, and run 17 is the clean build of record.

Trunk estimate against extraction
---------------------------------

``scripts/trunk_segments.tcl`` tables every trunk segment (driver, input slew, cell delay, wire
capacitance, wire delay, arrival) at one corner, with extracted or estimated wires. On the run-12
layout at SS, the tree stage's estimate (the router's default pricing, which ignores
``set_wire_rc -clock`` for trunks) against extraction, late arrivals with the 5% derate:

.. code-block:: text

   load                     driver               extracted: cell  wire   C_w    arr   tree stage: cell  wire   C_w    arr
   trunk_west_repeater/A    trunk_root                      25.7  14.3  15.7   72.5               27.3  25.4  19.5   85.9
   trunk_centre/A           trunk_west_repeater             33.1  14.5  15.3  120.2               39.1  28.7  20.7  153.8
   trunk_half_west/A        trunk_centre                    38.2  11.2  24.4  169.5               44.5  20.1  31.1  218.4
   trunk_column_0/A         trunk_half_west                 33.4   8.1  16.3  211.0               37.4  12.7  19.4  268.5
   u_gate_port0.u_icg/CLK   trunk_column_0                  29.7   8.8  15.9  249.4               31.2  14.9  19.9  314.7
   u_port0/core_clk         u_gate_port0.u_icg              37.9   0.6   6.7  288.0               43.2   0.3  10.2  358.2

The error is in the wire model. Routed trunk wires lie on M6 and M7 at 13.1 to 14.6 ohm/um and 0.11
to 0.14 fF/um (SPEF totals over the DEF's routed lengths). The estimate put 1.8 times the delay and
1.25 times the capacitance on each wire, and the slower edges then added 2 to 6 ps to every buffer.
Nothing moved after the trunk was built: the trunk cells and gates are fixed, the estimate on the
routed database's own placement gives the same capacitances as at the tree stage, and each
two-pin trunk wire is routed within 1% of its half perimeter, so no wire detours round the SRAM row
or the partitions. The range of misses (22 to 72 ps) follows the depth: the early-fed pair gates
sit two segments from the root, the partition pins seven.

With the extraction rules read (``set_extraction_rules_file``) the same tree-stage estimate lands
within 11.7 ps on the run-12 layout. The rest is the partition gate's net, which also carried three
lockup latches 57 um away (10.8 fF estimated, 6.7 fF extracted).

Changes and the runs that judged them
-------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - early-fed gates
     - setup SS (ps)
     - hold FF (ps)
     - core_clk skew, both levels (ps)
     - trunk against plan (ps)
     - electrical repair buffers
   * - 12
     - build of record of 007
     - pairs 0, 1, 4
     - 0.0
     - +9.5
     - 64.4
     - -72 to -22
     - 12,617
   * - 13
     - extraction rules read at the tree stage (13d17fe)
     - pair 4
     - 0.0
     - +9.5
     - not run
     - within 4.2
     - not counted
   * - 14
     - run 13, no crosstalk cures, lockups between partition chains on the ungated branch,
       scan_clk spine kept whole (19e0837)
     - pairs 0, 4, 5
     - +86.6
     - +9.4
     - 43.1
     - passes
     - 632
   * - 15
     - run 14 with the extraction rules read at every stage of both levels
     - pairs 0, 4
     - +98.5 (partition +38.2)
     - +9.7
     - not run
     - passes
     - 458
   * - 16
     - run 14 with the bank pair regions (a488c62)
     - none
     - +102.2
     - +9.3
     - 27.8
     - within 1.4
     - 1,471

Setup and hold are the flow's final report on the routed, extracted top. Skew and the plan come
from ``make checks``.

- Run 13: the trunk plan is written from the tree stage with the rules read, and the routed trunk
  lands within 4.2 ps. The 0.0 ps setup stays.
- Run 14: the 0.0 ps was 24 lockup latches between a partition's own chains, clocked by the
  partition gate 180 ps ahead of the flops that feed them, which borrowed up to 76 ps. On the
  ungated branch they open with the partition's flops. The repair at global route also stops
  sharpening the edges of 11,988 nets into or over the partitions and SRAMs against crosstalk
  (12,069 buffers), which no limit asks for, and the scan_clk spine nets are no longer buffered as
  data (19 buffers, 434 ps of the spine's 563 ps in shift).
- Run 15 was not kept. The rules at every stage cost the partition 9.6 ps of setup slack (47.8 to
  38.2 ps) and left the top's setup repair buffers as they were (19,912 against 19,487), so the
  placement and repair stages keep the default pricing.
- Run 16: the early feeds of run 14 came from registers that global placement drew far from their
  pair. Every pair's window-end time registers (``mk_time``, 384 flops) sat in one cluster at
  x 368 to 415 um beside the timebase register, up to 359 um from pair 0, and pair 0's own logic sat
  about 70 um east of its channel. Each pair's cells now stay between its SRAM centres during global
  placement. Three region shapes were run: the whole pair width pushed 1,599 cells into the die-edge
  margins and added 20% of wire; the inner halves of the strips missed setup by 25.2 ps and
  overflowed by 10,716 tracks; from SRAM centre to SRAM centre is the one kept (11% more wire, no
  overflow). With a second placement seed the old flow needed four early feeds, one of them 80 ps
  late, and the regions none. Every pair tree is now three levels deep and no gate needs an early
  feed, so the early feed is the worse design on both seeds.

Run 16's tree-stage estimate lands within 1.4 ps of extraction at every gate and partition pin, and
its plan was committed as ``doc/trunk_plan.csv``. No trim of the routed trunk is needed, so no
trim stage was built.
