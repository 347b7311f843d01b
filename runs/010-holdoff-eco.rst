Holdoff ECO: release 1.2 on release 1.1's routed top
======================================================

Release 1.2 adds the trigger holdoff (``TRIG_HOLDOFF``, ``RESULT`` bit 6) to the top as a functional
ECO on release 1.1's routed top, the final database of run 41. The RTL, reference model and bench
changes are patches in ``eco/`` that make applies to copies under ``build/eco``. ``rtl/``,
``model/``, ``tb/`` and the flow scripts of release 1.1 are unchanged, so ``make`` still builds
release 1.1 first, and the ECO then starts from its routed top. Runs 45 to 52 were made in the build
of run 41 and in a scratch copy of it. Run 53 is the clean build of record.

The patch
---------

The RTL patch adds ``TRIG_HOLDOFF``, the holdoff count and the held-off flag to the ring master's
core side (node 8, on the ungated branch), and ``held_off[7:0]`` and one AND term ahead of the
trigger register to the compare engine. The patched RTL passed the unpatched bench of release 1.1
before the bench patch existed (``signoff run --only lock,design,bench``, 24 of 24 items).

The synthesis of a changed RTL is not stable enough to compare cones gate by gate. Synthesized
again with one module changed, the patched top mapped unchanged modules differently (the ring
receiver's counters came out as AO32 gates where release 1.1 has OA21), so a gate-level comparison
flagged over 500 registers as changed. ``scripts/eco_cones.py`` therefore compares the registers'
cones in the two RTLs read by Yosys into single-bit cells, which keeps unchanged logic the same, and
an RTL memory by its write ports. It found the changes that the patch makes and nothing else:

.. code-block:: text

   eco_cones: 77 changed registers, 73 added, 0 removed, 887 patch gates, 0 other cone changes
     added       8  u_compare.held_off
     changed     1  u_compare.reg_rdata                   (bit 6, RESULT read)
     changed     8  u_compare.result_flags                (bit 0 of each port)
     changed     1  u_compare.trig_fire
     changed     3  u_compare.trig_fire_port
     changed    32  u_compare.trigger_count
     changed    32  u_ring_master.u_core.ack_rdata         (node 8 read data)
     added       1  u_ring_master.u_core.holdoff_active
     added      32  u_ring_master.u_core.holdoff_count
     added      32  u_ring_master.u_core.trig_holdoff

The patch's synthesized cells are the 887 gates of these registers' cones in the patched netlist
and the 73 added flops, 960 in all. The plan's budget of 300 to 500 cells counted only the new
logic. Copying whole cones also copies the logic that they share with unchanged registers, which
stays in place for those (the node 8 read mux's decode, and the port decode of the result flags).

Steps
-----

Each step is a script in ``flow/dtrig_top/`` run by ``make eco-top`` and saves its database:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - figures (run 53)
   * - ``eco_edit.tcl``
     - fill removed; the patch's gates and the added flops (as their SDFH scan twins) created and
       wired; the changed registers' D pins moved to the new cones; every gate left driving nothing
       removed, back through the old cones; one isolation buffer on each net of release 1.1 that the
       patch reads
     - 1,367 cells added: 887 gates, 73 flops, 407 isolation buffers; 443 removed with 443 nets
   * - ``eco_stitch.tcl``
     - each added flop into the shortest chain after that chain's nearest flop of its own clock
       branch (no lockup latch), its clock pin on the nearest leaf of that branch below the branch's
       largest leaf load; starting places from the placed cells each new cell shares nets with, and
       isolation buffers at their drivers
     - 8 chains of 7,577 flops each (7,567 to 7,569 before, with the partitions' chains); the
       farthest insertion point 237.7 um from its flop's starting place, the farthest clock leaf
       49.7 um
   * - ``eco_place.tcl``
     - every start cell locked, the new cells legalized, the locks lifted; stops if a start cell
       moved
     - 1,367 cells legalized, 0 start cells moved; 346 new cells moved over 12 rows, at most 17.4
       um, in the crowded middle of the SRAM row
   * - ``eco_repair.tcl`` (functional mode, then shift)
     - every start cell and every net that the ECO left alone dont_touch and locked; global route;
       repair_design (and again with the test inputs lifted) and repair_timing with the flow's setup
       margin and no hold margin; in shift mode hold repair only
     - 55 cells in functional mode, 2 hold buffers in shift; 66,926 start cells and 58,783 nets
       dont_touch
   * - ``eco_route.tcl``
     - wires taken off every net whose pins changed since release 1.1 (found against the edit
       step's list of each routed net's pins), global route, detailed route
     - 531 nets of release 1.1 rerouted, 1,506 new nets routed, 0 router violations
   * - ``flow/common/finish.tcl``, GDS
     - fill, checks, extraction and the hand-off files, as for release 1.1
     - 0 antenna violations; the flow's own timing +89.6 ps setup at SS (release 1.1: +93.9 ps),
       +9.2 ps hold at FF

The ECO's sign-off (``signoff/dtrig_top_eco.toml``) includes the locked limits and the settings that
both tops share, and its ``[frozen]`` table (``signoff/dtrig_top_eco.frozen.toml``, written by
``make frozen-eco`` from the edit step's report) keeps ports, pins, pin order, outline, placement
and clock tree against run 41's final DEF, with the 443 removed cells and the 73 added flops
excepted.

Runs 45 to 52
-------------

Run 45 was the first ECO to GDS: the router routed it with no violation, but the top's worst setup
in the flow's own report fell from +93.9 ps to +71.7 ps on a path of release 1.1, from
``u_ring_master.u_core.compare_word[1]`` to ``u_compare.tolerance[202]``. The copied cone of the
``RESULT`` read had put 13 more loads on ``compare_word[1]`` (fanout 15 to 28, 12.9 to 23.0 fF, its
clock-to-output 108.0 to 137.6 ps). Isolation buffers on the nets of release 1.1 that the patch
reads
followed: on nets with three new loads or more (run 46, +77.5 ps), then with every repaired net of
release 1.1 dont_touch as well, which took the repair from 281 to 76 cells (run 47, +79.4 ps), then
on every such net (run 48, +92.0 ps).

The ECO's first sign-off, on run 48, failed three checks. ``frozen`` found 13 start cells moved by
one site: repair legalizes the buffers that it inserts as it goes, before the step's own locked
legalization. ``parasitics`` and ``power`` failed because the added flops had been created with
bare brackets in their names, where the layout holds the names that it read from Verilog with
escaped brackets, so the DEF and the netlist named 227 nets differently. ``electrical`` failed on
28 scan enable pins at 0.3726 ns against 0.32 ns, because the added flops had joined the scan enable
nets of their neighbours and the repair had not looked at the test inputs. Run 49 keeps the start
cells locked through repair, escapes the names, and repairs the test input trees with their case
values lifted, as the flow does. Its sign-off passed every check that had run (22 of them, frozen,
equiv, rtl, parasitics, electrical, slack, power, lvs and macros among them) when it was stopped in
its DRC to free the machine for the clean build.

``report-eco-paths`` then compared every endpoint's slack, flat through both levels, with release
1.1's. With the isolation buffers placed where the nets' removed loads had been (run 50), the worst
loss of a start endpoint grew to 99.9 ps. Placed at their drivers (run 51) it fell from 53.8 ps
(run 49) to 48.0 ps, and the SRAM write data's from 42.5 ps to below 25 ps. Hanging at most two
added flops on a clock leaf (run 52) gained nothing (52.5 ps) and was dropped. Run 51 is the ECO of
commit fd65f93.

Build of record and releases
----------------------------

Run 53 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit fd65f93 with an empty
``build/``, 19:29:45 to 21:18:37 UTC (6,532 s), exit status 0:

.. code-block:: text

   SIGNOFF PASS dtrig_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtrig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dtrig_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 320 s
   SCAN SHIFT PASS: 8 chains of the top, lengths 7577 7577 7577 7577 7577 7577 7577 7577
   eco_cones: 77 changed registers, 73 added, 0 removed, 887 patch gates, 0 other cone changes

Release 1.1's top came out byte for byte as in run 41 (final DEF MD5 b0c9ac40). The own checks
passed on both tops (flat timing in both modes at SS and FF, clock tree, trunk plan, gate enables,
gated share, SLVT share), each self-test failed on its bad input, the scan shift simulations passed
on the partition and both tops with 0 wrong cycles, and the four-state reset check passed on the
patched RTL. The frozen figures are 1,424 cells added, 443 removed, 0 resized, 0 moved and 2,788
nets rerouted; the goal on rerouted nets (3,000, about 5% of the top's loaded nets) was added after
run 53 and checked in run 55.

Run 54 is ``signoff run signoff/dtrig_port.toml --release`` on run 53's build (20:56 to 21:09 UTC):
SIGNOFF PASS, 28 checks passed, the run record 16 of 16. Run 55 is ``signoff run
signoff/dtrig_top_eco.toml --release`` on the same build (21:11 to 21:52 UTC): SIGNOFF PASS, 31
checks passed, goals 7 of 7 (the rerouted nets' among them), the run record 19 of 19.
Run 56 is ``make handoff handoff-check handoff-selftest handoff-model`` on the same build, with the
ECO'd top (21:52 to 22:16 UTC, exit status 0): the standalone constraints of 12 of 12 level, mode and
corner runs give the sign-off's port slacks within 0.0 ps; the self-test fails on the missing, the
wrong and the unknown port; the ECO'd top's model is within 0.8 ps of its flat layout once derated
(at SS ``trig_valid`` 29.5 ps before derating and 0.6 ps after, ``ring_out_frame`` 35.4 and 0.5 ps).
The ECO's final DEF is unchanged by it (MD5 7a1ced86).

The landing checks passed 16 of 16 steps in 1,640 s on a fresh clone of commit 841dd34 beside run 53
(run 57), and in 1,186 s on a fresh clone of commit 9a88d2b beside run 56, which took 4 threads
(run 58). Each top's mutants take the longest step (944 s and 967 s in run 58).

Start paths
-----------

``make report-eco-paths`` times both tops flat through both levels and compares every endpoint's
worst slack (run 53). Scan inputs are left out, because the ECO restitched the chains, and so are
the ECO's own registers:

.. code-block:: text

   SS: 62838 start endpoints compared (scan inputs and the ECO's registers left out), worst before 47.8 ps, after 47.8 ps
   SS: 2116 lose more than 3.0 ps, the most 48.0 ps; those nearest their limit now:
     u_compare.tolerance[202]$_SDFFE_PP0P_/D                               110.3 ->     92.6  (-17.7)
     u_compare.windows_compared[47]$_SDFFE_PP0P_/D                         134.7 ->    118.6  (-16.1)
     u_pair0.u_reference.u_ram/wd_in[20]                                   134.1 ->    127.2  (-6.9)
   FF: 62812 start endpoints compared (scan inputs and the ECO's registers left out), worst before 11.5 ps, after 11.5 ps
   FF: 72 lose more than 3.0 ps, the most 24.1 ps; those nearest their limit now:
     scan_lockup_4_28/D                                                     26.8 ->     21.9  (-4.9)
     u_clock_ctrl.gen_port[5].u_pair_gate.linger[2]$_SDFFE_PP0P_/D          38.8 ->     29.4  (-9.4)

   class                          slack ps  path (SS)
   trigger into the count            231.4  u_trig_out.trig_valid -> u_ring_master.u_core.holdoff_active
   held-off flag to the engine       226.5  u_ring_master.u_core.holdoff_active -> u_compare.trigger_count[6]
   node 8 read data                  100.4  u_ring_master.request[40] -> u_ring_master.u_core.ack_rdata[23]
   class                          slack ps  path (FF, hold)
   trigger into the count            100.8  u_trig_out.trig_valid -> u_ring_master.u_core.holdoff_count[16]
   held-off flag to the engine        63.6  u_ring_master.u_core.holdoff_active -> u_compare.held_off[5]
   node 8 read data                   70.7  u_ring_master.u_core.trig_holdoff[20] -> u_ring_master.u_core.ack_rdata[20]

The losses are more than the few ps that an ECO should cost. The path into ``tolerance[202]`` from
``compare_word[1]`` launches 7.5 ps later, because the ring master's clock leaves now carry 65 more
flops, and ``compare_word[1]`` and ``compare_clear[0]`` each drive one isolation buffer more (+8.6
ps
on ``compare_clear[0]``); ``windows_compared`` loses the same way through ``compare_clear``. Run
49's
SRAM write data paths lost 42.5 ps to the wire that reached each isolation buffer at its starting
place; with the buffers at their drivers (run 51) the loss is under 25 ps. The worst endpoint of
each corner, the partition's, does not move, and at the top's own sign-off setup falls from +107.8
ps
to +103.4 ps.

Release 1.1 against release 1.2, top
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless said)
     - 1.1 (run 41, run 53 alike)
     - 1.2 (run 53)
   * - setup at SS, hold at FF, top
     - +107.8 ps, +9.5 ps
     - +103.4 ps, +9.0 ps
   * - flat worst through both levels (own check), setup SS, hold FF
     - +47.8 ps, +9.2 ps
     - +47.8 ps, +9.2 ps
   * - placed cells (sign-off count), cell area
     - 56,109, 8,771.6 um2
     - 57,090, 8,871.6 um2
   * - synthesized top, registers
     - 43,299, 10,727
     - 44,571, 10,800
   * - routed wire, vias
     - 1,062,112 um, 768,568
     - 1,078,340 um, 784,960
   * - power on the workload at SS, leakage
     - 127.1 mW, 3.29 mW
     - 127.2 mW, 3.30 mW
   * - gated share of core_clk flops (own check)
     - 98.60%
     - 98.41%
   * - SLVT share of the top (own check, by count)
     - 13.92%
     - 13.88%
   * - core_clk over both levels (own check): latest flop, skew
     - 482.9 ps, 29.4 ps
     - 487.1 ps, 32.9 ps
   * - trunk against its plan (own check)
     - within 4.7 ps
     - within 3.7 ps
   * - top bench: mutants, coverage of lines and branches
     - 26 of 30, 16 of 20; 98.38%, 96.63%
     - 26 of 30, 16 of 20; 98.40%, 96.67%

Bench, coverage and mutants
---------------------------

The patched bench folds the holdoff cases into the existing runs (the top bench has its twelve
runs):
E1 in run markers, E2, E3 and ``ARM`` during a count in run compare, E5 in run ring, the core reset
and ring reset in mid-count in runs reset_core and reset_ring. The write that meets the trigger's
cycle cannot be seen at the ports, so run compare locks the ring clock to the core clock (4.978 ns,
within 1% of 5 ns) and sweeps the write across the trigger one core cycle a step. The write wins in
exactly 8 consecutive steps; were the trigger to win it would be 7, and the bench was seen to fail
on that. The twelve runs take 14.6 s. Coverage of the patched RTL is 98.4% of lines and 96.67% of
branches. The mutants of the ECO's top reach the top's bars (26 of 30 and 16 of 20 in run 53, the
same as release 1.1's). No mutant of the default
draw, nor of a second draw (``--seed 2``), fell in the holdoff logic; that second draw caught 24 of
30, below the bar, with every survivor in logic of release 1.1.

What the bench does not prove: a design that updated ``TRIG_HOLDOFF`` and cleared the count in
different cycles; the count's length beyond 19 cycles to the cycle (20,000 is checked within one
decision spacing, 1,000,000 only as long, 0xFFFFFFFF by read back only); that port 0 takes every
trigger in the lock-step example (the bench checks the first port decided, since the first window
end to arrive varies).

Not done
--------

- Start endpoints lose up to 48.0 ps at SS and 24.1 ps at FF (above); the aim was a few ps.
- The patch is 960 synthesized cells against the plan's 300 to 500, since whole cones are copied.
- The chains stay balanced at 7,577 flops each, but an added flop's insertion point in the shortest
  chain can lie 237.7 um from it; shift timing and the scan shift simulation pass.
- The landing checks took 1,640 s beside run 53 and 1,186 s beside run 56, at the 20-minute aim.
- No mutant fell in the holdoff logic in either draw.
- The equivalence of the ECO'd netlist with the patched RTL and with the patched synthesis rests on
  the sign-off's equiv and rtl checks (6 of 6 items each); no separate proof of the patch alone was
  made.
- The ECO was not tried on release 1.0, and release 1.1's own hand-off set was not made again in
  this run.
