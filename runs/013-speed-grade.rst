The 1,250 MHz grade: release 3.0
================================

Release 3.0 builds the block once, with ``core_clk`` at 800 ps and ``lnk_clk`` at 1600 ps, on release
2.0's outlines, pin sides and macro rows, and signs the one layout off at both grades: at 1,125 MHz
(``dtrig_port``, ``dtrig_top``) and at 1,250 MHz (``dtrig_port_1250``, ``dtrig_top_1250``). The RTL
takes ``STATUS`` bit 1 from release 2.0's patch as it was (commit f995d76), and the benches and models
are the locked ones with that bit. Runs 70 to 79 were made in one working build; run 80 is the clean
build of record, and its final DEFs of both levels are byte for byte those of the working build
(MD5 ac7133cd for the partition, ee27d521 for the top).

Constraints at the grade
------------------------

The functional SDC of each level reads the periods from ``CORE_PERIOD_PS`` and ``LINK_PERIOD_PS``.
Each configuration gives them as its ``func`` mode's variables, and make builds with 800.0 and 1600.0
ps and puts them into every stage's stamp. The partition's port budgets are derived again in the
specification (Port timing): the top keeps its 450 ps of wire and register on the write channel,
events and idle at either grade, so the partition has what the period leaves, 414 ps at 888.9 ps and
325 ps at 800 ps.

Where the 89 ps went
--------------------

Release 2.0's layout timed at 800 ps read -44.8 ps in the partition (each partition's framer, from
``fix_wc`` to ``fix_left``, with the position stage behind it), -48.7 ps flat and about -14 ps at the
top in the flow. That layout had been repaired against 888.9 ps: setup repair stops once a path has
its margin, so every path that had more than that at 888.9 ps kept the cells it had. Built against
800 ps, the same RTL placed and repaired to the margin of the new period. The placed-timing report at
800 ps (``reports/paths_by_unit.rpt`` of the placement repair, run 70 and run 71) lists no class
below its margin, so no RTL change was made for timing:

.. code-block:: text

   partition, placed at 800 ps (run 70)          top, placed at 800 ps (run 71)
   u_decode -> u_unpack       35.6  17  14        u_pair5 -> u_ring_master    40.1  14  21
   u_framer -> u_decode       38.0   1  13        u_pair7 -> u_pair7          45.8  32  22
   u_position -> u_position   39.4   4  18        u_pair5 -> u_pair5          54.8  23  22
   u_combiner -> u_combiner   40.5 125  14        u_trig_out -> (port)        56.4   1   6
   u_combiner -> u_write_out  43.5  52  15        u_compare -> u_compare      67.3  17  22
   u_framer -> u_framer       50.9   1  18        u_read_chain -> u_compare   67.3  25  24
   (worst slack in ps, endpoints among the worst 200 or 400, deepest path in cells)

At 888.9 ps the partition's placed report had ``u_position -> u_position`` at +37.1 ps with 30 cells
and the framer's classes at +76.3 ps and +79.9 ps with 24 and 14 cells. Repaired against 800 ps
the deepest framer path is 18 cells and the position stage 18.

The only RTL change after the fold is the read dating of review item G4 (commit 0e81f0d): the top
states the read path's depth, ``READ_DEPTH`` = 2, and the compare engine dates a read as the timebase
less that depth. An assertion per bank pair (``last_read_pair0`` to ``last_read_pair7``) checks every
window's last read against the edge at which the pair's SRAMs took the last address and the value
that the timebase register loaded on that edge. The synthesized netlist is unchanged (same MD5). On
scratch copies, one register stage added after the mux register with ``READ_DEPTH`` left at 2, and
``READ_DEPTH`` = 3 on the unchanged hardware, both failed 11 of the top bench's 12 runs on the
assertion (only the ring run, which compares nothing, passed):

.. code-block:: text

   %Error: dtrig_top.sv:1024: Assertion failed in dtrig_top_tb.dut.last_read_pair4: 'assert' failed.

The same added stage on the RTL before the assertion passed the bench, 24 of 24 items, with a
trigger latency of 7. No stage was added in the compare pipeline, so its table, the 7 of 10 cycles
from the last read to ``trig_valid``, the closest decision spacing of 10 cycles and the smallest
holdoff that holds anything off (8) stand for the built design.

Top: the scan-out links and the timebase's hold
------------------------------------------------

The first top built at 800 ps (run 71) met setup in sign-off at +44.0 ps, its worst paths being
the partitions' scan outputs into the top's lockup latches, in ``func``:

.. code-block:: text

   u_port7/core_clk (dtrig_port)              0.3063
   u_port7/scan_out[2] (dtrig_port)     0.4033  0.7096
   hold182282/Y (BUFx4_ASAP7_75t_R)     0.0595  0.7692
   hold182329/Y (BUFx2_ASAP7_75t_R)     0.0308  0.7999
   scan_lockup_7_48/D (DLLx1_ASAP7_75t_L)       0.8000 arrival
   scan_lockup_7_48/CLK, falling edge           0.8440 required      0.0440 slack

The latch opens on the falling edge, so each such link is a half-cycle path of about 400 ps through
the partition's tree and output. Its latch feeds the next partition chain's ``scan_in`` (or the
chain's ``scan_out`` port), which no register takes while ``scan_en`` is 0, and the constraints
already bound that other half of the link to 2 ns for that reason. The cause is that the first half
was left at the latch's own check; it now gets the same 2 ns bound (``set_max_delay 2000 -through
u_port*/scan_out*``). The final netlist's equivalence to the RTL with ``scan_en`` held at 0 (sign-off
``equiv``, run 80) shows that no register or output depends on these latches.

Flat timing across both levels (own check) then failed hold at FF by 3.4 ps, on ``tbase`` into
``now``. The ``tbase`` budget counts from the mean clock arrival, which flat timing through the
partitions' own trees puts about 15 ps earlier than the top's view of the partitions, and the paths
lost about 5 ps from the tree to the routed layout. A hold margin of 20 ps for every path (run 72)
gave +0.3 ps flat but 4,018 hold buffers against 1,419 in release 2.0. Repair now gives the 48
timebase registers alone 30 ps of hold uncertainty, the clock's own being 10 ps (run 74): flat hold
+2.9 ps with 1,968 hold buffers. Sign-off and the checks read the constraints alone.

Vt and the repair margin
------------------------

The flow chooses Vt in repair, as before, within the 32% a level that the own check holds. The
repair margin after the tree was set again from the paths at 800 ps. With the timebase guard in
place, 60 ps (run 75) ended the flow at +63.2 ps and 80 ps (run 74) at +77.1 ps, for 72,143 against
72,173 placed cells and 17.32% against 17.40% SLVT at the top, so 80 ps stays. Without the guard the
two margins had differed by about 1,700 cells, all hold buffers and repair that hold took from setup.

Grid
----

At the grade the worst point of each rail lies inside a partition, whose current grows by the clock
ratio. With each partition counted at its own 1,250 MHz power (9.25 mW), the top of run 71 dropped
1.50% (9.44 mV, VSS at port 1). The current climbs from the partition's M6 pins up M7 straps to the
nearest M8 strap, and with the M8 pairs 25 um apart those M7 runs gave most of it. A second M8 pair
midway over each partition row (three over the north row, two over the south) took the drop to
1.05% (6.64 mV, VDD at port 4) (run 78). Doubling the M7 straps instead reached only 1.24% and would
have taken twice the M7 tracks over the partitions, which the top's north-south routing uses. M7's
global-route overflow went from 16 to 12; the total rose from 2,337 to 2,611, all of it in the middle
band, where the grid did not change. Routing ended with 0 violations.

What failed
-----------

- Run 71: flat hold -3.4 ps at FF (``tbase`` into ``now``), fixed as above.
- Run 76, the partition's whole sign-off at 1,250 MHz on the working build: ``exceptions`` failed on
  the link-to-ring hop (``set_max_delay`` and ``set_false_path -hold`` from ``lnk_clk`` to
  ``ring_clk``), which matched no path. Built at 800 ps the chains came out with the ring flops in a
  chain of their own. No functional path joins the two clocks, so the exception left and the scan
  stitch now stops if a chain would hold flops of both (run 77: ``exceptions`` 3 of 3).
- A partition's power is counted at the top only from a whole passing run of the partition: after
  ``--only power`` at the partition, the top's run gave each partition 0 mW (61.2 mW, 0.63%). The grid
  runs therefore took the partition's 9.2466 mW as a stated macro power in a scratch configuration;
  run 80's tops read their partition runs.

Build of record and release
---------------------------

Run 80 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit e49ece5 with an empty
``build/``, started 11:18:06 UTC and ended 13:00:12 UTC (the make target's exit status 2). It built
both levels from the RTL to GDS, with final DEFs equal to the working build's, and signed off in the
order of review item G1:

.. code-block:: text

   SIGNOFF PASS dtrig_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtrig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dtrig_port_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ERROR power        0 of 1 items passed, 1508 s       (dtrig_top_1250)
   ERROR ir           0 of 1 items passed, 1508 s

``dtrig_top_1250`` failed because the partition's release run at the grade (run 82) had been
started beside it in the same build, and a run empties its folder first: the top's power found no
partition run to read. This is the behaviour that review item G1 relies on, since the top read no
other grade's run in its place. The top's run was stopped; the own checks, reports, scan shift and
four-state reset check of run 80 then ran and passed:

.. code-block:: text

   flat_timing.func.SS/FF, shift.SS/FF: PASS (800 ps and 888.9 ps)
   clock_tree, trunk_plan.SS/FF, gate_enable.SS/FF (both grades), gated_share, slvt_share: PASS
   worst_paths, placed_cells, spare_report: PASS; each self-test failed on its bad input
   SCAN SHIFT PASS: 8 chains of the top, lengths 7578 7577 7577 7577 7577 7577 7577 7577
   SCAN SHIFT PASS: 4 chains of the partition, lengths 1557 1557 1557 1556, 2 clock orders
   RESET X PASS

Run 84 signed ``dtrig_top_1250`` off again on run 80's build, with ``--record``, once run 82 had
written its partition's passing run: SIGNOFF PASS, 29 passed, 13:28:50 to 14:30:53 UTC. The release bars then ran on that build, one
configuration after another except where said: ``dtrig_port`` (run 81: SIGNOFF PASS, 28 passed, the
run record 16 of 16), ``dtrig_port_1250`` (run 82: 28, 16 of 16), ``dtrig_top`` (run 83: 30, 18 of 18)
and ``dtrig_top_1250`` (run 85, started beside the end of run 84, with its own output folder so that
run 84's timing stayed for the hand-off check: started at 14:20:56 UTC beside the end of run 84, with its own output folder; by 14:59 UTC it had passed 24 checks, lock to ir, and was still in routing, drc and mutants when this release was landed, so the release bars of the 1,250 MHz top are still open). The hand-off set (run 86) was made from the
same build: the standalone constraints of both grades (dtrig_port, dtrig_port_1250, dtrig_top and dtrig_top_1250, each in both modes at SS, TT and FF) read clean on the hand-off views and gave each configuration's sign-off port slacks within 0.0 ps in 24 of 24 runs; the self-test failed on its three bad inputs; the top's model agreed with its flat layout within 0.5 ps once derated (at 1,250 MHz; the figures count from the clock edge, so the period cancels).

.. list-table:: Release 2.0 against release 3.0 (sign-off unless said; one layout for both grades)
   :header-rows: 1

   * - figure
     - 2.0, 1,125 MHz (run 64)
     - 3.0, 1,125 MHz (run 80)
     - 3.0, 1,250 MHz (runs 80, 84)
   * - partition setup SS, hold FF
     - +44.1, +10.0 ps
     - +157.6, +10.1 ps
     - +68.7, +10.1 ps
   * - top setup SS, hold FF
     - +89.0, +5.9 ps
     - +156.8, +7.0 ps
     - +67.9 ps, +7.0 ps
   * - flat setup SS, hold FF (own check)
     - +40.2, +6.3 ps
     - +152.5, +5.7 ps
     - +63.6, +5.7 ps
   * - top cells: registers, gates, setup repair and rebuilt, electrical, hold, spares
     - 10,800, 33,006, 2,984 and 982, 9,510, 1,419, 812
     - 10,801, 32,560, 2,086 and 1,682, 9,062, 2,979, 826
     - the same layout
   * - top cell area, utilization, routed wire
     - 9,033.5 um2, 68.9%, 1,156,927 um
     - 9,345.3 um2, 69.1%, 1,092,759 um
     - the same layout
   * - partition cells, utilization with spares
     - 27,148 placed, 65.60%
     - 27,355 placed, 65.75%
     - the same layout
   * - power (top with partitions; partition), leakage of the top
     - 127.2 mW; 8.33 mW; 3.42 mW
     - 128.2 mW; 8.35 mW; 4.17 mW
     - 135.8 mW; 9.25 mW; 4.17 mW
   * - static IR drop, partition and top
     - 0.18%, 1.35%
     - 0.20%, 0.95%
     - 0.22%, 1.05%
   * - gated share; SLVT partition and top (by count)
     - 98.38%; 2.77%, 16.88%
     - 98.37%; 3.06%, 23.43%
     - the same layout
   * - core_clk flops, skew; trunk against plan; partition pin spread
     - 449.9 to 484.6 ps, 34.8 ps; 3.1 ps; 10.7 ps
     - 458.2 to 506.4 ps, 48.1 ps; 5.7 ps; 12.3 ps
     - the same layout
   * - gate enables, least setup (SS) and hold (FF)
     - +324.6, +143.1 ps
     - +363.3, +134.6 ps
     - +274.4, +134.6 ps
   * - RTL changes, cycle counts
     - holdoff; 256 compare cycles, 7 to trigger
     - ``STATUS`` bit 1 folded, ``READ_DEPTH`` and its assertion; 256, 7
     - the same

What was not checked
--------------------

The benches, gate-level simulations and mutants use the designs' 1,125 MHz periods at both grades;
only the power workload runs at 800 ps, with the top's links at 90% of the grade's rate, and the ring's
clock ratio at the grade is not simulated. The sign-off's drc samples windows of the die (266 of 1,326 at
the top in run 80), so the via stacks that the new M8 pairs add in the west and east strips may lie
outside every sampled window. The hold guard on the timebase register lives in repair only.
