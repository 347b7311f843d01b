Runs
====

Each row is a run that decided something. Timing is at SS, 0.63 V, 100 C with 5% OCV and the
specification's uncertainty; before clock tree synthesis the clocks are ideal. Figures that rest on
the SRAM's typical-only view are estimates. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - 1
     - port, ``WC_ENTRIES`` = 4
     - 4239c5a
     - placement
     - +45.9
     - 0
     - +49.4
     - not routed
     - not routed
     - 3,775 um2 of cells, 64.1%
     - 001-first-synthesis
   * - 2
     - top, first synthesis
     - 4239c5a
     - synthesis
     - -176.7 (estimate)
     -
     -
     -
     -
     - 60,919 cells
     - 002-top-area
   * - 3
     - port, ``WC_ENTRIES`` = 8
     - 89085f4
     - placement
     - +38.8
     - 0
     - +60.0
     - not routed
     - not routed
     - 4,157 um2 of cells, 64% of 117.18 x 58.59 um
     - 001-first-synthesis
   * - 4
     - top, after the area cut and the column fix
     - see record
     - placement
     - +61.4
     - 0
     - +9.8
     - not routed
     - not routed
     - 87,777 um2 with macros, 75%; die 502.20 x 232.47 um
     - 002-top-area
   * - 5
     - port, sign-off of lock, design, bench, coverage and mutants
     - 8c249ed
     - RTL
     -
     -
     -
     -
     -
     - coverage 99.82% of lines, 98.55% of branches; mutants 29 of 30, 20 of 20
     - 003-mutant-baseline
   * - 6
     - top, sign-off of lock, design, bench and mutants (landing checks on a clean clone)
     - 13efdfc
     - RTL
     -
     -
     -
     -
     -
     - mutants 22 of 30 (bar 26), 16 of 20 (bar 14)
     - 004-top-mutants
   * - 7
     - port, routed, one whole sign-off run
     - ab20406
     - routed, GDS
     - +44.5 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0 router violations; DRC passes (stock markers not judged)
     - 4,217 um2 of cells, 66%
     - 005-port-routed-signoff
   * - 8
     - port, rebuilt, second whole sign-off run, then slack with the link-to-ring bound
     - see record
     - routed, GDS
     - -161.9, then +52.1
     - one endpoint, then 0
     - +10.1, then +9.3
     - 0
     - DRC and LVS pass
     - 4,251 um2 of cells
     - 005-port-routed-signoff
   * - 9
     - port, third whole sign-off run, with the run record
     - c8345b3
     - routed, GDS
     - +52.1 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - DRC and LVS pass
     - 4,245 um2 of cells, 65.8%
     - 006-port-signoff-pass
   * - 10
     - top, first routed layout, whole sign-off stopped after 14 checks
     - ba15727 with the pin and core-inset changes of 6dbf206 not yet committed
     - routed with 106 router violations, GDS
     - -919.2 (sign-off)
     - 24.75 ns over 122 endpoints
     - -0.6 (sign-off, FF)
     - 0
     - 106 router violations (shorts at partition edge pins); LVS found 6 shorts
     - die 502.20 x 260.01 um
     - 007-top-routed-signoff
   * - 11
     - top, clean route, second whole sign-off run
     - 6dbf206
     - routed, GDS
     - -17.6 (sign-off)
     - 26 endpoints, 216.5 ps in all
     - +6.9 (sign-off)
     - 0
     - 0 router violations; DRC failed M6.W.2 and V7.M7.EN.1 on grid via stacks
     - die 502.20 x 260.01 um
     - 007-top-routed-signoff
   * - 12
     - top, build of record, whole sign-off with the run record, and the own checks
     - 2b7f304 (configuration of a66c6a5)
     - routed, GDS, SIGNOFF PASS
     - 0.0 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - DRC and LVS pass; IR 1.30%
     - die 502.20 x 260.01 um, 67.9%
     - 007-top-routed-signoff
   * - 13
     - top, tree stage reads the extraction rules, plan rewritten from it
     - 13d17fe
     - routed (scratch build)
     - 0.0 (flow, lockup latches borrowing)
     - 0
     - +9.5 (flow, FF)
     - 0
     - 0 router violations; trunk within 4.2 ps of its plan
     - die 502.20 x 260.01 um
     - 008-closure
   * - 14
     - top, no crosstalk cures, partition-chain lockups on the ungated branch, scan_clk spine whole
     - 19e0837
     - routed (scratch build)
     - +86.6 (flow)
     - 0
     - +9.4 (flow, FF)
     - 0
     - 0 router violations; electrical repair buffers 12,617 to 632; core_clk skew 43.1 ps
     - die 502.20 x 260.01 um
     - 008-closure
   * - 15
     - both levels, extraction rules at every stage (not kept)
     - 19e0837 with the rules in every read script
     - routed (scratch build)
     - +98.5 top, +38.2 partition (flow)
     - 0
     - +9.7 (flow, FF)
     - 0
     - 0 router violations; top setup repair buffers 19,912 to 19,487
     - die 502.20 x 260.01 um
     - 008-closure
   * - 16
     - top, bank pair regions for global placement
     - a488c62
     - routed (scratch build)
     - +102.2 (flow)
     - 0
     - +9.3 (flow, FF)
     - 0
     - 0 router violations; no early-fed gate; core_clk skew 27.8 ps; trunk within 1.4 ps
     - die 502.20 x 260.01 um
     - 008-closure
   * - 17
     - both levels, clean build of record: make signoff with the run record on a fresh clone
     - a488c62
     - routed, GDS, SIGNOFF PASS at both levels
     - +112.9 top, +52.1 partition (sign-off)
     - 0
     - +7.8 top, +9.3 partition (sign-off, FF)
     - 0
     - DRC and LVS pass; IR 1.30% top, 0.19% partition; own checks and scan shift pass
     - die 502.20 x 260.01 um, 67.5%; partition 65.8%
     - 008-closure
   * - 18
     - partition, release bars on run 17's build
     - a488c62
     - SIGNOFF PASS with --release (28 passed, record 16 of 16)
     - +52.1 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - as run 17
     - as run 17
     - 008-closure
   * - 19
     - top, release bars on run 17's build
     - a488c62
     - SIGNOFF PASS with --release (30 passed, record 18 of 18)
     - +112.9 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - as run 17
     - as run 17
     - 008-closure

The RTL is frozen as of commit 40ff4de, the last change to ``rtl/``; runs 9 to 19 all use it.
