Alcova-DTRIG hand-off set
=========================

The hand-off set carries both levels of Alcova-DTRIG to the chip team: the top ``dtrig_top`` and
the port partition ``dtrig_port`` that it places eight times. The block has one layout, signed off
at two speed grades, so the set holds one set of views and the standalone constraints of each grade.
``make handoff`` builds it from the final layout databases of both levels (``build/dtrig_port`` and
``build/dtrig_top``) into the build folder's ``handoff`` folder, and none of it is committed. What
the chip team must provide at the pins is given in the Alcova-DTRIG integration notes.

Grades
------

The grades differ only in the periods of ``core_clk`` and the link clocks (``lnk_clk`` at the
partition, ``lnk_clk0`` to ``lnk_clk7`` at the top). Each constraint file is named after the
sign-off configuration of its level and grade (``dtrig_port_1250`` is the partition at 1,250 MHz)
and is written with the periods that this configuration gives.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - grade
     - ``core_clk``
     - link clocks
     - constraint files
   * - 1,125 MHz
     - 888.9 ps
     - 1777.8 ps
     - ``dtrig_port.MODE.CORNER.sdc``, ``dtrig_top.MODE.CORNER.sdc``
   * - 1,250 MHz
     - 800.0 ps
     - 1600.0 ps
     - ``dtrig_port_1250.MODE.CORNER.sdc``, ``dtrig_top_1250.MODE.CORNER.sdc``

The layout is built with the 1,250 MHz grade's constraints, and the timing models are written with
them. Written with the 1,125 MHz grade's periods, the models come out the same to within 0.0001 ps,
so the LEF, Liberty, netlists, SPEF and GDS serve both grades.

Files
-----

Each level has a folder of its own name that holds the files below (``NAME`` is the level).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``NAME.gds``
     - layout; the top's has the partition merged in and an empty cell for each SRAM
   * - ``NAME.lef``
     - abstract with pins, blockages and supply straps (M6 on the partition, M9 on the top)
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing model at each corner, written one corner a session from constraints without an input
       driver
   * - ``NAME.v``, ``NAME_scan_chains.rpt``
     - final netlist with the stitched scan chains, and the order of every chain
   * - ``NAME.spef``
     - parasitics of the final layout, for every corner
   * - ``NAME.MODE.CORNER.sdc``
     - standalone constraints of each mode (``func``, ``shift``) at each corner, 1,125 MHz grade
   * - ``NAME_1250.MODE.CORNER.sdc``
     - the same at the 1,250 MHz grade
   * - ``trunk_plan.csv``, ``trunk_plan.rst``
     - the ``core_clk`` trunk plan of the top, and its section of the specification

Parasitics
----------

ASAP7 has one set of extraction rules, so each level has one SPEF and it serves SS, TT and FF
alike. It is extracted from the final DEF with the kit's rules and the kit's via resistances, by
the extractor that the sign-off uses, and it is the parasitics the sign-off timed. The layout flow
writes its own extraction beside the database. That one carries a few percent more capacitance on
a net (up to 8% on the nets we compared), which takes up to 38 ps from the top's port slacks at SS,
so it is not handed off. The timing models of both levels are written from it, as the partition's
always were, and the comparison below shows what that means for the top's model.

Constraints
-----------

The project's constraints count each port budget from the mean clock arrival at the registers, and
they need the sign-off's own Tcl to find it. The standalone constraints hold the same budgets as
plain numbers, so any timer can read them. A number counts from the clock's edge at its port, and it
holds the clock arrival at the register nearest the mean at that corner, source latency included. An
input delay gains that register's arrival and an output delay loses it, the late arrival for
``-max`` and the early one for ``-min``. Because the arrival differs by corner (core_clk at the top
lands near 440 ps at SS and 270 ps at FF), there is one file a corner. The header of each file names
the register and its arrivals.

Everything else is as the project's constraints have it: clocks, propagated, with their uncertainty
and source latency, case analysis, derates, drive, load and every exception. The files start with
``set_units -time ps -capacitance fF`` and on-chip-variation analysis. The exceptions keep their
meaning but not their comments, which stand in the project's own constraint files.

The second line of each file names its grade and periods. The port budgets are the same in ps at
both grades, so the functional files of the two grades differ only in the clock periods and in the
limits of one ``core_clk`` period on the clock crossings and the reset inputs. Scan shift runs on
its own 10 ns clock, so the shift files of the two grades differ in that second line alone.

A timer built on OpenSTA leaves the registers behind a clock gate untimed when the gate's ENA or SE
is held at 1, as SE is in ``shift``. For such a timer, take a copy of the kit's sequential Liberty
without the condition on each ICG cell's CLK to GCLK arc. The check below does that.

Checks
------

``make handoff-check`` reads each of the 24 standalone SDCs afresh on the hand-off views of its level
(the kit's Liberty at its corner, the netlist and the SPEF, and at the top the partition's Liberty
as the block's model). The sessions have no grade's periods in their environment, because a
standalone file must not need them. Any warning or error in the read fails the check. It then lists
the worst slack of each port group, for setup and hold, beside that of the sign-off run of the
file's own configuration for the same mode and corner, and fails on a difference above 1 ps. It
closes with the runs passed and the largest difference of each configuration. It reads the sign-off
runs in ``build/signoff``, one folder a configuration, and a run of the slack check alone is enough
(``signoff run signoff/dtrig_top_1250.toml --only slack``, for example). ``make handoff-selftest``
feeds it three bad copies of the 1,125 MHz partition's functional SDC at SS (a budget removed, a
number 20 ps off, a port that does not exist) and passes only if each of them fails.

``make handoff-model`` times the top's model against the flat layout (both netlists and the flow's
parasitics) at SS and FF, on three ports of each interface with every port at 0 from its clock. It
runs with the 1,250 MHz grade's constraints. Every figure counts from the clock's edge, so the
period drops out, and the 1,125 MHz grade gives the same table. Input setup and hold values agree
to within 1 ps. The output arcs and the model's clock tree paths carry no derate, so the model must
be derated like the design, 5% early and late on cells and nets. On release 3.4's set (run 167) it
then matches the flat delays to within 0.9 ps. Without the derate its late delays are up to 46 ps
short and its early ones up to 44 ps long at SS (24 ps and 23 ps at FF), the most on the ring
outputs. No sampled path starts or ends
at an SRAM, so none of these figures rests on the SRAM's typical-only model.
