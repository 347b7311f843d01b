The next window during a flush: release 3.3
===========================================

Release 3.3 mends the last case in which release 3.2 lost pixels at the full link rate, lays both
levels out again and signs them off at both grades. The fail-before runs used release 3.2's RTL
(commit 98378d1) with the new benches.

The fault
---------

Release 3.2's combiner let the items that need no entry (the CRC, the next header and command byte)
pass during a flush, but took no pixel or window end while ``flushing`` was set and the window-end
word had not left. A pixel of the next window therefore waited for every entry of the ended window,
for the credits that these needed at the pair's partial-word rate, and for the window-end word. A
long 0x2C through a four-column rectangle at columns 1 to 4 of an 8 x 1 window wraps after every
fourth pixel, so a window ends every 6 cycles of link time with two partial words. The combiner
sent word 0 and word 1 in the two cycles after the window end while the next window's first pixel
waited, sent the window-end word and took the pixel in the third, so each window took 8 core cycles
against 6 on the link. The link and core rates are equal, so the difference stayed in the FIFO, and
it overflowed after 85 of 341 window ends. At the top, 0x3C updates of a 4 x 6 window leave six
partial words each; their first pixel waited through the flush and through the cycles in which the
pair's queue was full, 26 core cycles a packet against 21.5, and 34 of 96 window ends left the port.

The flushed words need only the write channel, and the next window's pixels only entries of their
own. The mend took three commits:

- 92e6f82: the ended window's entries are the first ``ended`` entries of the table, and the flush
  sends them and then the window-end word while the pipeline goes on. A pixel taken meanwhile
  matches only the entries behind them and appends into the entry that the flush frees in the same
  cycle. A word that fills up meanwhile stays in its entry, and a window end taken during a flush is
  held in a second register while the pipeline waits for the first window-end word.
- d35e5e8: the first form sent such a word from any entry through a 120-bit multiplexer over all
  entries, which put the partition's cells with scan at 64.6% of the frozen outline's core, over
  the floorplan's 64% bound (run 129). The word now leaves once it is the oldest entry, on the same
  path as a flushed or evicted word (synthesis 25,391 cells, 63.0%).
- 34e16eb: the pipeline enable still took the channel's room for the next cycle for every item, so
  the next window's pixels waited whenever the flush had filled the port's queue and the pair's
  four credits. The combiner now takes that room itself: a pixel that fills a word with no room
  keeps it in its entry, and a pixel waits only when it needs a new entry and every entry is in
  use. Items that need no entry never wait for the channel.

Every word of a window still leaves ahead of its window-end word, and ahead of every word of the
next window. Assertions in the combiner check that no pixel evicts without room or during a flush,
that no window end comes while a second one is held, and that the ended window's entries stay the
oldest.

Run 128 (the benches built in Verilator as the sign-off builds them, ``+verilator+seed+1``, 1,125
MHz periods, on release 3.2's RTL, on d35e5e8's and on 34e16eb's; the flush-entries check in the
simulator):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - test
     - release 3.2
     - d35e5e8
     - 34e16eb
   * - port r3 run: one 0x2C of 1,364 pixels at columns 1 to 4, and at 2 to 5, of an 8 x 1 window,
       credits at the pair's rate and at once
     - 85 of 341 window ends and one FIFO overflow in each of the four cases
     - 341 of 341
     - 341 of 341
   * - port r3 run: one 0x2C of 900 pixels at columns 0 to 4 of an 8 x 6 window (30 windows of six
       full and six partial words)
     - 12 window ends missing and one FIFO overflow
     - "the port took 121 cycles after the burst to finish" (40 allowed)
     - BENCH PASS
   * - top windows run: the 1,364-pixel 0x2C at columns 2 to 5 on port 0
     - 85 of 341 window ends out of the port, one overflow
     - -
     - 341 of 341, 115 compared
   * - top windows run: 0x3C updates of 4 x 6, 4 x 8 and 4 x 4 windows
     - 34 of 96 and 20 of 75 with an overflow each; 133 of 133
     - 89 of 96 and 41 of 75 with an overflow each; 133 of 133
     - 96 of 96, 75 of 75, 133 of 133
   * - ``make check-flush-entries`` (port bench's flush cases at ``WC_ENTRIES`` 2 to 8)
     - fails at every size, 85 of 341
     - -
     - passes at every size, 341 of 341
   * - every other run of both benches
     - -
     - -
     - BENCH PASS (11 port runs, 12 top runs)

Columns 0 to 3 (one full word per window) give 341 of 341 on every RTL. Before the tests were
written, copies of the port bench with ``WC_ENTRIES`` set to 2, 3 and 5 passed all eleven runs and
the long 0x2C case on the mended RTL, and printing from a copy of the combiner showed the r3 run
reaching a second window end during a flush (8 times), a word filled during a flush (38) and with
no room (6), and a full oldest entry sent on its own (45).

At the top the windows of the long 0x2C end every 6 cycles while the compare engine decides one
window per 10, so the pair marks most with a bank overrun, as the specification describes (Compare
engine); the top tests check that every window end leaves the port, no overflow and no trigger.

The specification (Port partition, Window end, Wake and idle) and the interface (Window end, Write
channel, Clock gating) say what the combiner holds now. The reference models hold no cycle timing
of the packet engine and state no hold, so they did not change.

Layout
------

Run 129 (``make gds-port routed-views-port gds-top`` on a fresh clone of 92e6f82, empty ``build/``)
stopped at the partition's floorplan: "cells with scan fill more than 64.0% of the frozen outline's
core" (4,191.0 um2, 64.6%). Synthesis had 25,994 cells against release 3.2's 24,999, 394 more in the
combiner and 689 more in the write queue behind its deeper send path. Run 130 (the same on d35e5e8)
built both levels to GDS in six minutes at 63.0%; its RTL then failed the six-line windows case
(above), and it was not kept.

Run 131 (the same on a fresh clone of 34e16eb, empty ``build/``, 16:11:56 to 16:17:42 UTC) built
both levels: synthesis 25,313 cells, floorplan 63.0% (4,087.6 um2, 6,225 flops). The partition
routed at +29.8 ps setup and +9.9 ps hold in the flow's reports at 800 ps, its worst setup path
inside the position stage. The top's tree stage fed the gates of pairs 0, 1 and 4 early (timed
143.2, 204.2 and 137.3 ps) and levelled every other branch with delay buffers alone, so no branch
stayed late; after the routed repair (one round kept) it read +21.1 ps and +9.9 ps at 800 ps, with 0
router and antenna violations. ``make trunk-plan`` (run 132) wrote the plan file from that build's
tree stage (99cd5d7).

Run 133, the own checks on that build (``make -k THREADS=3 checks checks-selftest reports
reports-selftest report-spares scan-shift-port scan-shift-selftest reset-x``), passed all but one:
flat timing at 800 ps missed setup by 0.8 ps at SS at ``trig_time[7]``, with 43 of the 52 trigger
outputs under +20 ps, while the flow had read +21.1 ps there.

::

    level  mode   corner    setup WNS    setup TNS     hold WNS     hold TNS
    top    func   SS             -0.8         -0.8         25.1          0.0
    fault: setup: worst slack -0.8 ps
    flat_timing.func.SS: FAIL

The outputs are timed from the mean ``core_clk`` flop arrival. With the partitions as their views,
that is the mean of the top's own flops (``u_pair2.mk_time[19]``, 427.2 ps at SS); flat it includes
the partitions' flops (a ``u_port7`` combiner entry, 405.2 ps). Their paths carry up to three hold
buffers, and flat hold on them is at least +64.4 ps at FF. Run 135 tried the routed repair with a
setup margin of 45 ps on a copy of the build: the flow ended at +40.7 ps and +8.3 ps, and flat
timing at 800 ps read +25.3 ps and +8.3 ps, with 0 router and antenna violations. Commit 6335977
takes that margin; in the build of record it redid the top's stages (run 137, 16:49:04 to 16:54:27
UTC) and gave the same final DEF as run 135, and ``make trunk-plan`` wrote the same plan file.

Run 140 built 6335977 again on a fresh clone with an empty ``build/`` (16:59:16 to 17:18:24 UTC, at
low priority beside the sign-off): the final DEFs, netlists and SPEF of both levels and the
partition's LEF and Liberty views are byte for byte those of the build of record, and the top's GDS
differs only in the dates of its headers.

Sign-off
--------

The partition's first record run (run 134, on 99cd5d7) left four mutants of the full draw alive, one
of them in the combiner: its eviction with ``!hit`` stuck at 0, which evicts on a hit and loses the
pixel when the hit is on the oldest entry of a full table. No bench reached that case, so the run
was stopped and the command run got a test for it (417baab: a second 0x2C restarts a column while
the combiner holds a partial word for each of eight rows). A copy of the RTL with that mutant fails
the command run ("window 5: index 2 is 0b0495f5, expected 36ba0ace").

The record runs then ran on the build of record one whole run at a time, each with its own output
folder and 12 threads: ``dtrig_port`` on 417baab (run 136, 16:31:29 to 16:49:03 UTC; its partition
files are those of run 131, which 6335977 left alone), then on 6335977 ``dtrig_top`` (run 138,
16:54:36 to 17:53:41), ``dtrig_port_1250`` (run 141) and ``dtrig_top_1250`` (run 142), all with
``--record``. The own checks (run 139, 16:54:36 to 17:10:05 UTC, exit status 0) ran beside run 138
on three threads.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS, hold FF
     - power, IR drop
     - mutants, coverage
   * - ``dtrig_port`` (run 136)
     - SIGNOFF PASS, 27 passed
     - +123.6 ps, +9.8 ps
     - 8.49 mW, 0.18%
     - 27 of 30, 20 of 20; 99.83%, 99.29%
   * - ``dtrig_top`` (run 138)
     - SIGNOFF PASS, 29 passed
     - +92.7 ps, +8.3 ps
     - 128.7 mW, 0.97%
     - 28 of 30, 17 of 20; 99.18%, 97.73%
   * - ``dtrig_port_1250`` (run 141, 17:53:41 to 18:07:58 UTC)
     - SIGNOFF PASS, 27 passed
     - +34.7 ps, +9.8 ps
     - 9.39 mW, 0.20%
     - as at 1,125 MHz
   * - ``dtrig_top_1250`` (run 142, to 19:06:44 UTC)
     - SIGNOFF PASS, 29 passed
     - +48.2 ps, +8.3 ps
     - 136.4 mW (links at 90%), 1.07%
     - 30 of 30, 20 of 20; 99.18%, 97.73%

The partition's worst setup path at 1,125 MHz runs inside the position stage
(``u_position.operand_dy[1]`` into ``u_position.base_part[0][10]``, +123.6 ps), and its worst hold
at FF is a scan hop between two combiner entries (+9.8 ps). The top's worst setup path is a scan hop
in pair 4 into a lockup latch, which opens on the falling edge in functional mode
(``u_pair4.mk_time[11]`` into ``scan_lockup_4_28``, +92.7 ps), and its worst hold a scan hop inside
the trigger output register (``u_trig_out.trig_time[11]`` into ``trig_time[1]``, +8.3 ps). The
partition's three surviving mutants are the two of release 3.1 and a constant of the write queue's
room for the next cycle (``used_after == 2'd2`` read as ``2'd0``), which the combiner now reads only
for a pixel that must evict and for the entry a flush frees; it takes such a pixel a cycle later,
and no bench measures that cycle. In the top's 1,125 MHz run two mutants of the full draw survived
(a pair gate's linger count, the clock mux's test select) and three of the control draw (the compare
engine's ``idle``, port 3's unpack data register with ``advance`` stuck at 1, port 0's
``lnk_active`` behind the deskew's last word); the 1,250 MHz run, on the same RTL and benches,
caught all 50.

Flat across both levels (own check, run 139) the top reads +85.2 ps and +8.3 ps at 1,125 MHz and
+25.3 ps and +8.3 ps at 1,250 MHz, its tightest setup endpoints the trigger outputs. Every self-test
failed on its bad input. The trunk landed within 7.4 ps of the plan at SS and 8.0 ps at FF
(partition pins 293.6 to 314.4 ps, spread 20.8 ps), the core flops of both levels at 452.5 to 501.6
ps (skew 49.1 ps), the gate enables at +295.9 ps setup or more at 1,125 MHz (+207.0 ps at 1,250 MHz)
and +144.5 ps hold, 33,361 of 33,911 core flops gated (98.38%), SLVT 2.98% in the partition and
17.14% at the top. ``make check-flush-entries`` gave 341 of 341 window ends at every ``WC_ENTRIES``
from 2 to 8. The partition's chains hold 1,557, 1,556, 1,556 and 1,556 flops, and the top's scan
shift simulation (run 143, 17:53:06 to 18:37:53 UTC, three threads) 7,576 flops in chain 0 and 7,575
in the others; no shift cycle was wrong.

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
   * - 144
     - ``dtrig_port``
     - 19:06:44 to 19:18:21
     - SIGNOFF PASS, 28 passed, record 16 of 16
   * - 145
     - ``dtrig_port_1250``
     - to 19:27:50
     - SIGNOFF PASS, 28 passed, record 16 of 16
   * - 146
     - ``dtrig_top``
     - to 20:15:31
     - SIGNOFF PASS, 30 passed, record 18 of 18 (setup +92.7 ps, hold +8.3 ps, 128.7 mW)
   * - 147
     - ``dtrig_top_1250``
     - to 21:04:31
     - SIGNOFF PASS, 30 passed, record 18 of 18 (setup +48.2 ps, hold +8.3 ps, 136.4 mW)

The partitions' release runs left the same three survivors as the record runs. The top's 1,250 MHz
release run left four of the full draw (the three below and port 3's combiner matching entry 0
only from entry 1 on, which by reading the RTL adds partial words without losing a pixel; no
copy of the RTL with it was run) and five of the
control draw, 26 of 30 and 15 of 20, at the bars. The top's 1,125 MHz
release run left three of the full draw (the linger count and the clock mux's test select, as in the
record run, and the compare gate's enable stuck at 1) and three of the control draw (the compare
gate's wake, port 3's unpack data register, and port 7's second window end taken as a new flush),
27 of 30 and 17 of 20: which of the top's mutants survive differs from run to run on the same RTL
and benches. A copy of the RTL with the combiner's mutant fails the port bench's r3 run
("window 18: index 19 is 068f5dcd, expected 3d750551"); the top bench has no second window end
during a flush.

Run 148 made the hand-off set of this build on three threads (``make HANDOFF_THREADS=3 handoff``,
18:37:53 to 19:59:51 UTC, exit status 0), then its checks (``make handoff-check handoff-selftest
handoff-model``, from 19:59:51, stopped at 21:07:01 and started again with ``make -j 4`` once the
release runs had ended, to 22:14:53 UTC, exit status 0). The top's timing model came within 0.9 ps
of the flat layout once derated (49.3 ps without, on the ring outputs at SS), and the self-test
failed on each of its three bad inputs. The standalone constraints gave each configuration's
sign-off port slacks within 0.0 ps in 24 of 24 runs (tolerance 1.0 ps).

Run 149, the landing checks on a fresh clone of 6335977 with an empty ``HOME``, pinned to three
cores beside runs 141 and 142, passed 15 of 15 in 2,949 s (17:57:31 to 18:46:40 UTC). They were
not timed on an idle machine.

What failed or went unchecked
-----------------------------

- Run 129 stopped at the partition's floorplan, run 130's RTL failed a bench case, run 133's flat
  timing missed setup by 0.8 ps at 800 ps, and run 134 was stopped to add a test (above).
- Two copies of the side script (own checks, scan shift, hand-off set) ran at once from 16:54 to
  17:53 UTC: the first, started at 16:19 beside run 134, went on to a scan shift simulation of the
  top that straddled run 137's rebuild and to a hand-off set, while the second ran run 139's own
  checks and its own scan shift and hand-off. Both scan shift results and both hand-off sets were
  discarded, their folders emptied, and the top's scan shift (run 143) and the hand-off set (run
  148) were made again alone. Run 139's partition scan shift simulation ran beside the first copy's
  top simulation in the same parent folder (each in a folder of its own, both from the same cell
  models); its verdict stands in the own checks' log, and its folder was emptied with the others.
- The partition's write-queue mutant survives (above); the top's survivors have no test yet, and
  their outcome differs between runs on the same RTL and benches.
- The reference models hold no cycle timing of the packet engine, so no model run checks the rate;
  the benches' full-rate runs and the flush-entries check do.
