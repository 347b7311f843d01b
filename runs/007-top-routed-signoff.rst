Top routed and signed off
=========================

The top went from placement to GDS for the first time in these runs: the core_clk trunk and its
seventeen gates by script, eight scan chains through the partitions' chains, leaf trees levelled to
the partitions' mean flop arrival, global and detailed routing, fill, extraction and the GDS merge
(``make route-top gds-top``, about 12 minutes on 8 cores from the floorplan). Each layout below
went through a whole sign-off run.

First route (run 10)
--------------------

Global routing of the first layout overflowed by 96,152 tracks over 40% of the die, mostly in the
10 um strips beside the compare engine and the eastern pairs: the SRAM row leaves only M6 for
east-west wires. Strips of 24 um and routability-driven placement brought it to 2,024 tracks over
the adjusted capacity, with free tracks on every edge. Detailed routing then left 106 violations,
nearly all where the router reached a partition's outer-edge pin past one of the top's M5 straps
and landed on the partition's obstruction, or where a die-edge pin sat on a rail's via stack. The
sign-off run on that layout was stopped after 14 checks; LVS found 6 shorts, 25 nets had no
parasitics, and setup missed by 919 ps on a scan chain head that hold repair had filled with
buffers at FF.

Clean route (run 11)
--------------------

Pins moved to M3 (no straps), the core moved 0.54 um inside the die, and M5 strap pieces in line
with the partitions' outer pins were removed in the strip to the die edge. Detailed routing then
finished with no violation. The second whole run (layout of commit 6dbf206)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.017584 ns (at least 0), u_core_reset.stage2$_DFF_P_/QN to
            u_pair0.mk_time[34]$_SDFFE_PP0P_/D; 26 of 24188 endpoints miss, by 0.2165 ns in all
    FAIL  clocks       12 of 13 items passed
            fail port_skew/shift/SS/scan_clk: 0.58066 ns (at most 0.5)
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 745 of 'Max. vertical width of M6 : 640nm'
            fail rule/V7.M7.EN.1: 68 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
    FAIL  constrained  18 of 19 items passed
            fail port_hold: 320 ports are timed against a clock for setup, with hold cut
    SIGNOFF FAIL dtrig_top (not signed off): 22 passed; failed: equiv, rtl, crossings, drc, slack, clocks, constrained

IR drop, power, LVS, gate-level simulation, mutants, coverage, routing, sdc, exceptions and levels
passed in that run.

.. list-table:: Causes and fixes
   :header-rows: 1

   * - miss
     - cause
     - fix (commit)
   * - slack, 26 endpoints
     - repair had buffered the core reset as a chain of about 40 buffers across the die
     - a fanout limit of 24 for repair, so wide nets get trees (93b55fc)
   * - clocks, port skew in shift
     - scan_clk was buffered as one chain of 34 buffers, so the core root saw it 472 ps late
     - the trunk script replaces the chain: core and ring muxes from the pin, a spine of
       buffers to the link muxes (2b7f304)
   * - drc, M6.W.2
     - the M5 to M8 via stacks of the grid had 800 nm M6 pads
     - at most six cuts per stack (2b7f304)
   * - constrained, port hold
     - a false path on PPI hold in shift, added against hold buffers that the old shift budgets
       caused
     - removed; with budgets at scan_clk's mean arrival no hold buffers are needed (2b7f304)
   * - crossings, equiv, rtl
     - resets into the partitions listed as reset schemes; the partitions' scan inputs, tied in
       the synthesized netlist, driven by the chains in the final one
     - crossings listed as the partitions' own; scan inputs held at 0 in the proofs (53612b5,
       a66c6a5)

V7.M7.EN.1 was not traced to a cause in these runs.

Build of record (run 12)
------------------------

A third whole run on this layout (commit 2b7f304) was stopped after 27 checks had passed, since
its equivalence and RTL checks had refused the configuration (the partitions' scan inputs listed as
inserted ports, which must be the top's own). With them held at 0 in the proofs instead (commit
a66c6a5), the fourth whole run, with the run record, passed every check (about 53 minutes on 14
cores)::

    PASS  slack        36 of 36 items passed, 1339 s
    PASS  clocks       13 of 13 items passed, 2519 s
    PASS  drc          3 of 3 items passed, 2158 s
    PASS  ir           2 of 2 items passed, 2634 s
    PASS  routing      5 of 5 items passed, 3144 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dtrig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - 0.0 ps (func, SS)
   * - hold slack, worst
     - +9.1 ps (func and shift, FF)
   * - static IR drop, top
     - 1.30% (8.2 mV), limit 1.5%
   * - power on the workload
     - 127.3 mW, each partition counted with its own run's 8.344 mW and each SRAM at 3 mW
   * - cells
     - 43,299 synthesized, 79,505 placed; 238,794 over both levels
   * - utilization
     - 67.9% (sign-off figure)
   * - DRC, router violations
     - 0, 0 (the SRAM is a black box, taken as its LEF pins)
   * - clock skew and latency, the sign-off's figures over the top's own registers
     - 188.6 ps and 452.3 ps; the project's own check over the flops of both levels reads 64.4 ps

Not judged by the sign-off: antenna (the kit has no antenna rules), flat timing across the
hierarchy and the block's Liberty against its layout, which the project's own checks below take.

Own checks on the build of record
---------------------------------

``make checks`` on the final netlists and SPEF files of both levels (about 3 minutes)::

    core_clk, latest allowed 595, skew allowed 100
    all flops            33659     437.4     501.8      64.4
    partition pins: 8, 288.1 to 298.8 ps, spread 10.7 ps, allowed 30 ps
    top    func   SS             -0.0          0.0         24.6          0.0
    top    func   FF            169.5          0.0          9.2          0.0
    flops 33659, behind a gate 33189 (98.60%, at least 90%)
    dtrig_top        79505   12077   15.19%      10394.5     1119.4   10.77%

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift at SS and FF
     - pass; setup 0.0 ps at SS (TNS 0), hold +9.2 ps at FF
   * - core_clk through the hierarchy
     - pass; 437.4 to 501.8 ps, skew 64.4 ps
   * - lnk_clk in each partition
     - pass; at most 224 ps, skew 5.8 ps
   * - trunk plan
     - fail; every gate and partition pin lands 22 to 72 ps early (spread of the partition pins
       10.7 ps, within 30)
   * - gate enables at SS and FF
     - pass at all 17 gates
   * - gated share
     - pass; 98.60% of core flops, 16 of 16 SRAMs
   * - SLVT share
     - pass; 15.19% at the top, 2.70% in the partition
   * - self-tests
     - each check fails on its bad input with the expected line

The trunk plan was set from the tree stage's placement estimate, in which the clock wires are taken
as M5. Against the extracted layout that estimate reads about 20% slow, uniformly, so the routed
trunk lands early everywhere while insertion and skew stay inside their limits. The plan stays as
written and the miss is listed; a plan set from a calibrated estimate is the next step.

Scan shift simulation
---------------------

``make scan-shift-top`` on the final netlist of the build of record shifted all eight chains at
once, with the functional clocks running and the PPI, timebase and ring inputs toggling on every
link clock edge (43 minutes in the simulator on 2 threads)::

    chain 0 pass 0: length 7568 inverted 0, 0 of 30593 cycles wrong
    SCAN SHIFT PASS: 8 chains of the top, lengths 7568 7568 7568 7568 7568 7568 7568 7567

The partition's four chains (1,556 to 1,557 flops) pass with its clock pins skewed in both orders,
and the self-test, which swaps two scan inputs in a copy of the partition's netlist, fails as it
must.
