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
   * - 20
     - top, repair cells of run 17 classed by net, each large class timed without its buffers
     - a42cc85 on run 17's build
     - report
     - as run 17
     - 0
     - as run 17
     - as run 17
     - -
     - 23,372 setup repair and scan_en buffers, 3,550 rebuilt cells in 111 classes
     - 009-area-recovery
   * - 21
     - top, no resize kept from timed placement
     - scratch build
     - global route
     - -35.2 (flow)
     - -138.6
     - -
     - 17,256 tracks over capacity
     - not routed
     - 63,956 cells at repair
     - 009-area-recovery
   * - 22
     - top, run 21 with each pair region on its partition's side
     - scratch build
     - global route
     - -99.6 (flow)
     - -678.9
     - -
     - 15,293
     - not routed
     - 67,347 cells at repair
     - 009-area-recovery
   * - 23
     - top, run 21 without pair regions
     - scratch build
     - routed
     - +50.6 (flow)
     - 0
     - +10.1 (flow, FF)
     - 2,153, all with free tracks
     - 0 router violations
     - 61,578 cells
     - 009-area-recovery
   * - 24
     - top, run 21 with regions for registers only
     - scratch build
     - global route
     - -228.3 (flow)
     - -3049.0
     - -
     - 32,052
     - not routed
     - 72,064 cells at repair
     - 009-area-recovery
   * - 25
     - top, no pair regions, resize kept
     - scratch build
     - global route
     - +77.5 (flow)
     - 0
     - -
     - 428
     - not routed
     - 64,664 cells at repair; three early-fed gates
     - 009-area-recovery
   * - 26
     - top, run 23 with a compare engine region
     - scratch build
     - global route
     - +79.4 (flow)
     - 0
     - -
     - 2,026
     - not routed
     - 62,275 cells at repair
     - 009-area-recovery
   * - 27
     - top, run 23 with a 120 ps setup margin after the tree
     - scratch build
     - routed
     - +92.9 (flow)
     - 0
     - +10.1 (flow, FF)
     - 2,682
     - 0 router violations
     - 63,631 cells
     - 009-area-recovery
   * - 28
     - top, run 23 with 10 um strips
     - scratch build
     - global route stopped (GRT-0232)
     - -
     - -
     - -
     - 45,125
     - not routed
     - die 502.20 x 232.47 um
     - 009-area-recovery
   * - 29
     - top, run 23 with 16 um strips
     - scratch build
     - global route
     - -66.5 (flow)
     - -613.5
     - -
     - 31,577
     - not routed
     - die 502.20 x 244.35 um
     - 009-area-recovery
   * - 30
     - top, run 23 with 20 um strips
     - scratch build
     - routed
     - +48.8 (flow)
     - 0
     - +10.5 (flow, FF)
     - 1,462, all with free tracks
     - 0 router violations
     - 63,247 cells; die 502.20 x 252.45 um
     - 009-area-recovery
   * - 31
     - top, run 30 with long nets priced at M4
     - scratch build
     - routed
     - +82.5 (flow)
     - 0
     - +10.2 (flow, FF)
     - 792
     - 0 router violations
     - 60,134 cells
     - 009-area-recovery
   * - 32
     - top, run 30 with a 140 ps setup margin after the tree
     - scratch build
     - routed
     - +110.3 (flow)
     - 0
     - +9.1 (flow, FF)
     - 1,455
     - 0 router violations
     - 63,753 cells, SLVT 18.4%
     - 009-area-recovery
   * - 33
     - top, run 31 with a 130 ps setup margin after the tree
     - scratch build
     - routed
     - +76.2 (flow)
     - 0
     - +9.5 (flow, FF)
     - 845
     - 0 router violations
     - 62,123 cells
     - 009-area-recovery
   * - 34
     - top, run 31 with 16 um strips
     - scratch build
     - detailed route, with violations
     - -
     - -
     - -
     - 29,738
     - 274 router violations
     - die 502.20 x 244.35 um
     - 009-area-recovery
   * - 35
     - top, run 31 with M4 pricing at the scan chain stage (not kept)
     - 9fc5fb6 with the chain stage priced at M4
     - routed
     - +31.0 (flow)
     - 0
     - +10.7 (flow, FF)
     - 1,268
     - 0 router violations
     - 61,818 cells
     - 009-area-recovery
   * - 36
     - top, run 31 with the SRAM read data unbuffered
     - scratch build
     - routed
     - +104.3 (flow)
     - 0
     - +9.0 (flow, FF)
     - 932
     - 0 router violations
     - 61,085 cells
     - 009-area-recovery
   * - 37
     - top, run 36 with sizing only at the placement repair
     - 9fc5fb6
     - routed; sign-off slack PASS, electrical FAIL (49 SE pins over the slew limit)
     - +93.3 (flow)
     - 0
     - +9.5 (flow, FF)
     - 702
     - 0 router violations
     - 56,063 cells
     - 009-area-recovery
   * - 38
     - both levels, clean build of record: make signoff with the run record on a fresh clone
     - 9b72a94
     - routed, GDS, SIGNOFF PASS at both levels
     - +107.8 top, +52.1 partition (sign-off)
     - 0
     - +9.5 top, +9.3 partition (sign-off, FF)
     - 0
     - DRC and LVS pass; IR 1.35% top, 0.19% partition; own checks and scan shift pass
     - die 502.20 x 252.45 um, 68.7%; 56,133 cells; partition as run 17
     - 009-area-recovery
   * - 39
     - partition, release bars on run 38's build
     - 9b72a94
     - SIGNOFF PASS with --release (28 passed, record 16 of 16)
     - +52.1 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - as run 38
     - as run 38
     - 009-area-recovery
   * - 40
     - top, release bars on run 38's build
     - 9b72a94
     - no verdict: the machine was shut down during the run
     - -
     - -
     - -
     - -
     - -
     - -
     - 009-area-recovery
   * - 41
     - both levels, clean build of record on a new machine: make signoff with the run record on a fresh clone
     - 7801fb6
     - routed, GDS, SIGNOFF PASS at both levels; final layouts byte for byte those of run 38
     - +107.8 top, +52.1 partition (sign-off)
     - 0
     - +9.5 top, +9.3 partition (sign-off, FF)
     - 0
     - DRC and LVS pass; IR 1.35% top, 0.19% partition; own checks and scan shift pass
     - die 502.20 x 252.45 um, 68.7%; 56,133 cells; partition as run 17
     - 009-area-recovery
   * - 42
     - partition, release bars on run 41's build
     - 7801fb6
     - SIGNOFF PASS with --release (28 passed, record 16 of 16)
     - +52.1 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - as run 41
     - as run 41
     - 009-area-recovery
   * - 43
     - top, release bars on run 41's build
     - 7801fb6
     - SIGNOFF PASS with --release (30 passed, record 18 of 18)
     - +107.8 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - as run 41
     - as run 41
     - 009-area-recovery
   * - 44
     - both levels, hand-off set of run 41's build: make handoff handoff-check handoff-selftest handoff-model
     - 7801fb6
     - hand-off set written; standalone constraints within 0.0 ps of the sign-off's port slacks in 12 of 12 level, mode and corner runs; self-test failed on its 3 bad inputs
     - -
     - -
     - -
     - -
     - -
     - model within 0.8 ps of the flat layout once derated
     - 009-area-recovery
   * - 45
     - top, holdoff ECO on run 41's routed top, first to GDS
     - 4d0dbef
     - routed, GDS; 960 cells added, 443 removed
     - +71.7 (flow's report; 1.1 +93.9)
     - 0
     - +9.6 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 46
     - top, ECO with isolation buffers on nets with three new loads or more
     - 4d0dbef
     - routed, GDS; 1,003 added, repair 281
     - +77.5 (flow)
     - 0
     - +9.6 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 47
     - top, ECO with the unchanged nets of 1.1 dont_touch in repair
     - 4d0dbef
     - routed, GDS; repair 76
     - +79.4 (flow)
     - 0
     - +9.6 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 48
     - top, ECO with an isolation buffer on every net of 1.1 that the patch reads; its first sign-off
     - 4d0dbef
     - routed, GDS; 1,367 added; sign-off failed frozen (13 cells moved a site), parasitics and power (227 nets named apart), electrical (28 scan enable pins at 0.3726 ns)
     - +92.0 (flow)
     - 0
     - +9.6 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 49
     - top, ECO with names escaped, start cells locked through repair, test input trees repaired
     - a598524
     - routed, GDS; sign-off passed every check that ran up to the DRC, which was stopped to free the machine
     - +91.8 (flow); worst start-path loss 53.8 ps
     - 0
     - +9.6 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 50
     - top, ECO with isolation buffers where their nets' removed loads were
     - scratch
     - routed, GDS; rejected
     - +90.2 (flow); worst start-path loss 99.9 ps
     - 0
     - +9.6 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 51
     - top, ECO with isolation buffers at their drivers
     - fd65f93
     - routed, GDS; kept
     - +89.6 (flow); worst start-path loss 48.0 ps
     - 0
     - +9.2 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 52
     - top, ECO with at most two added flops a clock leaf
     - scratch
     - routed, GDS; rejected
     - +92.5 (flow); worst start-path loss 52.5 ps
     - 0
     - +9.1 (flow, FF)
     - 0
     - router 0
     - as run 41
     - 010-holdoff-eco
   * - 53
     - both levels and the ECO, clean build of record of release 1.2: make signoff with the run record on a fresh clone
     - fd65f93
     - routed, GDS, SIGNOFF PASS at the partition (27), release 1.1's top (29, final DEF as run 41) and the ECO'd top (30)
     - +103.4 ECO'd top, +107.8 release 1.1 top, +52.1 partition (sign-off)
     - 0
     - +9.0 ECO'd top, +9.5, +9.3 (sign-off, FF)
     - 0
     - DRC and LVS pass; own checks on both tops, scan shift and the four-state reset check pass
     - ECO: 1,424 cells added, 443 removed, 0 moved, 2,788 nets rerouted; 57,090 cells
     - 010-holdoff-eco
   * - 54
     - partition, release bars on run 53's build
     - fd65f93
     - SIGNOFF PASS with --release (28 passed, record 16 of 16)
     - +52.1 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - as run 53
     - as run 53
     - 010-holdoff-eco
   * - 55
     - ECO'd top, release bars on run 53's build, with the goal on rerouted nets
     - 625c178
     - SIGNOFF PASS with --release (31 passed, goals 7 of 7, record 19 of 19)
     - +103.4 (sign-off)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - as run 53
     - as run 53
     - 010-holdoff-eco
   * - 56
     - partition and ECO'd top, hand-off set of run 53's build: make handoff handoff-check handoff-selftest handoff-model
     - 625c178
     - hand-off set of the partition and the ECO'd top written; standalone constraints within 0.0 ps of the sign-off's port slacks in 12 of 12 runs; self-test failed on its 3 bad inputs
     - -
     - -
     - -
     - -
     - -
     - model within 0.8 ps of the flat layout once derated
     - 010-holdoff-eco
   * - 57
     - landing checks: .ci/run with an empty HOME on a fresh clone, beside run 53
     - 841dd34
     - 16 of 16 steps passed in 1,640 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 010-holdoff-eco
   * - 58
     - landing checks on a fresh clone of the documents' commit, beside run 56
     - 9a88d2b
     - 16 of 16 steps passed in 1,186 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 010-holdoff-eco
   * - 59
     - top, release 2.0 base: spares at their regions' centres, legalized; and the same build without spares
     - d610f40 + work tree
     - routed
     - +39.9 with spares, +64.2 without (flow, SS)
     - 0
     - +23.3 (flow, SS)
     - 0
     - 0 router violations
     - 61,210 cells (flow count)
     - 011-second-base
   * - 60
     - top, spares on free sites nearest their centres
     - d610f40 + work tree
     - routed
     - +57.6 worst flop path (flow, SS); placement stage as without spares (+42.9)
     - 0
     - +25.3 (flow, SS)
     - 0
     - 0 router violations
     - as run 59
     - 011-second-base
   * - 61
     - first metal-only change (STATUS bit 1) on run 60's base, one spare group for the core side
     - d610f40 + work tree
     - routed, frozen not run
     - -105.2 (flow, SS): the clear through spares 50 and 88 um away
     - -105.2
     - +25.3
     - 0
     - 0 router violations
     - 12 spares used, no cell added
     - 012-status-metal-change
   * - 62
     - base with four core-side groups, and the change on it
     - d610f40 + work tree
     - routed; the change's frozen check passed (0 added, removed, resized, moved; 88 nets rerouted)
     - +40.3 base and change (flow, SS)
     - 0
     - +19.3 (flow, SS)
     - 0
     - 0 router violations
     - 58 groups at the top, 10 in the partition
     - 011-second-base, 012-status-metal-change
   * - 63
     - base with the top's repair margin at 80 ps: partition and top sign-off, the change's function, equivalence, crossings and gate-level groups, own checks on both tops, landing checks beside run 64
     - 1a61e2c to a7a7634
     - routed; sign-off: partition 26 passed (DRC and LVS on a GDS streamed before its last layout), top 28 passed (levels, record), the change's groups passed
     - +89.0 top, +44.1 partition (sign-off)
     - 0
     - +5.9 top, +10.0 partition (sign-off, FF)
     - 0
     - DRC and LVS pass at the top
     - 61,638 cells (flow count), SLVT 16.9%
     - 011-second-base
   * - 64
     - both levels and the change, clean build of record of release 2.0: make signoff with the run record on a fresh clone
     - a7a7634
     - routed, GDS, SIGNOFF PASS at the partition (27), the base top (29) and the changed top (30, goals 9 of 9); exit status 2 for the placed-cell report alone (mended in aad50d1, then passed)
     - +89.0 base and changed top, +44.1 partition (sign-off)
     - 0
     - +5.9 tops, +10.0 partition (sign-off, FF)
     - 0
     - DRC and LVS pass; own checks on both tops, scan shift and the four-state reset check pass
     - 61,614 cells, 9,033.5 um2; change: 0 cells added or moved, 63 nets rerouted
     - 011-second-base, 012-status-metal-change
   * - 65
     - partition, release bars on run 64's build
     - 0cb4a16
     - SIGNOFF PASS with --release (28 passed, record 16 of 16)
     - +44.1 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - as run 64
     - as run 64
     - 012-status-metal-change
   * - 66
     - changed top, release bars on run 64's build
     - f8b06fd
     - SIGNOFF PASS with --release (31 passed, goals 9 of 9, record 18 of 18)
     - +89.0 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - as run 64
     - as run 64
     - 012-status-metal-change
   * - 67
     - partition and changed top, hand-off set of run 64's build: make handoff handoff-check handoff-selftest handoff-model
     - f8b06fd
     - hand-off set of the partition and the changed top written; standalone constraints within 0.0 ps of the sign-off's port slacks in 12 of 12 runs; self-test failed on its 3 bad inputs
     - -
     - -
     - -
     - -
     - -
     - model within 1.0 ps of the flat layout once derated
     - 012-status-metal-change
   * - 68
     - landing checks: .ci/run with an empty HOME on a fresh clone, beside run 64
     - a7a7634
     - 16 of 16 steps passed in 1,518 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 012-status-metal-change
   * - 69
     - landing checks on a fresh clone, the machine idle but for the hand-off check's one thread
     - 50d1c60
     - 16 of 16 steps passed in 1,229 s (top mutants 1,039 s, the changed top's 866 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - 012-status-metal-change
   * - 70
     - partition at 800 ps, working build: the flow with the grade's constraints, then sign-off's slack, clocks and electrical of dtrig_port_1250
     - 5f7bccc
     - routed; slack, clocks and electrical pass
     - +63.6 flow, +68.7 sign-off
     - 0
     - +10.3 flow, +10.1 sign-off (FF)
     - 0
     - 0
     - 27,355 cells, 4,267.8 um2; placed classes all at +35.6 or more
     - 013-speed-grade
   * - 71
     - top at 800 ps, first build, then sign-off's slack of dtrig_top_1250 and the flat check
     - df5d2d1
     - routed; sign-off slack passes, flat hold fails
     - +37.4 flow, +44.0 sign-off (u_port7/scan_out[2] into scan_lockup_7_48), +38.7 flat
     - 0
     - +5.0 flow, +3.8 sign-off, -3.4 flat (tbase into now)
     - 0
     - 0
     - placed classes all at +40.1 or more
     - 013-speed-grade
   * - 72
     - top: the scan-out links bounded to 2 ns, hold margin 20 ps for every path
     - ebc2b8d (uncommitted settings)
     - routed
     - +100.7 flow, +63.6 flat
     - 0
     - +9.2 flow, +0.3 flat
     - 0
     - 0
     - 4,018 hold buffers (release 2.0: 1,419)
     - 013-speed-grade
   * - 73
     - top as run 72 with a repair margin of 60 ps (scratch)
     - ebc2b8d (uncommitted settings)
     - routed
     - +49.9 flow
     - 0
     - +10.3 flow
     - 0
     - 0
     - 1,870 setup repair buffers against 3,915
     - 013-speed-grade
   * - 74
     - top: hold margin 10 ps, 30 ps of hold uncertainty at the 48 timebase registers in repair, margin 80 ps; sign-off slack of dtrig_top_1250 and the flat check
     - ebc2b8d
     - routed; sign-off slack and flat pass
     - +77.1 flow, +83.3 sign-off, +63.6 flat
     - 0
     - +7.9 flow, +7.2 sign-off, +2.9 flat
     - 0
     - 0
     - 1,968 hold buffers; 72,173 placed instances
     - 013-speed-grade
   * - 75
     - top as run 74 with a repair margin of 60 ps (scratch)
     - ebc2b8d (uncommitted settings)
     - routed
     - +63.2 flow
     - 0
     - +9.4 flow
     - 0
     - 0
     - 72,143 placed instances, SLVT 17.32% against 17.40%
     - 013-speed-grade
   * - 76
     - partition, whole sign-off of dtrig_port_1250 on the working build
     - c52c09d
     - SIGNOFF FAIL: exceptions (the link-to-ring hop matched no path) and record (no row yet); 26 passed
     - +68.7
     - 0
     - +10.1
     - 0
     - 0
     - power 9.25 mW, IR 0.22%
     - 013-speed-grade
   * - 77
     - exceptions, sdc and constrained of both levels at 1,250 MHz after the hop exception left, clocks at the top
     - 399b937
     - all pass
     - -
     - -
     - -
     - -
     - -
     - exceptions 17 (partition), 19 (top)
     - 013-speed-grade
   * - 78
     - top grid: a second M8 pair over each partition row; power and IR of the top at 1,250 MHz with each partition at 9.25 mW; grid, routing and drc
     - 0c644bc
     - routed; grid, routing, drc pass
     - +70.1 flow
     - 0
     - +6.7 flow
     - M7 12 (was 16), total 2,611 (2,337)
     - 0
     - IR 1.50% -> 1.05% at 1,250 MHz; power 135.1 mW
     - 013-speed-grade
   * - 79
     - landing checks: .ci/run with an empty HOME on a fresh clone, the machine loaded (load average 17 of 15 cores)
     - e970b27
     - 14 of 14 steps passed in 809 s (top mutants 809 s, started first)
     - -
     - -
     - -
     - -
     - -
     - top mutants 26 of 30, 16 of 20; partition 29 of 30, 20 of 20
     - 013-speed-grade
   * - 80
     - both levels, clean build of record of release 3.0: make signoff with the run record on a fresh clone, 11:18:06 to 13:00:12 UTC
     - e49ece5
     - routed, GDS; SIGNOFF PASS at dtrig_port (27), dtrig_top (29), dtrig_port_1250 (27); dtrig_top_1250 stopped with power and ir in error (its partition's run folder emptied by run 82); own checks, scan shift and the four-state reset check pass
     - +157.6 partition, +156.8 top at 1,125 MHz; +68.7 partition at 1,250 MHz (sign-off)
     - 0
     - +10.1 partition, +7.0 top (FF)
     - 0
     - DRC and LVS pass
     - top 62,010 cells, 9,345.3 um2, wire 1,092,759 um; partition 27,355 cells
     - 013-speed-grade
   * - 81
     - partition, release bars at 1,125 MHz on run 80's build: signoff run signoff/dtrig_port.toml --release
     - 01161a7
     - SIGNOFF PASS, 28 passed, the run record 16 of 16
     - +157.6
     - 0
     - +10.1
     - -
     - -
     - power 8.35 mW, IR 0.20%
     - 013-speed-grade
   * - 82
     - partition, release bars at 1,250 MHz on run 80's build: signoff run signoff/dtrig_port_1250.toml --release
     - 16f8b68
     - SIGNOFF PASS, 28 passed, the run record 16 of 16
     - +68.7
     - 0
     - +10.1
     - -
     - -
     - power 9.25 mW, IR 0.22%
     - 013-speed-grade
   * - 83
     - top, release bars at 1,125 MHz on run 80's build: signoff run signoff/dtrig_top.toml --release
     - 147aa39
     - SIGNOFF PASS, 30 passed, the run record 18 of 18
     - +156.8
     - 0
     - +7.0
     - 0
     - DRC and LVS pass
     - power 128.2 mW, IR 0.95%
     - 013-speed-grade
   * - 84
     - top at 1,250 MHz signed off again on run 80's build, with the run record: signoff run signoff/dtrig_top_1250.toml --record
     - 147aa39
     - SIGNOFF PASS, 29 passed
     - +67.9
     - 0
     - +7.0
     - 0
     - DRC and LVS pass
     - power 135.8 mW (links at 90%), IR 1.05%
     - 013-speed-grade
   * - 85
     - top, release bars at 1,250 MHz on run 80's build: signoff run signoff/dtrig_top_1250.toml --release, own output folder
     - bf9f311
     - not finished: 24 checks passed by 14:59 UTC (lock to ir); routing, drc and mutants still running when the release was landed, and the run ended with that session; release 3.1 replaced the layout before it was run again
     - +67.9 (its slack check)
     - 0
     - +7.0
     - -
     - -
     - -
     - 013-speed-grade
   * - 86
     - hand-off set of run 80's build at both grades: make handoff handoff-check handoff-selftest handoff-model
     - 147aa39
     - written; standalone constraints of both grades within 0.0 ps of each configuration's sign-off port slacks in 24 of 24 runs; self-test failed on its 3 bad inputs
     - -
     - -
     - -
     - -
     - -
     - model within 0.5 ps of the flat layout once derated
     - 013-speed-grade
   * - 87
     - partition mutants with the link, rate and ring repairs merged: signoff run signoff/dtrig_port.toml --only mutants
     - ce7d39d
     - mutants FAIL: 25 of 30 (bar 26), control pass
     - -
     - -
     - -
     - -
     - -
     - survivors in the write queue's room, the deskew bypass, the products' freshness and two in decode
     - 014-function-repairs
   * - 88
     - both levels, first flow of the repaired RTL (working build)
     - 0e35740
     - partition routed; top stopped in its grid script
     - -
     - -
     - -
     - -
     - -
     - partition outline 117.72 x 58.86 um from its cell area, over the die-area goal of 6,866 um2
     - 014-function-repairs
   * - 89
     - both levels with the partition's outline frozen at 217 rows (working build), then the own checks
     - 132817a
     - routed, GDS; own checks pass (placed-cell report after its tie-cell kind, ea83cba)
     - +50.6 partition, +46.3 top (flow, 800 ps); flat +44.0
     - 0
     - +10.9 partition, +6.1 top
     - 0
     - 0 router violations
     - partition 117.18 x 58.59 um, 62.4% at the floorplan
     - 014-function-repairs
   * - 90
     - top mutants on the merged repairs: signoff run signoff/dtrig_top.toml --only mutants
     - 0e35740
     - mutants PASS
     - -
     - -
     - -
     - -
     - -
     - 27 of 30, 17 of 20
     - 014-function-repairs
   * - 91
     - partition mutants after the bench additions: signoff run signoff/dtrig_port.toml --only design,bench,coverage,mutants
     - 45cd32e
     - PASS
     - -
     - -
     - -
     - -
     - -
     - 28 of 30, 20 of 20; 99.82% of lines, 99.28% of branches
     - 014-function-repairs
   * - 92
     - both levels, clean build of record of release 3.1: make signoff (first with --record --release, which the sign-off refuses, then with --record on the same build) on a fresh clone
     - ebcb161
     - routed, GDS; SIGNOFF PASS at dtrig_port (27), dtrig_top (29), dtrig_port_1250 (27), dtrig_top_1250 (29); own checks, self-tests, ring reset bench, scan shift (top 7,545 + 7 x 7,544; partition 1,549, 1,548, 1,549, 1,548) and reset-x PASS
     - +144.4 partition, +96.5 top at 1,125 MHz; +55.5 partition, +52.0 top at 1,250 MHz (sign-off)
     - 0
     - +10.8 partition, +5.0 top (FF)
     - 0
     - DRC and LVS pass
     - top 61,819 cells, 9,095.5 um2, wire 1,174,095 um; partition 27,556 cells
     - 014-function-repairs
   * - 93
     - landing checks: make test's script with an empty HOME on a fresh clone, pinned to 3 cores beside run 92
     - ebcb161
     - 15 of 15 steps passed in 2,399 s
     - -
     - -
     - -
     - -
     - -
     - top mutants 27 of 30, 17 of 20; partition 28 of 30, 20 of 20
     - 014-function-repairs
   * - 94
     - top, release bars at 1,250 MHz on run 92's build: signoff run signoff/dtrig_top_1250.toml --release, own output folder
     - ebcb161
     - SIGNOFF PASS, 30 passed, the run record 18 of 18
     - +52.0
     - 0
     - +5.0
     - -
     - -
     - power 135.7 mW (links at 90%), IR 1.06%
     - 014-function-repairs
   * - 95
     - partition, release bars at 1,125 MHz on run 92's build: signoff run signoff/dtrig_port.toml --release, own output folder
     - ebcb161
     - SIGNOFF PASS, 28 passed, the run record 16 of 16
     - +144.4
     - 0
     - +10.8
     - -
     - -
     - power 8.38 mW, IR 0.30%
     - 014-function-repairs
   * - 96
     - partition, release bars at 1,250 MHz on run 92's build: signoff run signoff/dtrig_port_1250.toml --release, own output folder
     - ebcb161
     - SIGNOFF PASS, 28, the run record 16 of 16
     - +55.5
     - 0
     - +10.8
     - -
     - -
     - power 9.28 mW, IR 0.33%
     - 014-function-repairs
   * - 97
     - top, release bars at 1,125 MHz on run 92's build: signoff run signoff/dtrig_top.toml --release, own output folder
     - ebcb161
     - not finished: started at 02:57:25 UTC and stopped before it ended; run again as run 98
     - -
     - 0
     - -
     - -
     - -
     - -
     - 014-function-repairs
   * - 98
     - top, release bars at 1,125 MHz on run 92's build, run 97 again: signoff run signoff/dtrig_top.toml --release, own output folder
     - ebcb161
     - SIGNOFF PASS, 30 passed, the run record 18 of 18
     - +96.5
     - 0
     - +5.0
     - -
     - -
     - power 128.1 mW, IR 0.96%
     - 014-function-repairs
   * - 99
     - hand-off set of run 92's build at both grades: make handoff handoff-check handoff-selftest handoff-model, 4 threads (stopped at 02:58 UTC, resumed at 03:47 UTC)
     - ebcb161
     - written; standalone constraints of both grades within 0.0 ps of each configuration's sign-off port slacks in 24 of 24 runs; self-test failed on its 3 bad inputs
     - -
     - -
     - -
     - -
     - -
     - model within 0.9 ps of the flat layout once derated
     - 014-function-repairs
   * - 100
     - landing checks: .ci/run with an empty HOME on a fresh clone, pinned to 11 of the 15 cores beside run 99
     - 9afd04b
     - 15 of 15 steps passed in 859 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 014-function-repairs
   * - 101
     - landing checks: .ci/run with an empty HOME on a fresh clone, nothing else running on the machine
     - bac0f94
     - 15 of 15 steps passed in 755 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 014-function-repairs
   * - 102
     - both levels' benches, fail-before and after: the port r3 run and the top windows run built in Verilator on release 3.1's RTL with the new benches, and every run of both benches on the mended RTL
     - 95d18c8
     - 3.1: port r3 15 errors (119 window ends missing, 1 FIFO overflow, twice), top windows 3 errors (ERRORS 0x01000000, WINDOWS 0x147 against 0x1be); mended: every run BENCH PASS, also with WC_ENTRIES = 2
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 103
     - partition function checks: signoff run signoff/dtrig_port.toml --only lock,design,bench,coverage,mutants
     - 95d18c8
     - PARTIAL, 5 passed
     - -
     - -
     - -
     - -
     - -
     - 28 of 30, 20 of 20; 99.82% of lines, 99.29% of branches
     - 015-flush-rate
   * - 104
     - top function checks: signoff run signoff/dtrig_top.toml --only lock,design,bench,coverage,mutants
     - 2118366
     - PARTIAL, 5 passed
     - -
     - -
     - -
     - -
     - -
     - 29 of 30, 17 of 20; 99.61%, 98.28%
     - 015-flush-rate
   * - 105
     - both levels: make gds-port routed-views-port gds-top on a fresh clone, 8 threads
     - 95d18c8
     - stopped in the partition's scan stitch: a chain would hold both link and ring flops
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 106
     - both levels, flow as run 105
     - 2118366
     - routed; partition +44.4 / +11.2 (800 ps, flow); top missed setup after 2,182 hold buffers at global route
     - -342.0 top (800 ps, flow)
     - -43,112.8
     - -35.4 (FF)
     - 0
     - 0 router violations
     - -
     - 015-flush-rate
   * - 107
     - top from the tree stage with the timed early feed
     - 2118366 and the change of 790141a's tree stage
     - global route -177.7 ps (a long wire in pair 7); stopped in detailed route
     - -177.7 (global route)
     - -685.6
     - -
     - -
     - not routed
     - -
     - 015-flush-rate
   * - 108
     - both levels, partition pins held at release 3.1's places
     - 790141a
     - routed; partition +53.1 / +10.2; top pins and partition LEF pins equal to release 3.1's
     - -23.0 top (800 ps, flow)
     - -198.2
     - +6.0 (FF)
     - 0
     - 0 router violations
     - -
     - 015-flush-rate
   * - 109
     - top with the routed timing repair stage; then make gds-port routed-views-port gds-top on fdc156f built nothing again
     - fdc156f
     - routed, repaired (two rounds kept), GDS
     - +25.2 (800 ps, flow)
     - 0
     - +7.8 (FF)
     - 0
     - 0 router violations
     - -
     - 015-flush-rate
   * - 110
     - trunk plan: make trunk-plan
     - fdc156f
     - plan written: partition pins 283 to 295 ps (SS)
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 111
     - own checks on run 109's build: make -k checks checks-selftest reports reports-selftest report-spares scan-shift-port scan-shift-selftest reset-x, 4 threads
     - fdc156f
     - FAIL: trunk plan at SS, port 6's pin 16.1 ps off the plan (15 allowed); every other check and self-test passed
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 112
     - partition record sign-off: signoff run signoff/dtrig_port.toml --record, 11 threads (the partition's build is byte for byte that of run 115)
     - fdc156f
     - SIGNOFF PASS, 27 passed
     - +147.1
     - 0
     - +10.1
     - -
     - DRC and LVS pass
     - 27,567 cells, 4,281.3 um2, wire 117,735 um; 8.32 mW, IR 0.24%
     - 015-flush-rate
   * - 113
     - top record sign-off on run 109's build
     - fdc156f
     - stopped unfinished once run 111's trunk miss was found
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 114
     - trunk calibration: make trunk-calibration on run 109's build
     - fdc156f
     - east half and column 2 routed 141 um and 182 um (122 um and 138 um on the west); largest difference at a plan point 15.9 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 115
     - top from global route with the trunk nets first (build copied from run 109's)
     - 8279edb
     - routed, repaired (one round kept), GDS; trunk within 5.9 ps of the plan (SS); partition files byte for byte as run 109's
     - +37.2 (800 ps, flow)
     - 0
     - +9.6 (FF)
     - 0
     - 0 router violations
     - -
     - 015-flush-rate
   * - 116
     - rebuild after the routing commands moved into the hook (build copied from run 115's)
     - d012a57
     - final DEFs, netlists, SPEF and views byte for byte as run 115's; the GDS differs only in its dates
     - +37.2 (800 ps, flow)
     - 0
     - +9.6 (FF)
     - 0
     - 0 router violations
     - -
     - 015-flush-rate
   * - 117
     - top, record sign-off at 1,125 MHz (``dtrig_top``)
     - 8279edb
     - SIGNOFF PASS, 29 passed; mutants 27 of 30, 17 of 20
     - +125.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 9,188.5 um2, 127.7 mW
     - 015-flush-rate
   * - 118
     - port, record sign-off at 1,250 MHz (``dtrig_port_1250``)
     - 8279edb
     - SIGNOFF PASS, 27 passed
     - +58.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 9.22 mW
     - 015-flush-rate
   * - 119
     - top, record sign-off at 1,250 MHz (``dtrig_top_1250``)
     - 8279edb
     - SIGNOFF PASS, 29 passed; mutants 30 of 30, 17 of 20
     - +54.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 135.4 mW
     - 015-flush-rate
   * - 120
     - both, own checks at both grades, self-tests, reports, partition scan shift, reset-x
     - 8279edb
     - all pass (flat +126.1/+37.2 ps, trunk within 5.9 ps)
     - +126.1 (flat)
     - -
     - +9.6 (flat)
     - -
     - -
     - -
     - 015-flush-rate
   * - 121
     - top, scan shift simulation
     - 8279edb
     - PASS, 7,545 + 7 x 7,544 flops
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 122
     - port, release bars at 1,125 MHz
     - 8279edb
     - SIGNOFF PASS, 28 passed, record 16 of 16
     - +147.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - -
     - 015-flush-rate
   * - 123
     - port, release bars at 1,250 MHz
     - 8279edb
     - SIGNOFF PASS, 28 passed, record 16 of 16
     - +58.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - -
     - 015-flush-rate
   * - 124
     - top, release bars at 1,125 MHz
     - 8279edb
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - +125.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - -
     - 015-flush-rate
   * - 125
     - top, release bars at 1,250 MHz
     - 8279edb
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - +54.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - -
     - 015-flush-rate
   * - 126
     - both, hand-off set and its checks
     - 8279edb
     - 24 of 24 standalone runs within 0.0 ps; self-test 3 of 3 faults; model within 1.1 ps derated
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 127
     - landing checks on a fresh clone, three cores beside runs 122 to 124
     - 98378d1
     - 15 of 15 in 2,409 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 015-flush-rate
   * - 128
     - both, benches on release 3.2's RTL, d35e5e8's and 34e16eb's; flush cases at WC_ENTRIES 2 to 8
     - 34e16eb
     - 3.2: 85 of 341 window ends and an overflow (port and top); 34e16eb: every run passes
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-next-window
   * - 129
     - port, flow on a fresh clone
     - 92e6f82
     - stopped at the floorplan: 64.6% over the 64% bound
     - -
     - -
     - -
     - -
     - -
     - 4,191.0 um2 with scan
     - 016-next-window
   * - 130
     - both, flow on a fresh clone, not kept
     - d35e5e8
     - GDS of both levels; its RTL failed the six-line windows case
     - -
     - -
     - -
     - -
     - -
     - 63.0%
     - 016-next-window
   * - 131
     - both, flow on a fresh clone with an empty build
     - 34e16eb
     - routed, repaired, GDS; partition +29.8/+9.9, top after one repair round
     - +21.1 (800 ps, flow)
     - 0
     - +9.9 (FF)
     - 0
     - 0 router violations
     - 25,313 cells, 63.0%
     - 016-next-window
   * - 132
     - top, trunk plan from the tree stage
     - 99cd5d7
     - plan file written: partition gates 259 to 271 ps, pins 292 to 307 ps at SS
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-next-window
   * - 133
     - both, own checks on run 131's build
     - 99cd5d7
     - FAIL: flat setup at 800 ps -0.8 ps at trig_time[7]; the rest pass
     - -0.8 (flat, 800 ps)
     - -0.8
     - +9.9 (flat, FF)
     - -
     - -
     - -
     - 016-next-window
   * - 134
     - port, record sign-off, stopped
     - 99cd5d7
     - stopped to add a test: mutants 26 of 30, the combiner's eviction on a hit alive
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-next-window
   * - 135
     - top, routed repair at a 45 ps margin on a copy of run 131's build
     - 6335977
     - flow +40.7/+8.3; flat at 800 ps +25.3/+8.3
     - +25.3 (flat, 800 ps)
     - 0
     - +8.3 (flat, FF)
     - 0
     - 0 router violations
     - -
     - 016-next-window
   * - 136
     - port, record sign-off at 1,125 MHz (``dtrig_port``)
     - 417baab
     - SIGNOFF PASS, 27 passed; mutants 27 of 30, 20 of 20
     - +123.6
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8.49 mW
     - 016-next-window
   * - 137
     - top, stages redone in the build of record
     - 6335977
     - final DEF as run 135's; trunk plan unchanged
     - +40.7 (800 ps, flow)
     - 0
     - +8.3 (FF)
     - 0
     - 0 router violations
     - -
     - 016-next-window
   * - 138
     - top, record sign-off at 1,125 MHz (``dtrig_top``)
     - 6335977
     - SIGNOFF PASS, 29 passed; mutants 28 of 30, 17 of 20
     - +92.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 9,231.2 um2, 128.7 mW
     - 016-next-window
   * - 139
     - both, own checks at both grades, self-tests, reports, flush cases, partition scan shift, reset-x
     - 6335977
     - all pass (flat +85.2/+25.3 ps, trunk within 7.4/8.0 ps)
     - +85.2 (flat)
     - -
     - +8.3 (flat)
     - -
     - -
     - -
     - 016-next-window
   * - 140
     - both, second build on a fresh clone with an empty build
     - 6335977
     - final DEFs, netlists, SPEF and partition views byte for byte those of the build of record
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-next-window
   * - 141
     - port, record sign-off at 1,250 MHz (``dtrig_port_1250``)
     - 6335977
     - SIGNOFF PASS, 27 passed; mutants 27 of 30, 20 of 20
     - +34.7
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 9.39 mW
     - 016-next-window
   * - 142
     - top, record sign-off at 1,250 MHz (``dtrig_top_1250``)
     - 6335977
     - SIGNOFF PASS, 29 passed; mutants 30 of 30, 20 of 20
     - +48.2
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 136.4 mW
     - 016-next-window
   * - 143
     - top, scan shift simulation
     - 6335977
     - PASS, 7,576 + 7 x 7,575 flops
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-next-window
   * - 144
     - port, release bars at 1,125 MHz
     - 6335977
     - SIGNOFF PASS, 28 passed, record 16 of 16
     - +123.6
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - -
     - 016-next-window
   * - 145
     - port, release bars at 1,250 MHz
     - 6335977
     - SIGNOFF PASS, 28 passed, record 16 of 16
     - +34.7
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - -
     - 016-next-window
   * - 146
     - top, release bars at 1,125 MHz
     - 6335977
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - +92.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - -
     - 016-next-window
   * - 147
     - top, release bars at 1,250 MHz
     - 6335977
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - +48.2
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - -
     - 016-next-window
   * - 148
     - both, hand-off set and its checks
     - 6335977
     - 24 of 24 standalone runs within 0.0 ps; self-test 3 of 3 faults; model within 0.9 ps derated
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-next-window
   * - 149
     - landing checks on a fresh clone, three cores beside runs 141 and 142
     - 6335977
     - 15 of 15 in 2,949 s
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-next-window

The RTL is frozen as of commit 40ff4de, the last change to ``rtl/``; runs 9 to 44 all use it, and
runs 45 to 58 apply the patches of release 1.2 in ``eco/`` to copies of it. Release 2.0 moves the
freeze to commit d610f40, which applies release 1.2's patches to ``rtl/``; runs 59 to 69 use it, and
apply the STATUS change's patch in ``eco/`` to copies of it. Release 3.0 lifts the freeze: runs 70
to 79 use the RTL with that patch folded in (commit f995d76) and, from run 72 on, the read dating
parameter and its assertion (commit 0e81f0d), which leave the netlist unchanged; runs 80 to 86 are
on commit e49ece5's build inputs. Release 3.1 changes the RTL again for its function repairs: runs
87 to 91 are on the merged repairs as they landed, and runs 92 to 101 are on commit ebcb161's build
inputs. Release 3.2 changes the RTL once more for the window-end flush: runs 102 to 116 are on the
commits they name, and runs 117 to 127 are on commit 8279edb's build inputs, whose partition layout
is byte for byte that of run 112's build. Release 3.3 changes the RTL for the next window's pixels
during a flush: runs 128 to 135 are on the commits they name, and runs 136 on are on commit
6335977's build inputs (run 136 ran on 417baab, whose partition files are the same).
