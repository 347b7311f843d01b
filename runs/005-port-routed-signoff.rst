Port routed and signed off once
===============================

The partition went from its placed database through scan stitching, clock trees, global and
detailed routing, fill, the GDS merge and its views at SS, TT and FF (make ``stitch-port``,
``cts-port``, ``route-port``, ``gds-port``, ``routed-views-port``; about 65 s from the netlist on 8
cores), and then through one whole ``signoff run signoff/dtrig_port.toml`` (11 min 50 s on 8 cores)
on commit ab20406's flow with the earlier clock buffer list.

The four chains hold 1,556, 1,556, 1,556 and 1,555 flops, with four DLLx1 lockup latches where a
chain passes from the link or ring tree to the core tree. Global routing had no overflow (the
tightest gcell at 67%), and detailed routing ended with no violation.

.. list-table:: Clock trees, routed and extracted at SS with 5% OCV (flow reports)
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - target
   * - ``core_clk``
     - 158.0 to 192.5 ps, mean 173.1 ps
     - 25.3 ps
     - internal latency 170 +/- 20 ps
   * - ``lnk_clk``
     - 151.7 to 185.3 ps
     - 24.4 ps
     - at most 350 ps and 80 ps
   * - ``ring_clk``
     - 82.7 to 104.9 ps
     - 13.7 ps
     -

The tree that sign-off judged used BUFx4 to BUFx12f with a BUFx16f root and landed ``core_clk`` at a
mean of 148 ps, under the plan's 150 ps. The flow now builds it from BUFx3 and BUFx4 with a BUFx8 root
(574 clock buffers, up from 161), which gives the table above.

Sign-off's verdict::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 15753 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    PASS  crossings    10 of 10 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      4 of 22 items passed
            fail synth/test=video: fails from seed1, seed2, seed3, ones: BENCH FAIL: RGB888 frame:
            1 evt_ecc_err pulses, expected 0
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: core_idle high
            with a valid or pulse output high (at 0)
    FAIL  sdc          20 of 22 items passed
            fail input_delay/shift: core_rst_n, lnk_rst_n, ppi_rx_active[0] and 50 more: [0.2617, 1.862]
            ns against the mean clock arrival at SS (min at most 0.4, max at least 2)
    ERROR record       runs/signoff.csv has no row for dtrig_port
    figures: synth_cells=24365 cell_area_um2=4217.4 power_mw=8.1844 setup_slack_ns=0.044539
             hold_slack_ns=0.009462
    SIGNOFF FAIL dtrig_port (not signed off): 25 passed; failed: gatesim, sdc, record

Static IR drop was 0.33% on VDD and 0.30% on VSS against the partition's 0.5%, with the supplies
ideal at the M6 pins.

Diagnosis and fixes
-------------------

- gatesim: the same failures appear in RTL simulation from a random start, so some registers that
  change behaviour are not cleared by reset, and the bench's per-cycle checkers also judge outputs
  before reset has acted. Both are being fixed at the cause.
- sdc, shift mode: the tester budgets were written with ``-clock scan_clk``, so against the
  propagated tree they fell 138 ps short of the limits. The shift SDC now uses ``at_mean_arrival``
  like the functional one.
- record: ``runs/signoff.csv`` is written by the first sign-off run that passes.

What was not run: the scan shift simulation through the chains, flat timing with the top, and a
second whole run on the new clock buffer list (a partial run of 18 layout, timing and logic checks
on it passed except the same two sdc items, with setup +82.4 ps and hold +9.6 ps).

Second whole run
----------------

After those fixes the partition was rebuilt from its RTL to GDS and run again whole
(``signoff run signoff/dtrig_port.toml --record``, 12 min 30 s on 10 cores)::

    PASS  gatesim      22 of 22 items passed
    PASS  sdc          22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  slack        27 of 30 items passed
            fail setup/func/SS: -0.1619 ns (at least 0), scan_lockup_1_0/Q to
            u_ring_reset.stage1$_DFF_P_/SI; 1 of 12458 endpoints miss
    figures: synth_cells=24452 cell_area_um2=4250.7 power_mw=8.6082 setup_slack_ns=-0.1619
             hold_slack_ns=0.01011
    SIGNOFF FAIL dtrig_port (not signed off): 26 passed; failed: slack

The new chain order put a lockup latch on the link tree in front of a ring-clock flop's scan input.
The functional SDC bounded every crossing but the link-to-ring one, which only the chains have, so
the hop was timed as a path between two clocks of unrelated periods. It is now bounded like the
other crossings (one core period, no hold). The recorded figures were not kept, because they come
from the failing run.

On the rebuilt layout with that bound, ``--only slack,exceptions,constrained,sdc`` passed every item,
with setup +52.1 ps and hold +9.3 ps (``setup_slack_ns=0.052135 hold_slack_ns=0.009284``). A third
whole run has not been made.
