Function repairs: release 3.1
=============================

Release 3.1 mends eight cases in which release 3.0 broke the requirements, the DSI standard or its
own interface at the pins of ``dtrig_port`` or ``dtrig_top``, lays both levels out again and signs
them off at both grades. Each mend has a test in the project's own benches (or, for the ring reset,
its own unit bench) that fails on release 3.0 and passes on 3.1; the fail-before runs used the 3.0
RTL and models (commit 66125f5) with the new benches. The documents were brought into line with the
mended rules, and the interface and specification state ten outcomes that a reader had to guess.

Link side
---------

**Lane lead of 15 or 16 bytes.** The deskew stage refused a byte while a lane buffer was full even
in a cycle in which it popped, and a word left only a cycle after every lane held a byte, so the
leading lanes needed about two entries more than their lead. At burst end one byte per lane left and
the rest stayed, keeping ``lnk_active`` high and heading the next burst. A word now leaves in the
cycle in which every lane holds or brings a byte (an empty lane passes its byte straight on), a full
buffer takes a byte while it pops, and burst end empties every buffer. A leading lane then holds
exactly its lead, so the depth stays 16. The video run sends a 64-pixel line with each lane lagging
in turn by 1, 8, 14, 15 and 16 bytes, plus a lane cut short; on 3.0 it failed ("lane 3 behind by 15
bytes: 1 window ends missing", and at 16 bytes ``lnk_active`` stayed high). The reported burst of
17 words cannot carry 64 RGB888 pixels, so the bench's burst is the 64-pixel line (53 words).

**Lanes that start on either side of a FIFO clear.** Each aligner armed on its own ``rx_active``, so
two lanes could take a burst that the other two ignored. The aligners now arm together, once all four
``rx_active`` are low in one cycle. The resets run raises lanes 1 and 3 8, 10 and 12 cycles ahead of
lanes 0 and 2 after a link reset, and sweeps lanes one cycle apart over 16 starts after a link reset
and 24 after a core reset; on 3.0 the first case left ``lnk_active`` high 2,000 core cycles after the
burst. With the deskew mend alone these tests pass too, because a burst taken on two lanes then ends
in one short word that the framer drops, so no test at the pins shows the arming mend by itself.

Packet engine rate
------------------

At the full link rate the link and the core move 16 bits a cycle alike, so every cycle that the core
side stalls stays in the FIFO until the burst ends. A window end cost two cycles (the combiner held
``ready_next`` low for a cycle even with nothing to flush, and the write queue, which took a word only
while it held at most one, stalled the window-end word behind a full word), and every VSS or 0x2C
held the pipeline for five while the position stage multiplied W x H and the row of SP. Now the
combiner holds the pipeline only while it flushes entries, the write queue counts the word leaving in
the same cycle, and the products run in four register stages every cycle on the window registers and
SP, so a load finds them ready; it waits only for four cycles after a ring write to a window
register and one cycle for a 0x2C right behind its 0x2B.

The r3 run sends 216 back-to-back 0x3C writes of 4 pixels, each ending a 4 x 1 window, and three
bursts of back-to-back 0x2C writes (410 of 1 pixel, 216 of 4, 75 of 16) into a 64 x 16 window. On
3.0 the first gave 97 window ends and a FIFO overflow, and the others overflowed once each (counts of
60, 167 and 513 against 411, 865 and 1,201). The top's windows run sends the first burst on port 0;
on 3.0 it read ``ERRORS`` 0x01000000 and ``WINDOWS`` 0x6e against 0xe5.

At the top these windows end every 9.5 cycles, while the compare engine decides one window per 10
cycles (specification, Compare engine). 198 of the 216 are compared, and the pair marks the other 18
with a bank overrun as the specification describes. The top test therefore checks every window end
at the port (``WINDOWS``), no overflow and no trigger, and not that all 216 are compared.

Windows and capture
-------------------

**VSE.** In the video mode with sync pulses VSE ends the vertical sync pulse, before the back porch
and the active lines, so ending a window there made every frame short. A video window now ends at its
last pixel or at the next VSS, in the RTL, both models, the interface and the specification. The
top's windows run sends two sync-pulse frames equal to their reference; on 3.0 ``RESULT`` read
0x00020005 where 0x00020000 is right. Bench traffic that had relied on VSE to end a window now ends it
with a lone 0x2C or the next VSS.

**A capture ended by a load.** The position stage samples ``CTRL.capture`` when the load reaches it,
and the bit clears two cycles after the clip ends a capture window, so a VSS that ended a capture
window opened the next one as a capture again. The clip keeps a two-item history of capture window
ends and opens no capture behind one. Two items are needed, not one: a capture that ends at a last
pixel with only the packet's CRC before the next VSS still failed with one. The port's video run
(three cases) and the top's windows run cover it; on 3.0 the port run failed with 84 errors and the
top compared 0 windows where 1 was due.

**Pixels of a command window made invalid.** The clip dropped and flushed a command window at a
switch to video only while ``window_open`` was set, and a load with invalid registers cleared it
without a flush. The flush no longer depends on ``window_open``; with nothing held it takes one cycle
and sends no word, and a drop never sends a window end. Both models also took pixels into a kept
window while its registers were invalid; they no longer do. The port's command run covers it, and on
3.0 it failed with 3 errors (the old words merged into the capture's).

Ring crossings
--------------

**A ring reset alone.** A ring reset cleared the request toggle, the held request and ``ring_ok`` at
one edge, and the core side saw them through separate synchronizers, so a late ``ring_ok`` let the
core side take the toggle's change for a request of zeros. A ring reset now leaves the toggle and the
held request alone; the realignment clears the toggle while the core side takes nothing, and the node
loads the request fields only with the toggle. The ring master had the same pattern and the same
mend. A zero-delay simulation of the whole partition cannot show it, so ``make check-ring-reset``
runs ``tests/cases/ring_reset_tb.sv``: the port's ring node, core side and registers and the ring
master, 40 ring resets after an odd number of writes of ``CTRL`` = 0x1D (``TRIG_EN`` at the master),
with the ready net and, as a second case, the toggle net 300 ps late at the core side. On 3.0, with
the ready net late, 15 of 40 resets made an access of their own at the port and 15 of 40 at the
master; on 3.1 none do, also with the delay at 550 and 790 ps.

**A read racing a core reset.** A core reset cleared the acknowledge toggle and the read data, and
the ring side could take that change for an answer before the realignment request arrived. A core
reset now leaves them alone and only the realignment clears the toggle. The port's resets run starts
a 16-cycle core reset 0 to 79 core cycles after a ``WIN_X0`` read has reached the node, and the top's
reset_core run does the same with a read of ``ID``. On 3.0 the port answered 0 without error for
starts 9 to 19, the top for 32 to 42.

The same work found a third fault at the ring master: its alignment-request synchronizer read as set
during a core reset, so the core side realigned by itself and ran the last request again (a write of
``TRIG_EN`` came back in 10 of 40 16-cycle core resets in the unit bench). That synchronizer now
resets to 0 and the core side waits for the ring side's request, so the ring side sees every core
reset however short.

Benches and mutants
-------------------

With the link, rate and ring repairs merged, the partition's mutants caught 25 of 30 (run 87), short
of 26. The port bench
then got a lane lead of 16 bytes on every lane (a mutant of the deskew's bypass on lane 2), a full-word
rate check after a credit hold (the write queue's room) and a corrected header held in a stall
(counted once), and caught 28 of 30 and 20 of 20 (run 91). The two left change no output under a
legal input: a VSS in command mode forced to video mode is followed by the 0x2C that sets the mode on
a path the mutant does not touch, with the position unplaced in between; and the freshness term of a
0x2B's page write matters only when a token directly follows the page item, which is always the
0x2B's own CRC. The top's draw caught 27 of 30 and 17 of 20 (run 90).

Two bench weaknesses are known: the credit-hold check allows exactly the design's 6-cycle word gap,
so a legitimate extra cycle at restart would trip it, and the held corrected header depends on the
two-cycle wait behind a 0x2B.

Layout
------

The first flow of the repaired RTL (run 88) sized the partition from its cell area at 62%, and the
4,051.7 um2 of cells with scan rounded it up by one row to 117.72 x 58.86 um, over the partition's
die-area goal (6,866 um2); the top grew to 504.36 x 252.99 um and its grid script stopped. The
partition's outline is now frozen at 217 rows, 117.18 x 58.59 um, and the floorplan stops above 64%
of its core (62.4% here). Run 89 then built both levels to GDS.


Both levels met timing after routing with no violation (run 89, flow reports at 800 ps): the
partition at +50.6 ps setup and +10.9 ps hold (release 3.0's flow +63.6 ps), the top at +46.3 ps and
+6.1 ps. At placement the partition read +31.9 ps against 3.0's +35.6 ps, and the new product
stages of the position stage are not among the worst classes. The position stage's two constant
product bits (``area_low[19:18]``) are kept as registers with a tie cell each, which the placed-cell
report now counts as a kind of its own. The top's pins are placed by connection inside their edge
regions and moved with the new netlist (integration notes, Pins).

.. code-block:: text

   top, final, 800 ps (run 89)
   slow  setup WNS     46.3 TNS        0.0   hold WNS     23.1 TNS        0.0
   fast  setup WNS    161.7 TNS        0.0   hold WNS      6.1 TNS        0.0
   worst: u_pair4.mk_time[11] -> 11 buffers -> scan_lockup_4_28/D, latch opening on the falling edge

The trunk plan was written again from this build's tree stage (``make trunk-plan``): partition
``core_clk`` pins 284 to 296 ps at SS, and the gates of pairs 0 and 4 fed from the west repeater at
145 and 138 ps. The routed trunk lands within 7.7 ps of it at SS and 5.8 ps at FF.

Build of record
---------------

Run 92 is the clean build of commit ebcb161 on a fresh clone with an empty ``build/``. ``make
signoff SIGNOFF_FLAGS="--record --release"``, started at 22:57:48 UTC, built both levels to GDS by
23:10 and then stopped every sign-off at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_FLAGS=--record`` then ran on that build from 23:11:00 UTC, with every stage's
stamp unchanged, so nothing was built again. Its final DEFs equal the working build's (MD5 68883c03
for the partition, 233c3cca for the top).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS, hold FF
     - power, IR drop
     - mutants, coverage
   * - ``dtrig_port``
     - SIGNOFF PASS, 27 passed
     - +144.4 ps, +10.8 ps
     - 8.38 mW, 0.30%
     - 28 of 30, 20 of 20; 99.82%, 99.28%
   * - ``dtrig_top``
     - SIGNOFF PASS, 29 passed
     - +96.5 ps, +5.0 ps
     - 128.1 mW, 0.96%
     - 27 of 30, 17 of 20; 99.50%, 98.13%
   * - ``dtrig_port_1250``
     - SIGNOFF PASS, 27 passed
     - +55.5 ps, +10.8 ps
     - 9.28 mW, 0.33%
     - as at 1,125 MHz
   * - ``dtrig_top_1250``
     - SIGNOFF PASS, 29 passed
     - +52.0 ps, +5.0 ps
     - 135.7 mW (links at 90%), 1.06%
     - as at 1,125 MHz

The top's worst sign-off setup path at 1,125 MHz is the scan hop above (+96.5 ps), and its worst hold
at FF a scan hop inside pair 3 (+5.0 ps), from ``queue_data[3][39]`` to the scan input of
``queue_data[0][34]``. The partition's worst setup path is in the position stage's products
(``operand_dy`` into ``base_part``, +144.4 ps). Flat across both levels (own check) the top reads
+90.7 ps and +6.1 ps at 1,125 MHz and +44.0 ps (``tbase`` into ``now``) and +6.1 ps at 1,250 MHz.

The make target then ran the own checks (flat timing and gate enables at both grades, clock tree,
trunk plan, gated and SLVT shares, the ring crossings' unit bench), their self-tests, the reports
with theirs, the spare report, the scan shift simulations and the four-state reset check; every one
passed, and every self-test failed on its bad input. The top's chains hold 7,545 flops (chain 0,
with the ``STATUS`` flag) and 7,544, the partition's 1,549, 1,548, 1,549 and 1,548; no shift cycle
was wrong. The make target ended at 01:51:58 UTC with exit status 0.

Release bars and landing checks
-------------------------------

The release bars ran after the record, on run 92's build, one configuration at a time and each with
an output folder of its own, so that the record runs' folders, which the tops' ``levels`` and power
read, stayed as they were: ``dtrig_top_1250`` (run 94, 01:39:35 to 02:32:49 UTC: SIGNOFF PASS, 30
checks passed, the run record 18 of 18), ``dtrig_port`` (run 95: SIGNOFF PASS, 28 checks passed, the
run record 16 of 16) and ``dtrig_port_1250`` (run 96: SIGNOFF PASS, 28 checks passed, the run record
16 of 16). The release run of ``dtrig_top`` (run 97) started at 02:57:25 UTC and had not ended when
the release was landed; the four record runs and the release runs, one whole sign-off at a time,
took longer than the session left, and it was stopped before it ended. Run 98 ran it again on the
same build, with nothing else in the build changed, from 03:45:55 to 04:48:09 UTC: SIGNOFF PASS, 30
checks passed, the run record 18 of 18; its figures equal run 92's (setup +96.5 ps, hold +5.0 ps,
128.1 mW).

.. code-block:: text

   run 98, signoff run signoff/dtrig_top.toml --release (excerpt of its summary)
   PASS  drc          3 of 3 items passed, 2411 s
   PASS  ir           2 of 2 items passed, 3205 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dtrig_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The landing checks (run 93: ``make test``'s script with an empty HOME on a fresh clone of ebcb161)
passed 15 of 15 steps in 2,399 s, pinned to three cores beside run 92; the top's mutants took 2,399
s there. Run 100 ran ``.ci/run`` the same way on a fresh clone of 9afd04b (the documents of this
release on ebcb161's build inputs), pinned to 11 of the 15 cores beside the hand-off run: 15 of 15
steps in 859 s, the top's mutants 859 s of it. Run 101 ran it once more on a fresh clone of bac0f94
(the documents of runs 98 to 100 added) with nothing else running on the machine: 15 of 15 steps in
755 s (12 min 36 s), the top's mutants 754 s of it, within the 20 minutes that the README's targets
allow.

Hand-off set
------------

Run 99 made the hand-off set of both levels from run 92's build with ``make handoff handoff-check
handoff-selftest handoff-model`` and 4 threads. It began at 01:53 UTC beside the release runs, was
stopped at 02:58 UTC while it wrote the standalone constraints, to leave the machine to run 97, and
was resumed at 03:47 UTC; the stages it had finished were not built again, since their inputs had
not changed. It ended at 05:41:26 UTC with exit status 0. The standalone constraints of both grades
(``dtrig_port``, ``dtrig_port_1250``, ``dtrig_top`` and ``dtrig_top_1250``, each in both modes at SS,
TT and FF) read clean on the hand-off views and gave each configuration's sign-off port slacks
within 0.0 ps in 24 of 24 runs. The self-test failed on its three bad inputs. The top's model agreed
with its flat layout within 0.9 ps once derated (the ring outputs at SS; 46.8 ps without the derate).

.. code-block:: text

   dtrig_port: 6 of 6 runs passed, largest difference 0.0 ps
   dtrig_port_1250: 6 of 6 runs passed, largest difference 0.0 ps
   dtrig_top: 6 of 6 runs passed, largest difference 0.0 ps
   dtrig_top_1250: 6 of 6 runs passed, largest difference 0.0 ps
   selftest handoff_sdc_missing: fault: wr_valid out setup: timed in only one of the two runs
   selftest handoff_sdc_wrong: fault: wr_valid out setup: standalone slack 211.1 ps is -20.0 ps from the sign-off's
   selftest handoff_sdc_unknown: fault: constraints: [WARNING STA-0366] port 'wr_valid_late' not found.

What failed or went unchecked
-----------------------------

- Run 87: the partition's mutants caught 25 of 30 with the link, rate and ring repairs merged; the
  bench additions above took it to 28 (run 91).
- After the window-end rule changed, the resets run's lane-arming frames (16 x 1 pixels in a
  16 x 8 window) no longer ended their window, and a core reset then dropped it with its pixels still
  in the scoreboard: the run failed with 385 "written twice" errors. It was first seen in the
  mutant check's run with no mutant on, because the bench had not been run on the tree with both
  merges. The lane-arming window is 16 x 1 now, and the run checks 49 windows.
- Run 88: the partition outline grew past its die-area goal and the top's grid script stopped
  (above). Fixed by the frozen outline.
- The placed-cell report failed on the two tie cells (above); fixed in the report.
- The first ``make signoff`` of run 92 asked for the record and the release bars at once, which the
  sign-off refuses; the release bars ran afterwards, each in a run of its own.

- The mend of the lane aligners' arming is not shown by a test at the pins on its own (see Link side).
