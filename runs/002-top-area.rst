Top area and placement
======================

The first synthesis of ``dtrig_top`` with the partitions as black boxes gave 60,919 cells and a
synthesis estimate of -176.7 ps at SS. The locked size limit is 32,000 cells, and the sign-off
allows 1.5 times that in the synthesized netlist. Each bank pair was 6,260 cells, because it held
its 128-bit words several times over.

.. list-table:: Top cells by unit (``make synth-top``)
   :header-rows: 1

   * - unit
     - before
     - after
   * - each bank pair (8)
     - 6,260
     - 4,097
   * - compare engine
     - 5,990
     - 5,924
   * - ring master
     - 2,680
     - 2,455
   * - read chain
     - 1,036
     - 1,036
   * - clock controller
     - 564
     - 564
   * - total
     - 60,911
     - 43,315

We removed only storage that held a value twice. Port words now go straight into their queue entry,
the RMW merges into the pair's one read register, ring and compare reads share that register, and
the ring's write data comes from ``BANK_DATA``, which the ring master holds until the acknowledge.
The pair's stages, stalls and forwarding did not change. Old and new pairs were simulated side by
side over 112 random seeds of about 200,000 cycles each with no output difference, the Murphi
pipeline model passed with one more check (an arriving word always finds a free entry), and all
twelve top bench runs passed. The synthesis estimate moved to -134.1 ps, now on the compare
engine's read timestamp.

The top is still 2.7 times the planned 16,000 cells. Each pair must keep a 4-entry queue of 134-bit
words for the partition's 4 credits and a 256-bit read register, and the host-readable compare
figures are about 1,300 flops. The size check of the sign-off passes at 43,315 (under 48,000); the
planned size is corrected in the specification.

Placement
---------

With eight combiner entries the partition is 117.18 x 58.59 um, so the partition row (channels of
2.16 um) became wider than the SRAM row. The first placement packed the pairs from the row ends, and
the floorplan check failed::

    fault: bank pair 1 lies outside the column of u_port1
    fault: bank pair 6 lies outside the column of u_port2

Pairs now start at their partition column's edge, and the compare engine takes the 37.68 um left
at the centre. Die 502.20 x 232.47 um.

.. list-table:: Top after global placement and repair (``make place-top``)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS at SS
     - +61.4 ps, 0
   * - hold WNS at SS
     - +9.8 ps
   * - area with macros
     - 87,777 um2, 75%

Region guides for each pair's logic near its SRAMs were tried once on the earlier floorplan and
cost 330 ps (WNS -274 ps), so there are none. The ring master was left to the placer, which puts it
near the centre rather than in the west strip.
