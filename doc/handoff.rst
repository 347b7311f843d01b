Alcova-DTRIG hand-off set
=========================

The hand-off set carries both levels of Alcova-DTRIG to the chip team: the top ``dtrig_top`` and
the port partition ``dtrig_port`` that it places eight times. ``make handoff`` builds it from the
final layout databases of both levels into the build folder's ``handoff`` folder, and none of it is
committed. For release 2.0 the top is the one that the metal-only ``STATUS`` change made from the
base's routed top. ``make handoff HANDOFF_TOP_BUILD=build/dtrig_top HANDOFF_TOP_SIGNOFF=dtrig_top``
builds the base's set from the same build. The two share every transistor layer, so their GDS differ
in metal and vias only. What the chip team must provide at the pins is given in the Alcova-DTRIG
integration notes.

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
     - standalone constraints of each mode (``func``, ``shift``) at each corner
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
plain numbers, so any timer can read them. A number counts from the clock's edge at its port, and
it holds the clock arrival at the register nearest the mean at that corner, source latency included. An input delay gains
that register's arrival and an output delay loses it, the late arrival for ``-max`` and the early
one for ``-min``. Because the arrival differs by corner (core_clk at the top lands near 440 ps at SS
and 270 ps at FF), there is one file a corner. The header of each file names the register and its
arrivals.

Everything else is as the project's constraints have it: clocks, propagated, with their uncertainty
and source latency, case analysis, derates, drive, load and every exception. The files start with
``set_units -time ps -capacitance fF`` and on-chip-variation analysis. The exceptions keep their
meaning but not their comments, which stand in the project's own constraint files.

A timer built on OpenSTA leaves the registers behind a clock gate untimed when the gate's ENA or SE
is held at 1, as SE is in ``shift``. For such a timer, take a copy of the kit's sequential Liberty
without the condition on each ICG cell's CLK to GCLK arc. The check below does that.

Checks
------

``make handoff-check`` reads each standalone SDC afresh on the hand-off views of its level (the
kit's Liberty at its corner, the netlist and the SPEF, and at the top the partition's Liberty as the
block's model). Any warning or error in the read fails it. It then lists the worst slack of each
port group, for setup and hold, beside the sign-off's for the same mode and corner, and fails on a
difference above 1 ps. ``make handoff-selftest`` feeds it three bad copies of one SDC (a budget
removed, a number 20 ps off, a port that does not exist) and passes only if each of them fails.

``make handoff-model`` times the top's model against the flat layout (both netlists and the flow's
parasitics) at SS and FF, on three ports of each interface with every port at 0 from its clock.
Input setup and hold values agree to within 1 ps. The output arcs and the model's clock tree paths
carry no derate, so the model must be derated like the design, 5% early and late on cells and nets.
It then matches the flat delays to within 0.5 ps. Without the derate its late delays are about 32 ps
short and its early ones about 31 ps long at SS (18 and 18 at FF). No sampled path starts or ends at an SRAM,
so none of these figures rests on the SRAM's typical-only model.
