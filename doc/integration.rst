Alcova-DTRIG integration notes
==============================

Alcova-DTRIG goes into the chip as one hard block, ``dtrig_top``. It holds eight placements of the
hardened port partition ``dtrig_port``, sixteen ``fakeram_256x128`` SRAMs in eight bank pairs, and
the logic of the top: bank arbiters, compare engine, trigger and timestamp logic, register ring
master, clock controller and the ``core_clk`` trunk with its seventeen regional gates. It is built
in ASAP7 in two speed grades on one layout, 1,125 MHz and 1,250 MHz, and each grade is signed off at
SS, 0.63 V and 100 C. The function and the registers are given in the Alcova-DTRIG interface, and
the sizes and budgets are derived in the Alcova-DTRIG specification. These notes give what the chip
must provide at the pins of the block and what its figures rest on.

The views (GDS, LEF, Liberty at SS, TT and FF, netlists with the scan chain order, SPEF, standalone
constraints of each mode and corner, and the trunk plan) come from the hand-off set (make handoff),
which is built from the final layouts of both levels and described in the Alcova-DTRIG hand-off
set.

Release 3.4 is built once, with the 1,250 MHz grade's constraints, and each grade signs the same
layout off with its own configuration: ``dtrig_port`` and ``dtrig_top`` at 1,125 MHz,
``dtrig_port_1250`` and ``dtrig_top_1250`` at 1,250 MHz. Only the ``core_clk`` and ``lnk_clkN``
periods differ between the grades. The outlines, the pins' edge regions and the port budgets in ps
stay as in release 2.0, and the partition's pins stand where release 3.1 put them; the top's pins
moved with release 3.4's netlist (Pins). The function is that of the Alcova-DTRIG interface, whose
rules for the video window end, the deskew, the lane start and the ring crossings' resets changed in
release 3.1, whose write combiner, from release 3.3, flushes an ended window while the next window's
pixels go on, and whose compare engine, from release 3.4, marks every decision that the figures keep
after an ``ARM`` with the bank overrun. Every requirement at the pins below holds at both grades
unless it names a period.

Each table of measured figures names its release and run. Release 3.4's build of record is the build
of commit bd227cc (run record 017): the partition as built from an empty ``build/`` at 62b5d96 (run
151) and the top's stages redone at bd227cc (run 160). The partition is signed off in runs 153 and
156, the top's figures are recorded in runs 161 and 162, and its whole sign-off with the release
bars is runs 164 and 165; the own checks are run 166. The commits after bd227cc change no build input
that the layout or the sign-off reads. Tables labelled release 2.0 quote run 64, the clean build of
commit a7a7634, at 1,125 MHz, the only grade of that release; they describe the supply grid and
power, whose make-up release 3.4 keeps. Release 2.0 is the second base with the metal-only
``STATUS`` change on its routed top (run record 012). The figures of release 3.4 at each grade are
under Release 3.4 figures below.

Outline and placement
---------------------

.. table:: Outline (run 41)

   ================================================  ==================
   item                                              size
   ================================================  ==================
   block (die)                                       502.20 x 252.45 um
   core inset from the die edge, every side          0.54 um
   partition ``dtrig_port``, each of 8               117.18 x 58.59 um
   SRAM ``fakeram_256x128``, each of 16              16.72 x 84 um
   channel between neighbouring partitions in a row  about 2.16 um
   die edge to a partition's outer edge              5.4 um
   west strip, east strip                            16.2 um, 10.8 um
   ================================================  ==================

Ports 0 to 3 stand in the north row in orientation R0, and ports 4 to 7 in the south row in MX, so
that the PPI edge of each partition faces the nearest die edge. Port N + 4 stands under port N. The
margin between a partition and the die edge holds the port buffers and the ``lnk_clkN`` mux.

.. table:: Partition placement, lower left corner of the placed outline (run 41)

   ==========================  =============================  ======  ===========
   instances                   x (um)                         y (um)  orientation
   ==========================  =============================  ======  ===========
   ``u_port0`` to ``u_port3``  16.22, 135.55, 254.88, 374.26  188.46  R0
   ``u_port4`` to ``u_port7``  16.22, 135.55, 254.88, 374.26  5.40    MX
   ==========================  =============================  ======  ===========

The SRAM row runs between the two partition rows. Bank pair N stands in port N's column, and the
order from west to east is pairs 0, 4, 1, 5, the compare engine, then pairs 2, 6, 3, 7. The top
routes M1 to M7, and M8 and M9 carry only the supply grid. A partition routes M1 to M6, has its
signal pins on M5 and its supply pins on M6.

Pins
----

Signal pins are on M3 along the north and south edges, where M3 carries no supply strap, and on M4
along the east and west edges. The pin placer sets them inside the regions below by their
connections, so they move when the netlist changes. From release 3.2 the partition's signal pins
are held where release 3.1 placed them, and the partition's LEF of release 3.4 gives every pin the
same place and shape. The top's pins moved with release 3.4's netlist: against release 3.3's
floorplan (built again from commit faa59bd for the comparison), 133 of the 477 signal pins stand
elsewhere. The PPI pins of every port keep their places but for ``lnk_clk0`` and ``lnk_clk4``,
0.07 um further west; the east pins (``tbase``, ``trig_*``) moved from y 140.0 to 181.2 um down to y
69.4 to 119.5 um; of the west pins ``core_clk`` stays at y 126.3 um and the others now lie between y
86.3 and 129.4 um. The top's final DEF gives each pin's place and shape.

.. list-table::
   :header-rows: 1
   :widths: 10 58 32

   * - edge
     - pins
     - position
   * - north
     - ``ppiN_rx_data[31:0]``, ``ppiN_rx_valid[3:0]``, ``ppiN_rx_active[3:0]``, ``lnk_clkN`` and
       ``lnk_rst_nN`` for N = 0 to 3
     - over port N's outer pins, x 79.1 to 126.7 um for port 0 and one partition pitch (about
       119.3 um) further east for each next port
   * - south
     - the same for N = 4 to 7
     - at the same x as port N - 4
   * - east
     - ``tbase[47:0]``, ``trig_valid``, ``trig_port[2:0]``, ``trig_time[47:0]``
     - y 69.4 to 119.5 um
   * - west
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``,
       ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 86.3 to 129.4 um, ``core_clk`` at y 126.3 um

Port budgets
~~~~~~~~~~~~

Each budget is the share of the clock period that lies outside the block (Alcova-DTRIG
specification, Port timing). An input budget gives the latest (max) and earliest (min) time at
which the chip may change the input, and an output budget the time left outside the block for the
wire and the receiving register. Each port is registered at its first or last flop inside the
block. The PPI counts from ``lnk_clkN`` at the pins, because the link is source synchronous. The
other budgets count from the mean clock arrival at the block's port registers. The budgets are the
same in ps at both grades, so at 1,250 MHz the block keeps less of each period for itself.

.. table:: Functional mode, both grades, ps

   ==============  =====================================  ============  ========  ============
   interface       pins                                   clock         min, max  counted from
   ==============  =====================================  ============  ========  ============
   PPI input       ``ppiN_rx_*``                          ``lnk_clkN``  100, 800  the pin
   timebase input  ``tbase[47:0]``                        ``core_clk``  0, 400    mean arrival
   trigger output  ``trig_valid``, ``trig_port``,         ``core_clk``  0, 490    mean arrival
                   ``trig_time``
   ring input      ``ring_in_data``, ``ring_in_frame``    ``ring_clk``  0, 1,750  mean arrival
   ring output     ``ring_out_data``, ``ring_out_frame``  ``ring_clk``  0, 1,750  mean arrival
   chain heads     ``scan_in[7:0]``                       ``core_clk``  0, 400    mean arrival
   ==============  =====================================  ============  ========  ============

The trigger budget assumes that the acquisition controller sits across the die. ``scan_out`` is
not timed in this mode. Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs into
4 fF, so a weaker driver or a larger load must be timed again on the block's model.

A chip register on one of the pins counted from the mean arrival has the stated budget when its
clock arrives as late after the edge at the block's clock pin as the port registers inside the
block. Any difference comes out of the outside share.

.. table:: Mean clock arrival at the port registers (release 2.0 at 1,125 MHz, run 64, sign-off), ps

   ===========================================  =====  =====  =====  ==========================
   clock and pins                               SS     TT     FF     port register spread at SS
   ===========================================  =====  =====  =====  ==========================
   ``core_clk``: ``tbase``, ``trig_*``, chains  437.3  330.9  271.6  9.2 (limit 44.4)
   ``ring_clk``: ``ring_in*``, ``ring_out*``    320.5  239.3  194.3  13.9 (limit 250)
   ``scan_clk`` in shift: data and scan ports   446.6  336.3  274.3  114.3 (limit 500)
   ===========================================  =====  =====  =====  ==========================

Clocks and modes
----------------

.. table::

   ============================  ====================  ====================  ===========  ==========================
   clock                         period, 1,125 MHz     period, 1,250 MHz     setup, hold  use
                                                                             uncertainty
   ============================  ====================  ====================  ===========  ==========================
   ``core_clk``                  888.9 ps (1.125 GHz)  800.0 ps (1.25 GHz)   25, 10 ps    core of both levels, gated
   ``lnk_clk0`` to ``lnk_clk7``  1,777.8 ps at least   1,600.0 ps at least   50, 10 ps    link side of port N
   ``ring_clk``                  5 ns (200 MHz)        5 ns (200 MHz)        150, 10 ps   register ring, never gated
   ``scan_clk``                  10 ns (100 MHz)       10 ns (100 MHz)       50, 10 ps    scan shift only
   ============================  ====================  ====================  ===========  ==========================

The functional clocks are asynchronous to one another, and every crossing between them lies inside
the block (link FIFO, toggle handshakes with held data, two-flop synchronizers), so the chip need
not relate their phases. Each clock root has a mux, built from an AO22 because the kit has no
MUX2, that selects ``scan_clk`` when ``test_mode`` is 1. The ``core_clk`` and ``ring_clk`` muxes
stand at the west entry, and each ``lnk_clkN`` mux in the margin beside its partition's
``lnk_clk`` pin, which ``scan_clk`` reaches over a buffered spine.

.. table:: Modes

   =========  =============  ===========  ====================  ===================================
   mode       ``test_mode``  ``scan_en``  register clock        regional gates
   =========  =============  ===========  ====================  ===================================
   ``func``   0              0            its functional clock  follow their enables
   ``shift``  1              1            ``scan_clk``          held open through their test enable
   =========  =============  ===========  ====================  ===================================

``test_mode`` and ``scan_en`` are held constant in each mode and have no budget. Only these two
modes are constrained and signed off. A capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no
constraints of its own and has not been timed.

Scan
----

The top stitches its flops and the partitions' chains into eight chains from ``scan_in[N]`` to
``scan_out[N]``. Chain N passes the top's flops on several clock branches, ending with bank pair
N, and then the four chains of port N. The flops are SDFH cells with only a QN output, so the data
inverts at each flop. The chain order of each level is in its chain report in the hand-off set.

.. table:: Chains of release 2.0's changed top (run 64, its chain report)

   ================  =========  ================  ============  ===================  ============
   chain             top flops  partition chains  flops in all  lockup latches, top  ``scan_out``
                                                                                     inverted
   ================  =========  ================  ============  ===================  ============
   0                 1,350      4, of port 0      7,577         7                    yes
   1, 2, 3, 5, 7     1,350      4, of port N      7,577         5 or 6               yes
   4                 1,351      4, of port 4      7,578         7                    no
   6                 1,350      4, of port 6      7,577         5                    yes
   ================  =========  ================  ============  ===================  ============

In release 2.0, chain 4 holds the spare flop that the ``STATUS`` change used, so it is one flop
longer than in the base, where every chain holds 1,350 top flops and inverts. From release 3.0 the
flag is an ordinary flop of the top, stitched like the others. In release 3.4 chains 0, 1 and 6 hold
7,576 flops in all and the other five 7,575 (run 163, its scan shift simulation), and a partition's
four chains hold 1,557, 1,556, 1,556 and 1,556 flops (run 166), with four lockup latches inside the
partition. Unused spare flops are in no chain. A full load of the longest chain therefore takes
7,576 shift cycles, 75.8 us at 100 MHz. In shift the tester takes a fifth of the 10 ns cycle on each
side. Inputs may change from 400 ps to 2 ns after the mean ``scan_clk`` arrival at the registers,
and outputs have 2 ns outside.

A lockup latch sits wherever a chain passes from one clock branch to another, because in shift
``scan_clk`` reaches the ring, core and link trees by different routes. The top of release 2.0 has
49 of them. A latch opens on the clock of the register that leaves it. The latches between the
chains of a partition are on the top's ungated branch, which arrives with the partition's flops
(Alcova-DTRIG specification, Trunk plan).

Resets
------

The resets are active low and raw at the pins. Each level synchronizes them with two flops in each
of its domains (the link reset only in the partition, since the top has no link register), and the
registers reset synchronously behind them. A reset may be asserted at any time, and must be held
for its minimum length (Alcova-DTRIG interface, Resets). At the pin each reset is asynchronous, and
its wire to the first synchronizer stage is only bounded to one core period (888.9 ps or 800 ps,
by grade).

.. table::

   ==============  =============================
   reset           minimum length
   ==============  =============================
   ``core_rst_n``  16 ``core_clk`` cycles
   ``lnk_rst_nN``  8 running ``lnk_clkN`` cycles
   ``ring_rst_n``  8 ``ring_clk`` cycles
   ==============  =============================

``lnk_rst_nN`` acts only while ``lnk_clkN`` runs, and a port whose link clock never runs stays
empty. While ``core_rst_n`` is low the regional gates are open, and they stay open for 32 cycles
after release. Bank contents are not reset, so after power-up and after each core reset software
must write ``PORT_EN`` for the ports in use and arm each port (``ARM``) before its first compare. A
port that is enabled while its link clock is stopped may keep its partition's gate open.

Supply and power
----------------

The block has one supply pair, VDD and VSS, at 0.63 V at SS. At the top, 20 straps per rail run the
full height on M9, 1.6 um wide, with one VDD and one VSS strap every 25 um across the die. Below
them lie an M8 and M9 mesh, M7 straps that land on the partitions' M6 pins, and M5 straps over the
SRAMs, whose supply pins are M4 straps. A partition has 11 straps per rail on M6, 0.288 um wide at a
5.4 um pitch, running east to west over its whole width above M1 and M2 rails and M5 straps. These
are the straps of runs 41 and 64. Releases 3.0 to 3.4 add a second M8 pair midway between the mesh
pairs over each partition row (three over the north row, two over the south), for the 1,250 MHz
grade's partition current, and both grades share them (Alcova-DTRIG specification, Power). M8
carries no signal, so the M7 tracks over the partitions are as before.

The grid expects flip-chip bumps at a 50 um pitch for each rail. Sign-off takes them as ideal
sources on the M9 straps beneath, so any drop outside the block comes on top of the figures
below. Static IR drop is held to 2% per rail at SS, split as 0.5% inside a partition and 1.5% at
the top, because the drops of the two levels add.

.. table:: Power and static IR drop on each level's workload at SS (release 2.0 at 1,125 MHz, run 64, sign-off)

   ================  =================  =========  ===============  ===============  =====
   level             power at its pins  at 0.63 V  drop on VDD      drop on VSS      limit
   ================  =================  =========  ===============  ===============  =====
   partition, each   8.33 mW            13.2 mA    0.18% (1.13 mV)  0.18% (1.15 mV)  0.5%
   top, whole block  127.2 mW           202 mA     1.34% (8.45 mV)  1.35% (8.52 mV)  1.5%
   ================  =================  =========  ===============  ===============  =====

The top's figure counts the eight partitions at 8.33 mW each (66.7 mW) and the sixteen SRAMs at
the assumed 3 mW each (48 mW), plus 7.2 mW that the SRAM's timing model gives on the workload and
5.3 mW for the cells of the top. The SRAMs are therefore counted twice, at 48 mW and again at
7.2 mW. The worst point of each rail lies inside a partition (VDD in port 0, VSS in port 1). Added,
the two levels come to 1.53% on VDD and 1.53% on VSS, against the 2% limit. The activity comes
from bench runs without cell delays, so glitch power is left out.

Each grade's configuration names its workload, and the 1,250 MHz configurations run
it with ``+period_ns=0.8``. The partition bench scales ``lnk_clk`` with the core clock, so each
partition counts at its own run's full link rate. The top bench keeps its links at 1777.8 ps, which
the power check accepts as slower, so the top's own power at the 1,250 MHz grade is taken with its
links at 90% of the grade's full rate. Both grades sign off the same partition GDS, so each top's
configuration names its own grade's partition run, and ``make signoff`` runs ``dtrig_port``,
``dtrig_top``, ``dtrig_port_1250`` and ``dtrig_top_1250`` in that order. Each top's levels check and
partition power therefore come from the partition run of its own grade. Scaled by the clock ratio,
a partition draws about 9.26 mW at 1,250 MHz.

Memories
--------

The sixteen ``fakeram_256x128`` SRAMs (single port, 256 x 128, every signal pin on M4 on one edge,
no write mask) are placeholders. The platform has no layout for them, so their cell is empty in the
merged GDS, and the chip team must put a memory with the same abstract in their place. DRC and LVS
took each SRAM as a black box with its LEF pins. Its timing model is typical only, so the SRAM
arcs carry a 10% derate in the constraints instead of the 5% used elsewhere. Its power is the
assumed 3 mW plus what that model gives. Each figure that rests on the SRAM (the slack of its
paths, the load of its clock pin, power and IR drop) is therefore an estimate, and must be redone
with the real memory's views. The benches use the project's own model of the SRAM, in which a write
replaces the word.

Core-clock trunk
----------------

``core_clk`` runs from the west pin through the root mux and a driven wire to the die centre, and
from there as a balanced tree to the seventeen regional gates: one beside each partition's
``core_clk`` pin, one per bank pair and one for the compare engine. The trunk is built by script.
Its plan gives the arrival at each gate and partition pin at SS and FF, and the routed layout must
land within 15 ps of it (Alcova-DTRIG specification, Trunk plan). The plan is
``doc/trunk_plan.csv``, and it is part of the hand-off set.

.. table:: Trunk plan of release 3.4 (``doc/trunk_plan.csv`` of commit d72f8ce, run 160) and the routed trunk (run 166, own checks), late arrivals with the 5% derate, ps

   ==============================================  ==========  ==========  ==============  ==============  ==========
   point                                           plan SS     plan FF     routed SS       routed FF       limit
   ==============================================  ==========  ==========  ==============  ==============  ==========
   compare gate clock pin                          206         129         206.2           128.7
   pair 4 gate clock pin, fed early                133         82          134.5           82.6
   gate clock pins of the 8 partitions             257 to 264  164 to 169  255.9 to 262.8  162.9 to 168.9
   gate clock pins of pairs 0 to 3 and 5 to 7      251 to 262  158 to 167  250.9 to 261.4  158.0 to 167.4
   partition ``core_clk`` pins                     292 to 299  183 to 188  291.6 to 299.5  183.3 to 189.8  spread 30
   routed against the plan, every point                                    within 4.0      within 2.9      15
   ``core_clk`` at the flops of both levels                                450.6 to 492.4                  595 latest
   skew over those flops                                                   41.8                            100
   ``core_clk`` at the SRAM clock pins                                     463.6 to 483.7
   ``lnk_clkN`` at the partition's flops, 8 ports                          222.8 to 230.5                  350 latest
   ``lnk_clkN`` skew inside one port                                       6.9                             80
   ==============================================  ==========  ==========  ==============  ==============  ==========

The plan is the tree stage's of the same build, in which only the gate of pair 4 is fed early, from
the west repeater. Every leaf branch's mean flop arrival came out between 466 and 480 ps at the tree
stage, against the partitions' 475 ps.

33,365 of the 33,911 ``core_clk`` flops (98.39%) and all sixteen SRAMs are behind a regional gate;
the flops count the spare flops, which are clocked like the registers around them. The enable of
each gate, registered one cycle ahead beside it, keeps 323.0 to 508.3 ps of setup slack at SS at
1,125 MHz and 138.9 to 241.2 ps of hold slack at FF (release 3.4, run 166). The trunk keeps its
arrivals in ps, so at 1,250 MHz these setup slacks are 89 ps smaller (Alcova-DTRIG specification,
Enable path). The sign-off's clock figures count only the registers of the top, one mode at a time,
and read 453.9 ps of latency and 162.4 ps of skew (run 164 at 1,125 MHz). That skew takes in the
ring registers, which in shift clock well ahead of the core registers (Alcova-DTRIG specification,
Trunk plan).

Timing results
--------------

The sign-off times each level on its extracted layout at SS, TT and FF in both modes, with 5%
derates and the specification's uncertainty. The top's run takes each partition as its Liberty
model, so the project's own check also times both levels flat, at SS and FF.

.. table:: Worst slack (release 3.4 at 1,125 MHz, runs 153, 164 and 166), ps

   ==================================  ========  ========  ========  =======  =======  =======
   level, mode, analysis               setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
   ==================================  ========  ========  ========  =======  =======  =======
   partition, func, sign-off           123.6     227.0     273.0     25.5     15.8     9.8
   partition, shift, sign-off          4,563.3   4,607.1   4,630.6   25.5     15.8     9.8
   top, func, sign-off                 123.7     192.8     229.8     23.6     14.0     8.7
   top, shift, sign-off                4,220.2   4,441.8   4,562.3   23.6     14.0     8.7
   both levels flat, func, own check   116.4               229.2     23.6              8.8
   both levels flat, shift, own check  4,224.5             4,567.3   23.6              8.8
   ==================================  ========  ========  ========  =======  =======  =======

No path has negative slack. The partition's layout is release 3.3's, and its sign-off gives the same
figures: its worst setup path runs inside the position stage, from an operand register of the row
sum into the row base (``u_position.operand_dy[1]`` into ``u_position.base_part[0][10]``), and its
worst hold path at FF is a scan hop between two combiner entries. The top's worst setup path, in
sign-off, runs from a partition gate's enable register along a scan hop into a lockup latch in
functional mode (``u_clock_ctrl.gen_port[0].u_port_gate.enable`` into ``scan_lockup_0_2``), where
the latch opens on the falling edge; its worst hold path at FF is a scan hop inside the trigger
output register (``u_trig_out.trig_time[41]`` to ``trig_time[12]``), also the worst flat. Neither
kind carries data while ``scan_en`` is 0. The trigger outputs' budget counts from the mean
``core_clk`` arrival, which over the flops of both levels is earlier than over the top's own flops,
which the top's sign-off sees, and so is the ``tbase`` budget, whose hold at the timebase register
the top's repair guards with a 55 ps hold uncertainty (flat, it is not among the five worst hold
paths at FF, which read +8.8 to +9.9 ps). Paths that touch an SRAM are estimates, as explained under
Memories. The 1,250 MHz figures are under Release 3.4 figures below.

The links from the partitions' scan outputs carry nothing in functional mode, so they are
bounded to 2 ns there, like the links into the partitions' scan inputs (Alcova-DTRIG
specification, Scan).

Timing model of the block
-------------------------

The block's Liberty model at each corner is written from the routed top with the partitions' own
models, one corner a session, from constraints without an input driver. ``make handoff-model``
times it against the flat layout (both netlists and the flow's parasitics) on sample ports of every
interface, with each port at 0 from its clock. The model's output arcs carry no derate, so the chip
must derate the model by 5% late and early, as the block's own constraints do. With that derate it
agrees with the layout within 0.9 ps (run 167).

.. table:: Model against layout, largest difference on the sampled ports (release 3.4, run 167, with the 1,250 MHz grade's constraints; figures count from the clock edge, so the 1,125 MHz grade gives the same), ps

   ========================  ===========  ========================  ===========  ========================
   interface, check          SS as built  SS with the 5% derate     FF as built  FF with the 5% derate
   ========================  ===========  ========================  ===========  ========================
   PPI setup and hold        0.7          0.7                       0.6          0.6
   ``tbase`` setup and hold  0.0          0.0                       0.0          0.0
   ``trig_*`` output delay   31.8         0.5                       18.7         0.5
   ``ring_in*`` setup, hold  0.0          0.0                       0.0          0.0
   ``ring_out*`` delay       46.2         0.9                       23.7         0.7
   ========================  ===========  ========================  ===========  ========================

No sampled path starts or ends at an SRAM, so none of these rests on the SRAM's typical model. The
check of the hand-off set's standalone constraints against the sign-off's port slacks (``make
handoff-check``) was stopped on release 3.4's set after 15 of its 24 runs: the partition's 12 at both
grades and the top's functional mode at 1,125 MHz at SS, TT and FF gave the sign-off's port slacks
within 0.0 ps (run 169); the top's shift mode and its 1,250 MHz runs were not run. On release 3.3's
set all 24 passed (run 148). Its self-test failed on each of its
three bad inputs on release 3.4's set (run 167).

Release 3.4 figures
-------------------

Release 3.4's one layout is signed off at each grade with that grade's periods, port budgets and
workload. The tables hold the figures of its build of record by grade (runs 153, 156, 164, 165 and
166), with setup, power and IR drop at SS and hold at FF.

.. list-table:: 1,125 MHz grade (``dtrig_port``, ``dtrig_top``)
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - limits
     - measured
   * - partition: setup, hold, power, static IR drop (sign-off)
     - setup and hold 0 ps, IR drop 0.5%, power none set
     - setup +123.6 ps, hold +9.8 ps, power 8.49 mW, IR drop 0.18%
   * - top: setup, hold, power, static IR drop (sign-off), and setup and hold flat across both
       levels (own check)
     - setup and hold 0 ps in both checks, IR drop 1.5%, power none set
     - setup +123.7 ps, hold +8.7 ps, power 128.6 mW, IR drop 0.97%; flat +116.4 ps, +8.8 ps

.. list-table:: 1,250 MHz grade (``dtrig_port_1250``, ``dtrig_top_1250``)
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - limits
     - measured
   * - partition: setup, hold, power, static IR drop (sign-off)
     - setup and hold 0 ps, IR drop 0.5%, power none set
     - setup +34.7 ps, hold +9.8 ps, power 9.39 mW, IR drop 0.20%
   * - top: setup, hold, power with its links at 90% of the full rate, static IR drop (sign-off),
       and setup and hold flat across both levels (own check)
     - setup and hold 0 ps in both checks, IR drop 1.5%, power none set
     - setup +63.9 ps, hold +8.7 ps, power 136.3 mW with its links at 90% of the full rate, IR drop 1.07%; flat +27.5 ps, +8.8 ps

What was run and what was not
-----------------------------

.. list-table:: Run on the layouts of release 3.4's build of record
   :header-rows: 1
   :widths: 60 40

   * - what
     - result
   * - sign-off of the partition at each grade, all checks, both modes at SS, TT and FF (runs 153,
       156)
     - SIGNOFF PASS, 27 checks passed at 1,125 MHz and 27 at 1,250 MHz, 7 not applicable
   * - the top's figures at each grade, with the checks that give them (runs 161, 162)
     - recorded; SIGNOFF PARTIAL, 9 checks passed in each
   * - sign-off of the top at each grade with the release bars, all checks, both modes at SS, TT and
       FF (runs 164, 165)
     - SIGNOFF PASS, 30 checks passed at 1,125 MHz and 30 at 1,250 MHz, record 18 of 18 in each
   * - within the sign-off runs: the benches on the RTL and on the synthesized and final
       netlists, coverage, mutants, equivalence of the final netlist with the synthesized one and
       with the RTL, crossings, DRC, LVS, power and static IR drop
     - pass; of the top's mutants, 27 of 50 in run 164 count as caught because a run, in 26 cases the
       compare run during its ARM sweep, passed its time budget (29 of 50 in run 165, 28 of them in the compare run)
   * - own checks on both levels (run 166): flat timing and gate enables at both grades, clock tree,
       trunk plan, gated share, SLVT share, worst paths, placed cells and spares
     - pass, and each check fails on its bad input
   * - the ring crossings' unit bench, with one crossing net 300 ps late, across 40 ring resets and
       40 core resets at the port and at the ring master (run 166)
     - pass, no access that no request asked for
   * - the port bench's flush cases with the partition at every ``WC_ENTRIES`` from 2 to 8 (run 166)
     - pass, 341 of 341 window ends at every size
   * - scan shift simulation of the top's final netlist, all eight chains at once, with the
       functional clocks running and the PPI, timebase and ring inputs toggling (run 163)
     - pass, no wrong cycle
   * - scan shift simulation of the partition's final netlist, its four chains with its three clock
       pins 50 to 350 ps behind ``scan_clk`` in two orders (run 166)
     - pass, no wrong cycle
   * - the hand-off set of both levels (run 167): its files, the check's self-test on bad constraints,
       the top's model against the flat layout
     - made; self-test failed on each bad input; model within 0.9 ps once derated. The check of the
       standalone constraints against the sign-off (``make handoff-check``) stopped after 15 of 24 runs,
       each within 0.0 ps (run 169)

The following was not run, or was run only in part:

* crosstalk (signal integrity) analysis of any kind. The router's crosstalk repair is turned off
  (run record Closure, Changes and the runs that judged them), because no limit asks for it.
* ATPG, so the block comes with no test patterns and no fault coverage. The capture mode is
  neither constrained nor timed.
* gate-level simulation with the layout's delays. The benches ran on the netlists without cell
  delays, and the scan shift bench gives the scan flops a fixed 20 ps clock to output and no other
  cell a delay.
* electromigration and dynamic IR drop. The IR analysis is static, at the workload's average
  power, with ideal sources on the M9 straps.
* an antenna check, since the kit has no antenna rules.
* LVS with device extraction. The kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins, and at the top the partitions and SRAMs were traced to their pins only.
* DRC of the whole die. The deck ran on 266 of the top's 1,326 windows and 36 of the partition's
  72 (runs 164 and 153 at 1,125 MHz), and markers in rules that stock blocks also break (16 rules at
  the top, 12 in the partition) were not judged.
* a crossing search in shift mode, and at the top a search inside the partitions, which the
  partition's run checks. Gray coding and the stability of crossing data are left to the benches.
* equivalence in scan. The proofs hold ``scan_en`` at 0 and do not compare ``scan_out``.
* the benches at the 1,250 MHz grade's periods. Both grades' configurations name the same designs,
  so the sign-off's bench, gate-level and mutant runs use the 1,125 MHz periods, and only the power
  workload runs at 800 ps. The benches are cycle-level and the grade keeps the link-to-core ratio,
  so only the ring's ratio is not simulated at the grade (6.25 core cycles a ring cycle against
  5.6). The ring crossing is a toggle handshake whose function does not rest on that ratio.
* a check of the partition's Liberty against its layout. The top's sign-off times the partitions
  by it, and only the project's flat check, at SS and FF, times both levels without it.
