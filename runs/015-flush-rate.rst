Window-end flush at the link rate: release 3.2
==============================================

Release 3.2 mends one more case in which release 3.1 lost pixels at the full link rate, lays both
levels out again and signs them off at both grades. The fail-before runs used release 3.1's RTL and
models (commit 061e4c2) with the new benches.

The fault
---------

A window end that found partial words in the combiner held the packet engine for one cycle per word
flushed: ``port_combiner`` kept ``ready_next`` low while ``flushing`` and not ``flush_done``, and
let the pipeline go only as the last entry left. A DCS long write (0x39) of 0x3C and four RGB888
pixels is 19 bytes, 9.5 core cycles of link time at the full rate. At columns 2 to 5 it leaves two
partial words (slots 2 and 3 of bank word 0, slots 0 and 1 of word 1) and a window end, so it took
11 core cycles (one for the header, eight for the command byte, the pixels and the CRC, two for the
flush). The link and core rates are equal, so the 1.5-cycle deficit of each packet stayed in the
FIFO until the burst ended, and a burst of 216 such packets overflowed it after 97 window ends.

The flushed words need only the write channel, one a cycle, and the items that follow a window end
(the CRC, the next header and command byte) need no entry. The clip now gives the combiner the item
that its register will hold next (``item_next``, the input of ``item_valid``, written without the
index and count sums, which no valid item needs; an assertion keeps it equal to the full
expression), and the combiner holds the pipeline only while entries of an ended window remain and
that next item is a pixel or a window end. When the pipeline does not move, the held item is the
next one. An assertion checks that no item is taken while entries of an ended window remain. Every
word of a window still leaves ahead of its window-end word, and ahead of every word of the next
window.

Run 102 (the benches built in Verilator as the sign-off builds them, on release 3.1's RTL and on the
mended RTL, ``+verilator+seed+1``, 1,125 MHz periods):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - test
     - release 3.1
     - mended
   * - port r3 run: 8 x 1 window, 216 packets 0x3C at columns 2 to 5, then 1 to 4, credits as the
       bank pair returns them
     - 15 errors: "216 window ends of two partial words at columns 2 to 5: 119 window ends missing",
       "1 FIFO overflows", the same at columns 1 to 4
     - BENCH PASS, 682 windows checked; also with ``WC_ENTRIES`` = 2 (r3, command, workload, video)
   * - top windows run: the same burst on port 0 at columns 2 to 5
     - 3 errors: ``ERRORS`` of port 0 0x01000000, ``WINDOWS`` 0x147 against 0x1be
     - BENCH PASS; every window end leaves the port, 162 of 216 are compared and the others replaced
       at the pair
   * - every other run of both benches
     - -
     - BENCH PASS (11 port runs, 12 top runs, also with assertions compiled in)

A copy of the mended RTL without the new hold (``ready_next`` always high) passed the r3 run but
failed the combiner's assertion in the command and workload runs, so the benches reach the hold. A
copy with that change and ``end_sync`` left out of ``item_next`` also failed the clip's assertion
in the errors, gating, video, resets and reset_sweep runs.

At the top the engine decides one window per 10 cycles and these windows end every 9.5, and the
pair's queue also serves two partial words per packet, so 162 of the 216 are compared and the pair
marks the rest with a bank overrun, as the specification describes (Compare engine). The top test
checks every window end at the port, no overflow and no trigger.

The specification (Window end) and the interface (Window end) say what the flush holds now. The
reference models hold no cycle timing of the packet engine and state no hold, so they did not
change.

Function checks
---------------

Run 103 (sign-off ``--only lock,design,bench,coverage,mutants`` on 95d18c8, partition): 16 of 16
bench runs, lines 99.82% and branches 99.29%, mutants 28 of 30 and 20 of 20, the same two survivors
as in release 3.1 (``u_regs.ctrl_mode`` into ``u_decode.video_mode``, ``u_position.page_write``
into ``fresh_next``). Run 104 (the same on 2118366, top): 24 of 24 bench runs, 99.61% and 98.28%,
mutants 29 of 30 and 17 of 20. The survivors: ``u_mux_core.select_test`` stuck at 0 (the clock
mux), the compare gate's wake with ``marker_pending`` stuck at 1, the compare engine's ``idle``
with ``!trig_fire`` stuck at 0, and port 0's ``lnk_active`` with the deskew's ``word_valid`` stuck
at 0. The first three touch only the clock gates and the test mux; the last lets ``lnk_active`` fall
a cycle early behind a word still in the deskew. No bench checks that a gate closes or the length
of ``lnk_active`` against the last word; those tests are open.

Layout
------

Run 105 (``make gds-port routed-views-port gds-top`` on a fresh clone of 95d18c8, 8 threads)
stopped in the partition's scan stitch: with the new netlist's placement one column of flops held
link and ring flops both, and the stitch refuses a chain that joins those two trees. The stitch now
puts the first half of such a column's core flops between them (2118366).

Run 106 (the same on 2118366): the partition routed at +44.4 ps setup and +11.2 ps hold (flow
reports at 800 ps), its stitch parting one column by 612 core flops. The pin placer had moved its
signal pins with the new netlist (``core_idle`` by 5 um, ``evt_crc_err`` by 39 um), and the top
placed around that abstract spread pair 7's registers wide: its gate tree came out 19.3 ps late,
the tree stage fed the gate from the trunk root on a linear wire estimate of 201.4 ps, and the feed
came out at 246.1 ps. After global route the pair's registers clocked at up to 655 ps at SS, hold
repair put 2,182 buffers in, and the routed top missed setup by 342.0 ps (TNS -43,112.8 ps) on
pair 7's SRAM inputs.

Run 107 restarted the top at the tree stage with each early feed timed once built and kept only if
early enough: pair 7's root feed timed 246.2 ps against 242.3 ps needed and was taken out, but
global route then gave -177.7 ps on a long wire of pair 7 (``load_slew133240``, 496.8 ps), and the
run was stopped in detailed route.

Run 108 (790141a: the partition's pins held at release 3.1's places, the timed feed): the partition
routed at +53.1 ps and +10.2 ps, with no column holding both link and ring flops; its LEF's pins and
shapes equal release 3.1's, and so do the top's pins. The top's gates of pairs 0, 1 and 4 were fed
early (timed 143.3, 204.7 and 137.0 ps), pair 7's branch stayed 24.9 ps late with no point early
enough, and the top routed with 0 violations but missed setup by 23.0 ps at SS on the SRAM
write-data inputs of pairs 2 and 6. There global route had priced the SRAM clock leaves above their
routed value: its hold repair put 1,715 buffers in, among them chains of four on those inputs, and
the routed SRAM clock no longer needed them.

Run 109 added the routed timing repair before finish (fdc156f, same route): two rounds kept, setup
-23.0 to +25.2 ps at SS and hold +7.8 ps at FF at 800 ps, 0 router violations, 0 antenna
violations. ``make gds-port routed-views-port gds-top`` on fdc156f then built nothing again, and
the trunk plan was written again from that build's tree stage (``make trunk-plan``, run 110).

Run 111, the own checks on that build (``make -k checks checks-selftest reports reports-selftest
report-spares scan-shift-port scan-shift-selftest reset-x`` with 4 threads), passed all but one: the
trunk check at SS put port 6's ``core_clk`` pin 16.1 ps late of the plan, over the 15 ps allowed,
and the whole east half 7 to 16 ps late. The partition's record sign-off (run 112, 07:18:57 to
07:32:34 UTC, 11 threads) gave SIGNOFF PASS with 27 checks passed; the top's (run 113) was stopped
unfinished once the miss was found. The trunk calibration (run 114, ``make trunk-calibration``)
showed the cause in the routed trunk: the east half buffer's net had 16.5 ps of wire against 13.1
estimated and 21.7 fF against 17.0, the column 2 net 14.7 to 17.5 ps to its far gates against 10.5
to 12.1, while the west half matched the estimate within 1 ps. The routed nets were 141 um (east
half) against 122 um (west half), and 182 um (column 2) against 138 um (column 0); global route had
led them round congestion east of the centre, and the routed timing repair had not touched them
(the same lengths before and after it).

Run 115 (a clone of the same commit with the build copied, and the change of 8279edb) has global
route take the nets of the ``trunk_*`` buffers first, on M6 and M7, at most 1.1 times their pins'
span plus 2 um. On the same placement and tree the routed trunk landed within 5.9 ps of the plan at
SS (partition pins 287.6 to 300.9 ps, spread 13.3 ps) and within the plan at FF, the top routed with
0 violations, and after the routed repair (one round kept) it read +37.2 ps setup at SS and +9.6 ps
hold at FF at 800 ps. The partition's final DEF and views were byte for byte those of run 109. On
8279edb ``make gds-port routed-views-port gds-top`` built nothing again and ``make trunk-plan``
wrote the same plan file.

Build of record
---------------

The build of record is run 115's build at commit 8279edb. Its stages were first built on a fresh
clone with an empty ``build/`` at 95d18c8 (run 105), and each later commit redid the stages whose
inputs had changed (runs 106 to 109); run 115 took run 109's build into a clone of 8279edb, where
the trunk change redid the top from global route and left the partition byte for byte as it was. No
build from an empty ``build/`` was made at 8279edb or later. Run 116 showed that commit d012a57,
which moves the two routing commands into the routing hook, builds the same final DEFs, netlists,
SPEF and views (the top's GDS differs only in the dates of its headers). The sign-off ran on that
build one whole run at a time, each with its own output folder, in this order: ``dtrig_top`` (run
117, 07:49:07 to 08:51:25 UTC, 12 threads), ``dtrig_port_1250`` (run 118, to 09:05:18 UTC),
``dtrig_top_1250`` (run 119, to 10:05:08 UTC), all with ``--record``. The record run of
``dtrig_port`` is run 112, made on run 109's identical partition and copied into the build with its
line of ``runs/signoff.csv``; the tops' levels and power read it. The own checks (run 120: ``make -k
THREADS=3 checks checks-selftest reports reports-selftest report-spares scan-shift-port
scan-shift-selftest reset-x``, 07:49:07 to 08:04:01 UTC, exit status 0) and the top's scan shift
simulation (run 121, ``make scan-shift-top``, to 08:55:51 UTC, exit status 0) ran beside the first
record run on three threads.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS, hold FF
     - power, IR drop
     - mutants, coverage
   * - ``dtrig_port`` (run 112)
     - SIGNOFF PASS, 27 passed
     - +147.1 ps, +10.1 ps
     - 8.32 mW, 0.24%
     - 28 of 30, 20 of 20; 99.82%, 99.29%
   * - ``dtrig_top`` (run 117)
     - SIGNOFF PASS, 29 passed
     - +125.2 ps, +9.0 ps
     - 127.7 mW, 0.95%
     - 27 of 30, 17 of 20; 99.61%, 98.28%
   * - ``dtrig_port_1250`` (run 118)
     - SIGNOFF PASS, 27 passed
     - +58.2 ps, +10.1 ps
     - 9.22 mW, 0.26%
     - as at 1,125 MHz
   * - ``dtrig_top_1250`` (run 119)
     - SIGNOFF PASS, 29 passed
     - +54.8 ps, +9.0 ps
     - 135.4 mW (links at 90%), 1.05%
     - 30 of 30, 17 of 20; 99.61%, 98.28%

The top's worst sign-off setup path at 1,125 MHz is a scan hop in pair 4 into a lockup latch, which
opens on the falling edge in functional mode (``u_pair4.mk_time[26]`` into ``scan_lockup_4_27``,
+125.2 ps), and its worst hold at FF a scan hop inside pair 6 (+9.0 ps). The partition's worst setup
path runs from the window origin through the clip's window test into its pixel count
(``u_position.x0`` into ``u_clip.count``, +147.1 ps). In the record run of the top, three mutants of
the full draw survived (a pair gate's linger count, the clock mux's test select, the compare gate's
enable stuck at 1) and three of the control draw (those of run 104). Run 104 had caught the first
and the third, and run 119 (the same RTL and benches, the 1,250 MHz configuration) caught all 30 of
the full draw, two of them proved equivalent, with the same three control survivors: the outcome of
these mutants differs between runs. The partition's two survivors are the same in every run. The
1,250 MHz partition reads the same mutants and coverage as at 1,125 MHz. Flat across both levels
(own check) the top reads +126.1 ps and +9.6 ps at 1,125 MHz and +37.2 ps and +9.6 ps at 1,250 MHz.
The own checks passed, and every self-test failed on its bad input: the trunk landed within 5.9 ps
of the plan at SS and 4.1 ps at FF, the core flops of both levels at 451.0 to 506.0 ps (skew 55.0
ps), the gate enables at +364.7 ps setup or more at 1,125 MHz (+275.8 ps at 1,250 MHz) and +139.6 ps
hold. The top's chains hold 7,545 flops (chain 0) and 7,544, the partition's 1,549, 1,548, 1,549 and
1,548; no shift cycle was wrong.

Release bars, hand-off set and landing checks
---------------------------------------------

The release bars ran on the same build after the record runs, one whole sign-off at a time, each
with its own output folder (``signoff run signoff/CONFIG.toml --release -j 12 --out
build/signoff/CONFIG_release``):

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - time (UTC)
     - verdict
   * - 122
     - ``dtrig_port``
     - 10:05:08 to 10:17:06
     - SIGNOFF PASS, 28 passed, record 16 of 16
   * - 123
     - ``dtrig_port_1250``
     - to 10:29:22
     - SIGNOFF PASS, 28 passed, record 16 of 16
   * - 124
     - ``dtrig_top``
     - to 11:32:18
     - SIGNOFF PASS, 30 passed, record 18 of 18 (setup +125.2 ps, hold +9.0 ps, 127.7 mW)
   * - 125
     - ``dtrig_top_1250``
     - to 12:38:01
     - SIGNOFF PASS, 30 passed, record 18 of 18 (setup +54.8 ps, hold +9.0 ps, 135.4 mW)

Run 126 made the hand-off set of this build beside the release runs on three threads (``make
handoff``, files done 10:27:13 UTC, then ``make HANDOFF_THREADS=3 handoff-check handoff-selftest
handoff-model`` to 12:09:42 UTC, exit status 0). The standalone constraints gave each
configuration's sign-off port slacks within 0.0 ps in 24 of 24 runs (tolerance 1.0 ps), the
self-test failed on each of its three bad inputs, and the top's timing model came within 1.1 ps of
the flat layout once derated (44.1 ps without). Run 127, the landing checks on a fresh clone of
98378d1 with an empty ``HOME``, pinned to three cores beside the release runs, passed 15 of 15 in
2,409 s (10:18:59 to 10:59:08 UTC).

Release 3.2 was not handed off. Its layout was made on RTL in which a pixel of the next window still
waited for the whole flush, and release 3.3 (run record 016) mends that and replaces the layout; the
figures above belong to release 3.2's layout alone.

What failed or went unchecked
-----------------------------

- Run 105 stopped in the partition's scan stitch, run 106's top missed setup by 342.0 ps, run 107
  was stopped with global route at -177.7 ps, and run 108's top missed setup by 23.0 ps (above).
- Run 111's trunk check failed at SS (port 6's pin 16.1 ps off the plan); run 113, the top's record
  run on that layout, was stopped unfinished. Run 115's trunk change mended the miss.
- A command meant to print the top's LEF list ran the makefile's default goal (``make ci``) in run
  109's clone at 07:20 UTC, beside the partition's record run: synthesis and placement were up to
  date, and it wrote the equivalence results and the four early sign-off folders (``*_early``, each
  SIGNOFF PARTIAL with nothing failed), which no record or release run reads.
- No build from an empty ``build/`` was made at 8279edb or later; the build of record was built
  stage by stage across the release's commits, and run 116 rebuilt it from global route on at
  d012a57.
- The record run of ``dtrig_port`` (run 112) was made on run 109's build and copied into the build
  of record, whose partition files are byte for byte the same.
- The top's surviving mutants (above) have no test yet, and three of them were caught in some runs
  and not in others on the same RTL and benches.
- The reference models hold no cycle timing of the packet engine, so no model run checks the rate;
  the benches' full-rate runs do.
