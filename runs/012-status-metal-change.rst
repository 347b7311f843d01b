Metal-only change: STATUS bit 1 on the release 2.0 base
========================================================

``STATUS`` bit 1 (``triggered``) is added to the routed base of run 64 with its spare cells only. The
RTL, model and bench changes are ``eco/*.patch``, applied by ``make eco-sources`` to copies under
``build/eco``. The bench and model patches were written from the interface, apart from the RTL
patch. ``make eco-top`` runs the change one database a step in ``build/dtrig_top_eco``.

The patch
---------

``scripts/eco_cones.py`` compares the registers' cones of both RTLs read by Yosys into single-bit
cells: 32 changed (``ack_rdata``, since the read mux's case gained an entry) and 1 added
(``status_triggered``). ``scripts/eco_spares.py`` then builds each register's next-state function as
a BDD over the register outputs, ports and macro pins of the routed base (2,900 variables, 7,668
candidate nets in the ring master's cones, 428,581 nodes). 31 of the 32 ``ack_rdata`` bits come out
with the base's function and need nothing. Bit 1 keeps its old input and takes one AND term on top;
the flag is split on its own output:

.. code-block:: text

   ack_rdata[1]      = base D | (u_ring_master._0328_ & u_core._0103_ & u_ring_master._0316_ & triggered)
   status_triggered  = _5794_ & (net128142 | (triggered & (!u_ring_master._0328_ | !u_core._0327_
                                                           | u_ring_master._0106_)))
   eco_spares: 2 registers, 11 gates (2 INV, 4 NAND2, 5 NOR2)

Every net named there carries exactly the function that the patch needs, proved on the BDDs: the
core reset (``_5794_``), ``trig_valid`` (``net128142``, one of 8 nets of its buffer tree that carry
it), the ring side's decode of the held request fields and the core side's take of a request, and
bit 1 of the held write data (through ``u_ring_master._0106_``). Where several nets carry a
function, the edit step takes the one nearest to the spare.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - figures (run 64)
   * - ``eco_edit.tcl``
     - the base's nets and pins recorded; the nearest unused spare of each kind to the pins it joins,
       drawn towards the registers it serves; each spare and its group's tie net released, rewired
       and set dont_touch again; the spare flop on the branch of the new register's clock peers
     - 12 spares used: ``spare_core_2_sdfh1`` 4.5 um from its clock peers, on
       ``clknet_leaf_27_trunk_free_clk`` (ungated); 11 gates in groups core 2, pair 6 1 and south 2,
       each within 42.5 um of its farthest driver
   * - ``eco_stitch.tcl``
     - the used spare flop (found by connection) into chain 4 after the nearest chain flop on its
       own clock leaf, its scan enable from that flop's net; the chain report written again
     - after ``u_ring_master.u_core.trig_error_enable[3]``, 0.6 um away; chain 4 holds 7,578 flops,
       the others 7,577
   * - ``eco_route.tcl``
     - the wires of every net whose pins changed taken off, global route, detailed route
     - 14 nets of the base and 12 new nets routed, 0 router violations
   * - ``flow/common/finish.tcl``, GDS
     - checks, extraction and the hand-off files; fill finds no free site and is unchanged
     - 0 antenna violations; the flow's timing as the base's (+75.4 ps at SS, +6.3 ps hold at FF)

The change's sign-off (``signoff/dtrig_top_eco.toml``) includes the locked limits and the top's
common settings. Its ``[frozen]`` table keeps ports, pins, pin order, outline, placement, base
layers and clock tree against the base's final DEF, and its goals hold cells added, removed, resized
and moved to 0 and rerouted nets to 300. The used spare flop is listed in the crossing entry of the
ring request fields with its reason. ``frozen`` passed with 0 cells added, removed, resized and
moved, and 63 nets rerouted, the 14 nets of the base whose pins changed among them, with the
neighbours that the router ripped up on its way (88 on the base of run 62).

The first try
-------------

Run 61 made the same change on a base with one group for the core side. The patch needed five
NOR2; with two in the core group and two in the west group, the last two came from groups 50 and 88
um away, and the clear missed setup by 105.2 ps (run record 011). No cell was added. The base's
spare plan changed (four groups for the core side), and the mapping now prices up a kind that the
groups within 40 um lack.

New paths and start paths
-------------------------

``make report-eco-paths`` times both tops flat through both levels (run 64):

.. code-block:: text

   class                          slack ps  path (SS, setup)
   trigger into the flag             287.0  u_trig_out.trig_valid -> spare_core_2_sdfh1/D
   the clear                         169.2  u_ring_master.request[47] -> spare_core_2_sdfh1/D
   node 8 read of bit 1              476.9  spare_core_2_sdfh1 -> u_ring_master.u_core.ack_rdata[1]/D
   class                          slack ps  path (FF, hold)
   trigger into the flag             186.7  u_trig_out.trig_valid -> spare_core_2_sdfh1/D
   the clear                         205.9  u_ring_master.u_core.aligned -> spare_core_2_sdfh1/D
   node 8 read of bit 1              116.9  spare_core_2_sdfh1 -> u_ring_master.u_core.ack_rdata[1]/D

   SS: 62982 start endpoints compared, worst before 40.2 ps, after 40.2 ps
   SS: 110 lose more than 3.0 ps, the most 30.8 ps
   FF: 62956 start endpoints compared, worst before 20.6 ps, after 20.6 ps
   FF: 0 lose more than 3.0 ps, the most 0.7 ps

Every endpoint that loses more than 3 ps is in the ring master (``checks_eco/start_paths.rpt`` lists
all 110). The spares' inputs and wires load nets of the base that other paths use:

.. list-table::
   :header-rows: 1

   * - endpoints
     - loss at SS
     - slack after
     - cause
   * - ``u_ring_master.overrun`` (ring side)
     - 30.8 ps
     - +4,356.5 ps (``ring_clk``)
     - the ring side's decode of the held request, which the patch reads
   * - ``holdoff_count`` (21 bits), ``holdoff_active``
     - 8.2 to 29.6 ps
     - at least +152.3 ps
     - ``trig_valid``'s tree gains a branch to the spares
   * - ``trig_holdoff``, ``trig_enable``, ``trig_error_enable``, ``port_enable``, ``bank_wake``,
       ``bank_go`` (65 registers)
     - 18.9 to 19.8 ps
     - at least +195.1 ps
     - the core side's take of a request gains two spare inputs and their wires
   * - ``ack_rdata`` (22 bits, bit 1 apart)
     - 3.6 to 7.0 ps
     - at least +140.8 ps
     - the request decode that the read mux shares

No endpoint outside the ring master loses more than 3 ps, and no endpoint loses at FF. The aim was a
few ps; the losses come from loading nets of the base that the change must read, and a metal-only
change cannot add the buffers that would isolate them.

Build of record
---------------

Run 64 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit a7a7634 with an empty
``build/``, 03:30:28 to 05:14:59 UTC (6,271 s):

.. code-block:: text

   SIGNOFF PASS dtrig_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtrig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dtrig_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 377 s
   PASS  goals        9 of 9 items passed, 0 s
   SCAN SHIFT PASS: 8 chains of the top, lengths 7577 7577 7577 7577 7578 7577 7577 7577

The changed top's figures: cells added, removed, resized and moved 0, nets rerouted 63, setup at SS
+89.0 ps and hold at FF +5.9 ps (the base's), power 127.2 mW, routed wire 1,157,204 um (the base:
1,156,927 um). Its equivalence with the resynthesized patched top, its comparison with the patched
RTL, the benches on its netlist from random starts (gatesim, 24 of 24), the crossing entry with the
used spare flop, DRC and LVS passed. The patched bench's mutants caught 26 of 30 and 16 of 20, and
its coverage is 99.18% of lines and 97.85% of branches. The own checks on the changed top passed as
on the base (flat timing, clock tree, trunk plan, gate enables, gated share, SLVT share), and the
scan shift simulation of its stitched netlist passed through every chain with no wrong cycle
(1,798 s). The make target ended with exit status 2 only because the placed-cell report stopped on
a repair buffer named ``max_cap132780``; the report was mended in commit aad50d1 and passed on this
build.

Run 65 is ``signoff run signoff/dtrig_port.toml --release`` on run 64's build (05:16:46 to 05:25:41
UTC): SIGNOFF PASS, 28 checks passed, the run record 16 of 16. Run 66 is ``signoff run
signoff/dtrig_top_eco.toml --release`` on the same build (05:27:29 to 06:07:26 UTC): SIGNOFF PASS,
31 checks passed, goals 9 of 9, the run record 18 of 18. Run 67 is ``make handoff handoff-check
handoff-selftest handoff-model`` on the same build with the changed top, on 4 threads beside runs 65
and 66 (05:17:21 to 06:20:36 UTC, exit status 0): the standalone constraints of 12 of 12 level, mode
and corner runs give the sign-off's port slacks within 0.0 ps, the self-test fails on the missing,
the wrong and the unknown port, and the changed top's model is within 1.0 ps of its flat layout once
derated (at SS ``trig_valid`` 32.1 ps before derating and 0.4 ps after, ``ring_out`` 43.8 and 0.9
ps). The changed top's final DEF is unchanged by it (MD5 21dfce31).

The landing checks passed 16 of 16 steps in 1,518 s on a fresh clone of commit a7a7634 beside run 64
(run 68), and in 1,229 s on a fresh clone of commit 50d1c60 with the machine idle but for the
hand-off check's one thread in its first eight minutes (run 69), 29 s over the 20-minute aim. The
two tops' mutant runs are the longest steps (1,039 s and 866 s in run 69).
