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

Run 17: the clean build
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit a488c62, with ``build/`` a link to
an empty folder, 8 threads for the layout and 12 for each sign-off run, the top's scan shift
simulation beside them on 2:

.. code-block:: text

   start 2026-12-26T05:17:52Z commit a488c62
   end 2026-12-26T06:45:02Z rc 0 duration 5230 s
   SIGNOFF PASS dtrig_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtrig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift top: PASS   (8 chains, 7,567 to 7,568 flops, 3,086 s)
   scan shift port: PASS

Both levels went from the RTL to GDS in about 6 minutes, and the top's routed netlist is byte for
byte the one of run 16. ``runs/signoff.csv`` comes from this run. The own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift, SS and FF
     - setup +47.8 ps (func SS), hold +9.2 ps (FF); PASS
   * - core_clk through the hierarchy, SS
     - flops 451.9 to 479.8 ps, skew 27.8 ps; SRAM clock pins 458.2 to 477.6 ps; latches 447.9 to
       473.3 ps; PASS
   * - lnk_clk, SS
     - at most 234.2 ps, skew 5.8 ps; PASS
   * - trunk plan, SS and FF
     - every gate and partition pin within 1.9 ps; partition pins spread 4.9 ps (SS), 4.4 ps (FF);
       PASS
   * - gate enables, SS and FF
     - setup at least +417.2 ps, hold at least +125.6 ps; PASS
   * - gated share
     - 98.60% of core flops, 16 of 16 SRAMs; PASS
   * - SLVT share
     - 2.70% partition, 17.43% top; PASS
   * - self-tests
     - every check failed on its bad input

What the sign-off's skew figure counts
--------------------------------------

The sign-off's ``clock_skew_ns`` is the largest spread of register clock arrivals within one mode
and corner, SRAM pins left out. In run 12 it was 188.6 ps, from ``scan_lockup_0_4`` (281.5 ps) to
``scan_lockup_5_35`` (470.1 ps) in functional mode at SS: the 24 latches between a partition's own
chains hung on the partition gate. Without the 48 latches that spread was 50.3 ps. In run 17 the
functional spread over the 10,363 core_clk registers is 47.6 ps (422.4 to 470.0 ps), latches
included, and the ring clock's 418 registers span 11.1 ps. The figure now reads 147.3 ps, and it
comes from shift at SS, where every register runs on ``scan_clk``: the ring registers clock at about
338 ps on their own short tree and the core registers up to 485 ps. The specification states why that
group stands apart (Regional gates and the core-clock trunk, Trunk plan).

.. list-table:: Register classes of the top at SS, functional mode (flat read, run 12 and run 17)
   :header-rows: 1

   * - class
     - count
     - run 12 (ps)
     - run 17 (ps)
   * - leaf flops
     - 10,210
     - 437.9 to 492.9
     - within 451.9 to 479.8
   * - enable flops beside the gates, synchronizers
     - 17, 36
     - 437.4 to 465.0
     - on the ungated branch, inside the flop span
   * - SRAM clock pins
     - 16
     - 457.0 to 481.9
     - 458.2 to 477.6
   * - lockup latches
     - 48 (run 12), 48 (run 17)
     - 291.5 to 480.1
     - 447.9 to 473.3

Placed cells by kind
--------------------

``make reports`` (``scripts/placed_cells.py``) on the final DEFs of run 17:

.. code-block:: text

   kind                                  dtrig_port   dtrig_top
   logic: registers                            6227       10727
   logic: gates                               17953       29607
   taps                                         527        2772
   end caps                                     418        8870
   clock tree: trunk and scan_clk spine           -          24
   clock tree: tree buffers                     573         637
   clock tree: branch delay buffers               -          42
   clock tree: clock muxes, regional gates        -       20, 34
   setup repair: buffers                        963       22240
   setup repair: rebuilt logic                  325        3550
   electrical repair: buffers                     1        1471
   hold buffers                                 492         356
   scan: lockup latches                           4          54
   scan: chain head buffers                       4           8
   scan: scan_en tree                           327        1146
   port buffers                                  52         414
   partitions, SRAMs                              -        8, 16
   placed, fillers apart                      27866       81996

Two classes of run 12 existed only because of a setting: 12,069 crosstalk buffers at global route
(electrical repair, 12,617 then, 1,471 now) and 19 buffers on the scan_clk spine (none now). The top's
hold buffers fell from 901 to 356. Two classes were read and kept. The partition's 492 hold buffers
are mostly chains of 7 to 8 on each ``ppi_rx`` bit, which the PPI's -100 ps hold budget against a
clock 211 ps deep needs (Alcova-DTRIG specification, Port timing). The top's setup repair buffers
(22,240, 27% of its placed cells) come from the repair inside timing-driven global placement, whose
placed database holds 28,349 of them before the repair stage takes some out again. Their cause was
not traced to one net class in this round, and they are listed as open. The scan inputs reach their
chain heads through up to 21 slew buffers, since a chain head stands at its first flop, far from
the west pins.

Worst endpoints by class
------------------------

``make reports`` (``scripts/worst_paths.tcl``) on run 17, flat across both levels with the flow's
parasitics: the worst 20 setup endpoints at SS and hold endpoints at FF of each mode, and apart from
them the top's own registers and outputs, which the partitions' eight copies push out of the first
list. Classes, worst slack in ps, cell share and repair-buffer share of the data path:

.. code-block:: text

   func, setup at SS
   u_port*/u_position -> u_port*/u_position, core_clk   20   47.8  100%   0%
   top's own: u_trig_out -> (port), core_clk             2   95.6  100%  54%
              (port) -> (top), core_clk (tbase)          1  113.8   98%  78%
              u_pair* -> u_pair*, core_clk               2  113.9   96%  37%
   shift, setup at SS
   scan_lockup -> u_port*/u_fifo_write, scan_clk        20 4250.2
   func and shift, hold at FF
   u_port*/u_clip -> u_port*/u_position                  8    9.2
   u_pair* -> u_pair*                                    4    9.3
   u_port*/u_ring_core -> u_port*/u_ring_core            8   10.0

No class sits at 0 ps. The worst setup path is the partition's own ``u_position`` (17 cells,
767 ps of cell delay and 1.5 ps of wire), which the partition's sign-off has at +52.1 ps with its
own extraction. The top's worst own endpoints keep 95 ps and more, and their wire share is under
4%. The hold endpoints sit at the 10 ps
that repair aims at, less the difference between the flow's and the sign-off's extraction (the
sign-off reads +7.8 ps at the top). Repair's 20 ps setup target is met everywhere; in run 12 it was
unreachable only in the sense that the lockup latches' borrowing always reads 0.0 ps.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 12`` on the checkout and build of run 17, one level at
a time after it. A release run takes every check, allows no open item and compares the main figures
with ``runs/signoff.csv``:

.. code-block:: text

   port release start 2026-12-26T06:51:06Z
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dtrig_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   port release end 2026-12-26T07:03:42Z rc 0
   top release start 2026-12-26T07:03:42Z
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dtrig_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   top release end 2026-12-26T07:56:31Z rc 0

Release 1.0 is the design of commit a488c62 as built and signed off in run 17, with these release
runs (18 and 19 in the run table).

Hand-off set
------------

``make handoff handoff-check handoff-model handoff-selftest`` ran on run 17's build from a fresh
clone of commit 16c5d00, whose build-side files equal a488c62's. It wrote the set without rebuilding
a layout stage. The top's GDS was merged again, because its stamp holds the clone's absolute paths,
and it came out at the same size from the same DEF. The first ``handoff-check`` ran beside the top's
release run and failed on ``dtrig_top.shift.TT``, whose sign-off table that run was rewriting at the
time. It was run again after the release run's timing: every standalone SDC of both levels, modes
and corners read with no warning or error and gave the sign-off's port slacks within 0.0 ps.

Landing checks
--------------

``.ci/run`` on a fresh clone of commit 4460674 with no HOME, after the release runs: ``landing
checks: 11 passed, 0 failed`` in 1,411 s. The commits after it change documents and run records only.
