Alcova-DTRIG integration notes
==============================

Alcova-DTRIG is handed to chip integration as one hard block, ``dtrig_top``, which contains eight
placements of the hardened port partition ``dtrig_port``, sixteen ``fakeram_256x128`` SRAMs and the
top's own logic. These notes give what the chip team receives and what it must provide at the
block's pins. The function and the registers are specified in the Alcova-DTRIG interface, and the
sizes, budgets and derivations in the Alcova-DTRIG specification.

This document is updated as sign-off runs land. The sizes below come from the first synthesis and
placement of both levels. The partition is routed and has had whole sign-off runs, which are not yet
clean (run 7 and 8 in the run table). The top is placed only, so no top timing, power or sign-off
result is claimed.

Hand-off
--------

The Makefile builds every view from a clean checkout, and none of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - view
     - levels
     - notes
   * - GDS
     - partition, top
     - the top's GDS has the partition and SRAM layouts merged in
   * - LEF abstract
     - partition, top
     - pins, blockages and the M6 (partition) or M9 (top) supply straps
   * - Liberty
     - partition, top
     - timing at the sign-off corners. Paths through the SRAMs rest on a typical-only model with a
       10% derate, so those figures are estimates.
   * - netlist
     - partition, top
     - final netlist with the stitched scan chains
   * - SPEF
     - partition, top
     - extracted from the routed layout
   * - SDC
     - partition, top
     - one set for ``func`` and one for ``shift``
   * - trunk plan
     - top
     - the planned ``core_clk`` arrival and latency budget of every region, against which the
       routed trunk is checked

Partition placement
-------------------

The top places ports 0 to 3 along the north edge in orientation R0 and ports 4 to 7 along the
south edge in orientation MX, so that every partition's PPI edge faces the nearest die edge. Ports
run west to east in each row, and port N + 4 sits below port N. Each partition's outer edge is a
few microns inside the die edge, which leaves room for the port buffers and the ``lnk_clkN`` mux.

.. list-table:: Outline after placement
   :header-rows: 1

   * - item
     - size
   * - block (die)
     - 502.20 x 232.47 um
   * - partition, each of 8
     - 117.18 x 58.59 um
   * - channel between neighbouring partitions
     - 2.16 um
   * - margin between a partition row and the die edge
     - 5.4 um
   * - west strip, east strip
     - 16.2 um, 10.8 um

The outline may still change when the block is routed.

Pins, clocks and resets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - edge
     - pins
     - clock
   * - north
     - ``ppiN_rx_data``, ``ppiN_rx_valid``, ``ppiN_rx_active``, ``lnk_clkN``, ``lnk_rst_nN`` for
       N = 0 to 3, each within the span of its own partition (2 um in from either end)
     - ``lnk_clkN``
   * - south
     - the same for N = 4 to 7
     - ``lnk_clkN``
   * - east
     - ``tbase[47:0]``, ``trig_valid``, ``trig_port[2:0]``, ``trig_time[47:0]``, anywhere along the
       edge
     - ``core_clk``
   * - west
     - ``core_clk`` level with the middle of the SRAM row, and ``core_rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``,
       ``ring_out_frame`` within 40 um of it
     - ``core_clk``, ``ring_clk``
   * - west
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, within 40 um
       of ``core_clk``
     - ``scan_clk``

Signal pins are on M4 along the east and west edges and on M5 along the north and south edges.

The PPI of each port is source synchronous with its ``lnk_clkN`` at the pins. ``core_clk``
(1.125 GHz), ``ring_clk`` (200 MHz) and the eight link clocks (562.5 MHz at most) are asynchronous
to one another. The port budgets are given in the Alcova-DTRIG specification, Port timing. The
trigger output budget assumes that the acquisition controller sits across the die.

Every reset is active low and raw at the pin, and the block synchronizes it in each domain. The
minimum lengths are given in the Alcova-DTRIG interface, Resets. ``lnk_rst_nN`` acts only while
``lnk_clkN`` runs, and a port whose link clock is stopped stays empty.

After power-up and after every core reset, software must write ``PORT_EN`` for the ports in use and
arm each port before its first compare, because bank contents are not reset. A port that is
enabled while its link clock is stopped may keep its partition's clock gate open.

Register ring
-------------

The ring enters and leaves at the west edge and is closed inside the block. The ring master answers
the top's registers itself and passes requests for the ports round the partitions in the order
0, 1, 2, 3, 7, 6, 5, 4. The host sees only node numbers and sends one request at a time.

Scan
----

The block has eight scan chains, from ``scan_in[N]`` to ``scan_out[N]``. Chain N holds part of the
top's own flops and passes through the four chains of port N. The chains shift at 100 MHz on
``scan_clk`` with ``test_mode`` and ``scan_en`` at 1, when every clock mux selects ``scan_clk`` and
every clock gate is held open. The scan flops have only a QN output, so the data inverts at every flop
of a chain, and the chain order comes with the netlist.

Power
-----

The block has one supply pair, VDD and VSS, delivered on M9 straps that expect flip-chip bumps at a
50 um pitch for each rail. Sign-off treats the bumps as ideal sources on the straps under them.
The block's static IR drop is held to 2% per rail at SS, split as 0.5% inside a partition and
1.5% at the top, with each SRAM counted at 3 mW and each partition at the workload power of its
own sign-off run. Any drop outside the block comes on top of this.

Open items
----------

* The partition is scan-stitched, routed and streamed to GDS, and its views at SS, TT and FF are
  written from the routed layout, one corner a session. Its second whole sign-off run failed only
  slack, on a scan hop that the functional SDC now bounds; a clean whole run is still to come.
* The top is synthesized and placed at the real clock with ideal clocks. Its trunk, clock trees,
  scan chains and routing are not built, so every top arrival, skew, IR drop and final slack in the
  specification is still planned.
* ``WC_ENTRIES`` is 8, and a partition counts 24,263 cells.
* The top's own logic counts 43,315 cells, over the planned 16,000 and the locked ceiling of 32,000,
  though within the 1.5 times the ceiling that the size check allows.
* The outline is that of the first placement. The partition row is wider than the SRAM row, so the
  channels between partitions are at their least width of 2.16 um and the SRAM row has about 40 um
  spare, in two gaps of about 20 um between bank pairs.
* Figures that rest on the SRAM model are estimates, because its Liberty is typical-only.
* The ``scan_clk`` arrivals at the partitions' clock pins enter the trunk plan after the first clock
  tree.
* The partitions' workload power for the top's IR analysis comes from their own sign-off runs.
* The routed trunk must land within 15 ps of the plan at every partition pin and gate.
* Hold at the SRAM inputs at FF and at the PPI input registers is met with hold buffers, still to be
  placed.
* The read path through the 8:1 mux, CRC and unpacking in partitions packed at 62%, and the gate
  enable paths are the timing risks to watch.
