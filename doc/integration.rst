Alcova-DTRIG integration notes
==============================

Alcova-DTRIG is handed to chip integration as one hard block, ``dtrig_top``, which contains eight
placements of the hardened port partition ``dtrig_port``, sixteen ``fakeram_256x128`` SRAMs and the
top's own logic. These notes give what the chip team receives and what it must provide at the
block's pins. The function and the registers are specified in the Alcova-DTRIG interface, and the
sizes, budgets and derivations in the Alcova-DTRIG specification.

This document is updated as sign-off runs land. The partition is routed and signed off (run 9 in the
run table). The top is routed with its trunk, clock trees and scan chains, and its first whole
sign-off runs are recorded in the run table with every miss, so its figures are not yet final.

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
     - the top's GDS has the partition's layout merged in, and an empty cell for each SRAM, whose
       layout the chip team supplies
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
     - 502.20 x 260.01 um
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

Signal pins are on M4 along the east and west edges and on M3 along the north and south edges,
where M3 carries no supply strap.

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

* The partition is signed off (run 9 in the run table). Its views at SS, TT and FF are written from
  its routed layout, one corner a session, and the top is built and timed on them.
* The top is routed to GDS with its trunk, regional gates, scan chains and clock trees. Its whole
  sign-off runs (runs 11 and 12) and the project's own checks are on record, and what still fails
  is listed in the sign-off's pending list with its figure.
* The routed trunk lands about 20% earlier than the trunk plan at every gate and partition pin,
  because the plan was set from the tree stage's placement estimate. Insertion (at most 502 ps) and
  skew (64 ps) through the hierarchy are within their limits.
* The top's own logic counts 43,299 cells, over the planned 16,000 and the locked ceiling of 32,000,
  though within the 1.5 times the ceiling that the size check allows.
* Figures that rest on the SRAM model are estimates, because its Liberty is typical-only, and the
  SRAM has no layout in the platform, so the merged GDS holds an empty cell in its place.
* In shift mode ``scan_clk`` reaches the far link clock muxes up to about 650 ps after the core
  root, so the partitions' link trees shift later than their core trees; lockup latches sit at
  every move between trees.
