An arm at the end of a compare: release 3.4
===========================================

Release 3.4 mends the compare engine so that every decision that the figures keep after an ``ARM``
carries the bank overrun, lays the top out again at both grades and signs it off. The partition's
RTL, constraints and layout scripts did not change, and its layout was built again unchanged.

The fault
---------

Writing ``ARM`` bit N clears port N's figures, and a decision of port N written in the same cycle or
later is kept after the clear, so the count reads 1. Such a decision belongs to a compare that was
running, or pending, when the arm took effect, and the interface marks it with a bank overrun. Up to
release 3.3 the mark reached the compare only through the bank pair: the sweep's first write marks a
pending window end, and the pair adds its registered arm (``arm_q``, one cycle after the arm) to the
run's overrun while the run is valid; the read stream takes that mark with the last read. An arm
whose registered copy came in the cycle of the last read or later had no path to the engine, whose
clear cleared the figures and marked nothing. With the decision 6 cycles after the last read, an
``ARM`` taking effect in any of the 8 cycles from the second-to-last read to the decision's own
cycle gave ``RESULT`` = 0x00010003 (count 1, mismatch, triggered) instead of 0x00010023, and with
``TRIG_ERR_EN`` a window without a mismatch gave no trigger.

The mend (30b652d) is in ``compare_engine`` alone, which sees the port's clear and the window being
decided in every cycle from the pair's wake to the decision. A register ``window_armed`` keeps a
clear of the window's port seen in any earlier cycle of that span, the clear of the cycle of the
last reduce joins ``window_bank`` directly, and a clear in the decision's own cycle joins the flags
written to ``RESULT`` and the trigger there (``decision_error_trigger`` keeps the port's ``TRIG_EN``
and ``TRIG_ERR_EN`` from the reduce cycle). The pair's marks stay as they were. No stage is added:
the trigger still comes 7 cycles after the last read.

The test
--------

The top bench's compare run ends with an ARM sweep (62b5d96, moved into the compare run by fd3c08d
because the sign-off allows 12 bench runs and a thirteenth failed the top's design check, run 154).
The ring clock runs at 5.6 and every link clock at 2 core periods in that run, so an ``ARM``
launched at the same point of an aligned step takes effect in the same core cycle, and a window that
ends at the same column ends in the same cycle. The window ends at a fixed column and grows by one
word a step from its left edge, so its reads, decision and trigger move one cycle a step while the
``ARM`` stays; the first step whose count reads 1 puts the decision in the ``ARM``'s cycle. A
halving search over the launch finds it at the centre size, and the sweep runs from 8 words below to
13 above. Port 3 takes one-line video windows of 2 to 23 words, and again with ``TRIG_ERR_EN`` and a
tolerance that passes every pixel; port 7 takes command-mode windows of 235 to 256 words ending in
a 0x3C, as in the fault's case. Every step with an ``ARM`` must read count 0 or 1; with count 1,
bit 5 set, bit 0 equal to the trigger seen and bit 1 to ``MISMATCH``; with count 0, zero figures.
The sweep must hold the decision's step with 2 steps after it and 8 before, the trigger must move
one cycle a step at the usual latency while the ``ARM`` is at or after the last read, and with
``TRIG_ERR_EN`` the mark alone must trigger at the same cycle as the mismatch did.

Run 150 (the top bench built in Verilator as the sign-off builds it, ``+verilator+seed+1``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - release 3.3's compare engine
     - mended engine
   * - compare run, 1,125 MHz periods
     - BENCH FAIL, 39 errors: ``RESULT`` bit 5 clear with the ``ARM`` 0 to 7 cycles before the
       decision at port 3 (10 to 17 words) and port 7 (239 to 246 words), and no trigger from the
       overrun with ``TRIG_ERR_EN`` at port 3
     - BENCH PASS; port 3's decision step at 10 words (``ARM`` from 8 cycles after to 13 before the
       decision), port 7's at 239 words (4 after to 17 before)
   * - compare run, 1,250 MHz periods
     - -
     - BENCH PASS; decision steps at 10 and 238 words
   * - the other eleven top runs, 1,125 MHz periods
     - -
     - BENCH PASS

In the passing sweep the steps with the ``ARM`` 8 or more cycles before the decision show the
fault's first row: the sweep starts before the last read, which waits behind it and carries the
pair's mark, so the trigger comes 256 cycles later (port 3: cycle 707 at 18 words, 450 at 17).

The interface (Registers of the top; Bank pair and compare), the specification (Compare engine and
trigger; Model checking) and the reference models' notes say what the engine does now (d3eefe3,
edcdd7f).

Layout
------

Run 151 (``make gds-port routed-views-port gds-top`` on a fresh clone of 62b5d96, ``build/`` a link
to an empty folder, 8 threads) built the partition from synthesis to its views in 54 s and the top
in 249 s; the partition's sign-off figures (run 153) are release 3.3's to the last recorded digit.
The top's synthesis has 44,257 cells (release 3.3: 44,073). ``make trunk-plan`` (run 152) wrote the
plan file (abfce44): only pair 4's gate is fed early now (133 ps at SS, from the west repeater),
where release 3.3's build fed pairs 0, 1 and 4.

The top's record run on that layout (run 155, SIGNOFF PASS, +129.1 ps and +5.6 ps) was not kept,
because the own flat check (run 157) missed hold by 1.3 ps at FF in functional mode, ``tbase[5]``
into ``now[5]``, whose flop sits on the ungated branch at 296 ps; the next four ``now`` bits read
+0.4 to +3.3 ps, every other endpoint at least +12.7 ps:

::

    level  mode   corner    setup WNS    setup TNS     hold WNS     hold TNS
    top    func   FF            143.0          0.0         -1.3         -1.3
    fault: hold: worst slack -1.3 ps
    flat_timing.func.FF: FAIL

The ``tbase`` budget counts from the mean ``core_clk`` flop arrival, earlier over both levels than
over the top's own flops, so the top's own sign-off read +5.6 ps there. The repair's hold guard on
the 48 ``now`` clock pins (a hold uncertainty for the repair stages only; sign-off and the checks
read the constraints alone) went from 30 to 40 ps (bde40a4; run 158: flat +1.7 ps at ``now[3]``)
and then to 55 ps (bd227cc; run 159 on a copy: flat +8.8 ps, worst now at the trigger output
register's scan hops, and +27.5 ps setup at 800 ps). Run 160 redid the top's stages at bd227cc
(266 s) and ``make trunk-plan`` wrote the plan again (d72f8ce), every point within 1 ps of run
152's. The flow read +45.7 ps setup at SS and +8.8 ps hold at FF at 800 ps after the routed repair,
with 0 router violations.

The pin placer sets the top's pins by their connections, so they moved with the new netlist. A
floorplan of release 3.3's commit faa59bd, built again for the comparison, puts 133 of the 477
signal pins elsewhere: the 48 ``tbase`` and 52 ``trig_*`` pins (y 140.0 to 181.2 um then, 69.4 to
119.5 um now), 30 west pins (now y 86.3 to 129.4 um; ``core_clk`` stays at 126.3 um), and
``lnk_clk0`` and ``lnk_clk4``, 0.07 um further west. The partition's pins did not move.

Sign-off
--------

Each run had its own output folder; the partition's two and the top's two release runs ran one at
a time.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS, hold FF
     - power, IR drop
     - mutants, coverage
   * - ``dtrig_port`` (run 153, 14:45 to 14:53 UTC, 12 threads, ``--record``)
     - SIGNOFF PASS, 27 passed
     - +123.6 ps, +9.8 ps
     - 8.49 mW, 0.18%
     - 27 of 30, 20 of 20; 99.83%, 99.29%
   * - ``dtrig_port_1250`` (run 156, 15:55 to 16:06 UTC, 10 threads, ``--record``)
     - SIGNOFF PASS, 27 passed
     - +34.7 ps, +9.8 ps
     - 9.39 mW, 0.20%
     - as at 1,125 MHz
   * - ``dtrig_top``, figures (run 161, 17:02 to 17:37 UTC, ``--only`` with ``--record``)
     - SIGNOFF PARTIAL, 9 passed
     - +123.7 ps, +8.7 ps
     - 128.6 mW
     - -
   * - ``dtrig_top_1250``, figures (run 162, 17:15 to 17:52 UTC, beside run 161)
     - SIGNOFF PARTIAL, 9 passed
     - +63.9 ps, +8.7 ps
     - 136.3 mW (links at 90%)
     - -
   * - ``dtrig_top`` with the release bars (run 164, 17:47 to 18:39 UTC, 9 threads)
     - SIGNOFF PASS, 30 passed, record 18 of 18; mutants 30 of 30, 20 of 20 (27 by time-out)
     - +123.7 ps, +8.7 ps
     - 128.6 mW, leakage 3.57 mW; IR 0.97%
     - 30 of 30, 20 of 20 (27 of them by a run past its time budget); 99.19%, 97.74%
   * - ``dtrig_top_1250`` with the release bars (run 165, 18:39 to 19:31 UTC, 12 threads)
     - SIGNOFF PASS, 30 passed, record 18 of 18; mutants 30 of 30, 20 of 20 (29 by time-out)
     - +63.9 ps, +8.7 ps
     - 136.3 mW (links at 90%), leakage 3.57 mW; IR 1.07%
     - 30 of 30, 20 of 20 (29 of them by a run past its time budget, 28 in the compare run); 99.19%, 97.74%

The top's two record runs took the groups whose figures ``runs/signoff.csv`` keeps (bench, size,
placement, routing, power, slack, sdc, constrained, exceptions), because the sign-off compares a
release run with a record written in a run of its own; a first try with ``--release --record``
stopped at once with "CI and releases compare figures with the record; write it in a run of your
own". The partition's release bars were not run again (its inputs are release 3.3's; runs 144 and
145 passed them), and neither were the top's plain record runs as whole runs.

The top's worst setup path in run 164 is a scan hop from a partition gate's enable register into a
lockup latch (``u_clock_ctrl.gen_port[0].u_port_gate.enable`` into ``scan_lockup_0_2``, +123.7 ps),
and its worst hold path a scan hop inside the trigger output register (``u_trig_out.trig_time[41]``
into ``trig_time[12]``, +8.7 ps).

Of the top's 50 drawn mutants in run 164, 23 were caught by a failing run and 27 count as caught
because a run passed its time budget ("hung" in ``mutants/mutants.csv``): 26 in the compare run,
whose logs stop inside the ARM sweep (mutant 21's after 18 of its steps), and one in the workload
run. Among them are all that release 3.3's runs left alive (21, 25, 92, 93, 95, 98, 100 and 105:
a pair gate's linger count, the clock mux's test select, port 3's combiner hit, the compare gate's
wake, the engine's ``idle``, port 3's unpack ``advance``, port 7's flush count and port 0's
``lnk_active``). The ARM sweep made the compare run the longest, about 11 s of the bench's runs on
the RTL and 34 s under the mutant runs' harness, so the mutant figure no longer says how many of
them the checks catch; this is listed open and not counted as a gain.

The partition's three survivors are release 3.3's: mutants 7 (the write queue's room constant
``used_after == 2'd2``), 18 and 25.

Own checks and simulations
--------------------------

Run 166 (``make -k THREADS=3 checks checks-selftest reports reports-selftest report-spares
scan-shift-port scan-shift-selftest reset-x``, 17:55 to 18:05 UTC, exit status 0) passed every
check and every self-test failed on its bad input. Flat across both levels: +116.4 ps setup at SS
and +8.8 ps hold at FF at 1,125 MHz, +27.5 ps and +8.8 ps at 1,250 MHz; shift mode +4,224.5 ps and
+8.8 ps. ``core_clk`` reaches the flops of both levels at 450.6 to 492.4 ps (skew 41.8 ps), the SRAM
clock pins at 463.6 to 483.7 ps; ``lnk_clkN`` at most 230.5 ps, skew 6.9 ps. The trunk lands within
4.0 ps of the plan at SS and 2.9 ps at FF, the partition pins within 7.9 ps and 6.5 ps of each
other. 33,365 of 33,911 ``core_clk`` flops (98.39%) are gated; the gate enables keep at least
+323.0 ps (1,125 MHz) and +234.1 ps (1,250 MHz) of setup and +138.9 ps of hold. SLVT: 2.98% of the
partition's cells and 19.67% of the top's. Spares: 57 groups at the top and 11 in the partition,
which fills 66.76% of its core with them and 66.46% without; the farthest nearest spare of a kind
from a top register group is 61.7 um. The ring crossings' unit bench, the flush cases at every
``WC_ENTRIES`` from 2 to 8 (341 of 341 each), the partition's scan shift simulation (chains of
1,557, 1,556, 1,556 and 1,556 flops, two clock orders) and the four-state reset check passed.

Run 163 (``make scan-shift-top``, 17:01 to 17:30 UTC, 2 threads): SCAN SHIFT PASS, eight chains of
7,576, 7,576, 7,575, 7,575, 7,575, 7,575, 7,576 and 7,575 flops, 0 wrong cycles.

Run 167 (``make -k handoff handoff-selftest handoff-model`` on the build of record, 4 threads,
18:04 to 19:21 UTC, exit status 0) made the hand-off set of both levels; its check's self-test
failed on each of its three bad inputs, and the top's Liberty model matched the flat layout within
0.9 ps once derated by 5% (46.2 ps without the derate, on the ring outputs at SS). Run 169 (``make
handoff-check`` on the same set, 19:41 to 20:05 UTC) was stopped for want of time after 15 of its 24
runs: the partition's 12 at both grades and the top's functional mode at 1,125 MHz at SS, TT and FF
gave the sign-off's port slacks within 0.0 ps; the top's shift mode and its 1,250 MHz runs were not
run.

Landing checks
--------------

Run 168 (``.ci/run`` with an empty ``HOME`` on a fresh clone of d72f8ce, pinned to three cores with
``taskset`` beside runs 164 and 165, 18:09 to 18:34 UTC): 13 of 15 steps passed in 1,495 s. The two
lock checks of the 1,250 MHz configurations failed because that clone, outside the project's own
folder, had no copy of the locked limits beside it ("a run that judges nothing fails"); both passed
from a fresh clone of d72f8ce that has it. The top's mutant step there passed as well (1,207 s).
