Partition sign-off pass
=======================

The third whole sign-off run of ``dtrig_port`` (commit c8345b3, the layout of run 8 with the
functional SDC's bound on the scan hop from the link tree to the ring tree) passed every check,
and its main figures are now in ``runs/signoff.csv``. It ran on 8 cores in about 12 minutes::

    signoff run signoff/dtrig_port.toml --record -j 8
    PASS  slack        30 of 30 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 694 s
    PASS  gatesim      22 of 22 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 546 s
    PASS  drc          3 of 3 items passed, 496 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS dtrig_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +52.1 ps (func, SS)
   * - hold slack, worst
     - +9.3 ps (func and shift, FF)
   * - core_clk mean arrival at SS
     - 180.8 ps
   * - clock skew, worst clock
     - 85.8 ps (the sign-off's figure over every register of the level)
   * - static IR drop
     - 0.19% (1.21 mV)
   * - power on the workload
     - 8.34 mW
   * - cells, placed cells
     - 24,452 synthesized, 26,921 placed
   * - coverage
     - 99.82% of lines, 98.57% of branches
   * - mutants
     - 29 of 30, 20 of 20

Not judged in this run: antenna (the kit has no antenna rules), macros (the partition holds none)
and flat timing across the hierarchy, which the sign-off leaves to the project.
