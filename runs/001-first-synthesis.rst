First synthesis and the write-combiner size
===========================================

The first synthesis of both levels at SS counted cells by unit, to replace the planned sizes and to
set ``WC_ENTRIES`` (make ``synth-port``, ``synth-top``; counts from ``cells_by_unit.rpt``).

The partition at ``WC_ENTRIES`` = 4 came to 22,211 cells. The link FIFO's write side is a third of
it, because its 64 entries of 37 bits are flops.

.. list-table:: Partition cells by unit, WC_ENTRIES = 4
   :header-rows: 1

   * - unit
     - cells
   * - ``u_fifo_write``
     - 7,443
   * - ``u_position``
     - 2,415
   * - ``u_deskew``
     - 2,365
   * - ``u_combiner``
     - 1,718
   * - ``u_fifo_read``
     - 1,410
   * - ``u_write_out``
     - 1,252
   * - partition's own logic
     - 1,201
   * - ``u_framer``
     - 972
   * - other units
     - 3,465
   * - total
     - 22,211

Each combiner entry costs about 430 cells. After a change in the decode stage the same size came to
22,402 cells, and we then synthesized and placed the partition at several sizes and took the one nearest the planned 24,000 cells, as the specification asks.

.. list-table:: Partition by combiner entries (synthesis, then placement at SS with 5% OCV)
   :header-rows: 1

   * - ``WC_ENTRIES``
     - cells
     - placed WNS
   * - 4
     - 22,402
     - +45.9 ps
   * - 6
     - 23,331
     - not placed
   * - 7
     - 23,600
     - +58.3 ps
   * - 8
     - 24,263
     - +38.8 ps

We chose 8. It is 263 cells from the estimate, it meets timing after placement, and more entries
mean fewer read-modify-writes at the bank. The worst placed path is in the position and clip
stages (24 cells), not in the combiner.

The top's own logic came to 60,919 cells against the planned 16,000 and the locked ceiling of
32,000. Each bank pair is 6,260 cells, the compare engine 5,990 and the ring master 2,680. The
pairs hold their 128-bit words several times over (queue, RMW stages, ring data, read data), which
the plan's tally did not count. Run 2 records the cut.
