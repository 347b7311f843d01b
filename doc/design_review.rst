Alcova-DTRIG design review
==========================

Before design work began, the plan was checked against the requirements by working concrete cases
through it, and every fault below was shown with its failing case. The plan was then changed as
stated, and the Alcova-DTRIG specification and interface carry the changes. The state is passes when
every named run exists and passes, partly when some of the named checks have not run yet, planned when
none has, and done for a one-off record.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Idle was judged only at a region's outputs. The compare engine looked idle one cycle after its
       last read, its gate closed and the result stayed in the pipeline until the next window end,
       which in command mode may never come. A bank pair could stop between an RMW's read and write,
       a partition could stop with pixels in its pipeline, and a partition in reset looked idle.
     - high
     - Each region registers its own idle from its internal state. The compare engine is idle only
       after its output register fires. Every gate stays open for 32 cycles after core reset
       release.
     - top bench run r1 (the last window of a static command-mode image, and a lone window end long
       after its pixels, trigger within the limit), top bench run reset_core, port bench run gating
       (idle with a strictly gated clock), and the port bench's check that ``core_idle`` is low in
       reset, in every port run
     - passes
   * - R2
     - ``lnk_active`` fell with ``rx_active`` while the last words were still in the aligner, the
       deskew stage and the FIFO synchronizer, so the gate closed before the window's last pixels
       and its window end had crossed.
     - high
     - ``lnk_active`` stays high while any link stage holds data or the write pointer differs from
       the synchronized read pointer.
     - port bench runs video (a 1,024-pixel window ending on the last pixel of a burst, followed by
       LP) and gating, top bench run r1 (a window whose last pixel ends a burst, then LP)
     - passes
   * - R3
     - A bank without a write mask takes one partial word per two cycles. A one-pixel column down a
       4 x 256 window is 256 RMWs in 384 cycles of RGB888, 128 cycles over, and with equal rates on
       both sides of the FIFO the backlog cannot drain inside the burst.
     - high
     - The service rate is stated. The FIFO holds 64 words (one worst column), the engine stalls on
       credits, and an overflow drops the rest of the burst, marks the window as overrun and is
       counted.
     - port bench run r3 (column and cursor cases with no loss, two columns in one burst flagged as
       overrun)
     - passes
   * - R4
     - Equal link and core rates left no way to drain a wake-up backlog or a small clock offset in a
       long HS burst that stays in HS through blanking.
     - medium
     - Hosts run at 562.5 MHz at most, tolerance included, and the framer skips blanking and null
       payloads at 32 bits per cycle.
     - port bench run r4 (full frames in HS through blanking, link 200 ppm below half the core clock,
       gated core clock)
     - passes
   * - R5
     - A link reset with ``lnk_clk`` stopped, or an unused port with no clock at power-up, left the
       write pointer random, and the core side read stale or random words. A random header passes
       ECC about half the time.
     - high
     - A four-phase FIFO clear led by the core side after either reset, and a port whose clock is
       stopped stays empty. ``PORT_EN`` resets to 0 and masks the wake from ``lnk_active``.
       ``lnk_rst_nN`` acts only while its clock runs.
     - port bench run r5 (power-up without a link clock, a link reset with the clock stopped), top
       bench run r5 (a port without a link clock, link resets with the clock stopped)
     - passes
   * - R6
     - Command-mode pixels arrive in DCS long writes (0x39) carrying 0x2C or 0x3C, whose data type
       gives no pixel format, so nothing chose between RGB888 and RGB101010.
     - high
     - A per-port format bit (``CTRL.cmd_format``) loaded by a decoded 0x3A or by the ring, with
       pixels from payload byte 1.
     - port bench run command (updates in both formats, format set by a DCS short write, a long
       write and the ring), top bench run windows (format set by a decoded 0x3A)
     - passes
   * - R7
     - The skew windows added up to 110 ps. Partition pins at 330 +/- 15 ps and internal latency of
       170 +/- 40 ps put partition flops between 445 and 555 ps, against 100 ps.
     - high
     - Skew is budgeted as a sum, with internal latency 170 +/- 20 ps, the top leaves inside the
       partition span and 30 ps left for landing and OCV. SRAM clock pins are outside the flop skew
       set.
     - clock-tree check through the hierarchy on the routed top (run 41): flops 453.5 to 482.9 ps,
       skew 29.4 ps, SRAM clock pins and lockup latches inside that span. Trunk plan check (run 41):
       every gate and partition pin within 15 ps of the plan at SS and FF, partition pins within
       3.7 ps of each other.
     - passes
   * - R8
     - The root mux and gate delays were faster than ASAP7's cells. The kit has no MUX2 (a buffer
       and AO22 take 83 to 94 ps in RVT) and ICGx8DC takes 31 to 37 ps, which put the latest
       partition flop at 605 to 621 ps in RVT, over 595 ps.
     - high
     - Clock cells come from an explicit LVT and SLVT list, and the trunk table was rebased (root
       55 ps, gate pins 320 ps, partition pins 342 ps).
     - clock-tree check at SS (latest flop 482.9 ps against 595 ps), SLVT share on the final
       netlists and the trunk plan check, which pass (run 41)
     - passes
   * - R9
     - In shift mode ``scan_clk`` reaches a partition's ``core_clk``, ``lnk_clk`` and ``ring_clk``
       pins by different routes, up to about 250 ps apart and different for each instance, so chain
       hops between a partition's clock trees failed hold at the top while the partition alone was
       timed with one clock.
     - medium
     - A lockup latch wherever a partition chain changes clock pin, the ``scan_clk`` arrival at each
       partition pin in the trunk plan, and a latency range in the shift constraints.
     - flat shift-mode timing across the hierarchy at SS and FF (hold +20.3 and +9.2 ps) and scan
       shift simulation through every chain on the final netlists, both passing (run 41)
     - passes
   * - R10
     - Pair channels of 14 um get no tap cells, because rows under 14 um beside a macro get none,
       and over the SRAMs only M6 runs east-west.
     - medium
     - Channels of 16 um, and the read chain on M6.
     - floorplan check of both placed levels (channel widths, keep-outs, pin sides), which passes.
       The check of the read chain on M6 needs the routed design and is planned.
     - partly
   * - R11
     - The cell estimates did not follow from the function. The top's own datapath tallies 17,500 to
       20,000 cells against 16,000, and a partition's listed stages come to about 2,450 flops, short
       of what 24,000 cells implies even with 8 combiner entries.
     - medium
     - Both estimates are replaced by counted figures at the first synthesis. ``WC_ENTRIES`` is set
       within 2 to 8 and the planned size corrected, with no logic added or removed to reach a
       number.
     - first synthesis with cells by unit and the cut of the top's storage (runs 1 and 2 of the run
       table), ``WC_ENTRIES`` set to 8
     - done

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - A bank pair's gate closed on an idle flag registered before a lone word arrived. A window
       end was left in the queue with no clock until the next wake, or the credit register stopped
       at 1 and the partition counted the same credit again in every cycle.
     - high
     - A gate stays open for at least 8 cycles after its last wake, whatever idle says. A lone
       partial word needs 7 cycles from its wake to the pair's own idle.
     - top bench runs r1 (a lone window end long after its pixels) and collide (bank traffic with
       the gates free to close)
     - passes
   * - S2
     - Pixels missing from a video frame (a missing or short line) kept the previous frame's flags
       and colours, so the compare passed them as if they had arrived.
     - high
     - The window-end word carries the count of pixels written and W x H. A video window with fewer
       pixels than W x H is short and triggers like a mismatch.
     - port bench run video (a missing line and a window over the frame edge, count in the
       window-end word), top bench run windows (a frame that ends before the window triggers and is
       recorded as short)
     - passes
   * - S3
     - The top's IR-drop run left out the partitions' current, so a top grid carrying only a fraction
       of the block's current would pass.
     - high
     - Each partition's workload power, from its own sign-off run, is loaded at its supply pins in
       the top's analysis, and the top's run fails when the figure is missing.
     - top sign-off run, static IR drop. The sign-off command loads a hardened block's power from
       its own run at its instances by default, and the top's sign-off notes that each partition
       counts with the 8.344 mW of its own run; the top's IR check passes (runs 11 and 12).
     - passes
   * - S4
     - A ring or link reset that came while a partition's gate was closed went unseen by its core
       side, so the crossing lost step and later transfers were taken from stale pointers or
       toggles.
     - high
     - Each ring or link reset raises a wake (``ring_pending`` or ``lnk_active``) and holds it until
       the core side has realigned the crossing, and no transfer is accepted before.
     - port bench runs resets (a ring reset while a request waits on a stopped core clock) and r5
       (link resets with the link clock stopped), top bench runs reset_ring, reset_link and
       reset_min
     - passes
   * - S5
     - The window end was undefined in command mode, so partial and split updates could give no
       compare or several.
     - high
     - The window ends when the pixel at the rectangle's end (EC, EP) is written, provided that a
       window pixel was written since the last window end.
     - port bench run command (partial and split updates give exactly one window end), top bench
       run windows (one 0x2C and two 0x3C give exactly one compare)
     - passes
   * - S6
     - A ring access to a port whose ``PORT_EN`` bit was still 0 never woke the partition, so the
       ring hung waiting for the answer.
     - high
     - Only ``lnk_active`` is masked by ``PORT_EN``. ``ring_pending`` always wakes its partition.
     - top bench run r5 (ring accesses before ``PORT_EN`` is set, one port without a link clock)
     - passes

Review of release 1.2
---------------------

The plan for the trigger holdoff was reviewed in the same way before its RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - All eight ports fail in lock step every frame (a fixture or a genlocked target) with a holdoff
       of 100,000 cycles. The round robin decides them about 265 cycles apart, the first triggers
       and the other seven are held off, and the next frame repeats it, so ``trig_port`` never
       changes.
     - high
     - The holdoff is one for the block, because ``trig_valid`` is one output and the acquisition
       controller is busy after a trigger. The first decision after the count reaches zero wins, the
       others are recorded in ``RESULT`` bit 6, and the interface gives the lock-step example.
     - top bench (patched copy), run markers: eight ports failing together over three frames with a
       holdoff of 20,000 cycles, one trigger a frame from the first port decided, bit 6 on the
       other seven, and a frame across the end of the count
     - passes
   * - E2
     - ``TRIG_HOLDOFF`` = 0xFFFFFFFF, a trigger, then the host writes 0. The running count still holds
       off every failing window for up to 3.8 s, so "0 gives release 1.1's outcomes" is false, and
       only a core reset ends it.
     - medium
     - A ring write to ``TRIG_HOLDOFF`` clears a running count, the new value applies from the next
       trigger, and the write wins over a trigger in the same cycle.
     - run compare: a holdoff of 1,000,000 cut short by writes of 0 and of 20, and the write swept
       across the trigger's cycle with the ring clock locked to the core clock
     - passes
   * - E3
     - ``TRIG_HOLDOFF`` = 7 and a one-word window decided 8 cycles after ``trig_valid``, when the count
       has just reached zero. The rule "count not zero" triggers it, while a flag registered from the
       count would hold it off.
     - medium
     - The flag is registered from the count's next value, so it equals "count not zero" in every
       cycle. The interface gives 8 as the smallest value that holds anything off.
     - run compare: the last held and the first free decision at spacings of 10, 11 and 21 cycles,
       and values 1 and 7 holding nothing off
     - passes
   * - E4
     - Widening ``result_flags`` from 6 to 7 bits a port renumbers 42 of its flops in the netlist of
       release 1.1, so "register names match" fails, and the cone copy either reads wrong flags or
       grows to every flag and the read mux.
     - medium
     - ``RESULT`` bit 6 is a register of its own (``held_off[7:0]``), and ``result_flags`` keep their
       width and names.
     - the ECO's sign-off (frozen, equiv, rtl) and its patch report: 77 changed registers, 73 added,
       none removed or renamed
     - passes
   * - E5
     - Placed in the compare engine, ``TRIG_HOLDOFF`` is cut to 30 bits by the engine's register path
       (0xFFFFFFFF reads back 0x3FFFFFFF). Placed beside ``TRIG_EN`` with the count in the engine, the
       count's 32-bit load crosses 475 um of die.
     - low
     - ``TRIG_HOLDOFF`` and the count sit in the ring master's node 8 logic, on the ungated branch,
       and only the trigger and the registered flag leave it. Release 1.1 places that logic beside
       the compare engine, not in the west strip, so only the trigger crosses far (about 265 um).
     - run ring: all-ones and two patterns read back; the gated share and the new paths of the
       ECO'd top (checks on the ECO'd top)
     - passes

Review of release 2.0
---------------------

The plan for the second base (the holdoff in the RTL, spare cells at both levels) and its first
metal-only change (``STATUS`` bit 1) was reviewed in the same way before the spare scripts and the
change's patches were written. E1 to E5 above still hold, since the holdoff's function is release
1.2's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - Spare flops clocked behind their region's gate, with the ring master's core side in the
       compare engine's region. The nearest spare flop to the ``STATUS`` logic then runs on the
       engine's gated clock, which stops a few cycles after a trigger, so a clearing write about 110
       cycles later wakes nothing and bit 1 stays set. Equivalence fails too (the resynthesized flag
       is on the ungated branch), and the frozen clock tree forbids moving the clock pin.
     - high
     - A spare flop takes the clock of the registers it sits among and never a partition gate's
       output. The ring master's core side is a region of its own, with a group on the ungated
       branch within 30 um of its registers.
     - bench (patched copy), run r1: a clearing write 8,000 cycles after the last trigger with the
       gates closed; the change's sign-off (equiv, gatesim, frozen); the spare report (clock of
       every spare flop)
     - passes
   * - S2
     - A used spare keeps its ``spare_`` name. A chain report and a scan shift bench that leave
       spares out by name make the stitched chain one flop short (7,577 for 7,578) with the wrong
       parity, and the crossing entry for ring request data (``to`` under
       ``u_ring_master.u_core``) does not match the spare, so the crossing check fails.
     - medium
     - Spare flops are left out only while their scan input is tied, found by connection. The
       change writes its chain report from its stitched netlist, lists the used spare in the
       crossing entry with its reason, and stitches it after a chain flop of its own clock leaf.
     - scan shift simulation of the changed top; the change's sign-off (crossings)
     - passes
   * - S3
     - Spare gates are dont_touch, and the database refuses to disconnect a pin of a dont_touch
       instance, so the change's script stops at its first edit.
     - low
     - The script releases each spare it uses (and the group's tie net), rewires it and sets
       dont_touch again.
     - the change's edit step in ``make signoff``
     - passes
   * - S4
     - The share figures were understated: 57 groups of 14 cells are 1.4% of the top's cells, not
       0.5%, and two flops per 1,000 cells are 1 to 2% of a region's clock sinks (the east strip has
       about 100 flops for one group's two).
     - low
     - Figures corrected in the plan.
     - placed-cell report by kind; spare report; clock tree and trunk plan checks
     - passes

Review of release 3.0
---------------------

The plan for release 3.0 (the 1,250 MHz grade signed off on the same layout as the 1,125 MHz
grade, and ``STATUS`` bit 1 in the RTL) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - Both grades sign off the same partition GDS under the same design name, and a top took its
       levels check and its partition power from the newest passing run on that GDS. Run in the
       order ``dtrig_port_1250``, ``dtrig_port``, ``dtrig_top_1250``, the faster grade's top read
       the 1,125 MHz partition's PASS and counted each partition at 8.33 mW instead of about
       9.26 mW. In the other order the 1,125 MHz top took on the faster grade's OPEN.
     - high
     - The partition entry of each top's configuration names its own grade's partition report, and
       ``make signoff`` runs each grade's partition just before its top.
     - ``make signoff``, with each top's levels and power items naming its own grade's partition
       run; power figures at both grades in run record 013
     - passes
   * - G2
     - The grade's configurations name the same designs, so the workload also ran at 888.9 ps, while
       the power check needs the main clock within 1% of the SDC's period (808 ps at most). Power
       failed at both levels of the grade and the IR analysis could not run. Design files with the
       grade's periods would instead fail the locked top bench, whose links stay at 1777.8 ps.
     - medium
     - Each grade configuration runs its workload with ``+period_ns=0.8``. The partition bench scales
       its link clock with it, and the top's own power is taken with its links at 90% of the
       grade's full rate, which the check accepts.
     - power and IR drop of ``dtrig_port_1250`` and ``dtrig_top_1250``, with the workload passing on
       the final netlists at those clocks
     - passes
   * - G3
     - The top's drop was scaled by the whole block's power (+6%), but the worst point of each rail
       lies inside a partition, whose current grows by the whole clock ratio. Release 2.0's
       8.52 mV becomes 8.52 x 9.26 / 8.33 = 9.47 mV, over the top's 9.45 mV share.
     - medium
     - More top straps over the partition rows, sized at the grade's partition power for about
       1.40% at most, and leaving the tracks that the top's north-south M7 routing uses there.
     - IR drop of ``dtrig_top_1250``; the top's routing overflow after the grid change
     - passes
   * - G4
     - The engine dated each read as two edges after the SRAMs took its address. A register added
       to the read chain, the natural fix for the top's worst class at 800 ps, made ``LAST_READ``
       one edge late, so the bench's trigger latency read one cycle short and could pass at a true
       11. A stage ahead of the decision moves the closest decision spacing from 10 to 11 cycles,
       which makes the interface's smallest holdoff that holds anything off (8) false, while the
       locked holdoff test still passed.
     - medium
     - ``READ_DEPTH`` sets the dating once at the top, an assertion on every pair holds
       ``LAST_READ`` to the timebase at the edge where the SRAMs took the last address, and any
       stage ahead of the decision restates the smallest holdoff from the built design.
     - the assertion in every top bench run, which fails on both scratch faults (an added stage,
       ``READ_DEPTH`` = 3); the specification's compare pipeline table and the interface's holdoff
       section, restated for release 3.0 with no stage added
     - passes
   * - G5
     - The lock now holds the grade's limits and release 2.0's benches and models with ``STATUS``
       bit 1, so ``make signoff`` at release 2.0's commit or any 1.x commit fails its lock check,
       while the README says that earlier releases are rebuilt from their commits.
     - low
     - The README says that an earlier release's lock check compares it with today's locked files
       and fails there, and that its build of record is the run named for it.
     - the README of release 3.0
     - passes

Model checking
--------------

The Murphi models of the bank pair found one fault in the first cut of its rules (Alcova-DTRIG
specification, Bank pair protocol).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - A port write that landed on the same edge as the clear sweep started was neither a collision
       with the sweep, which was not yet busy, nor one of the window's earlier writes. The sweep
       cleared it, and the next window end carried no bank overrun.
     - high
     - Such a write counts like the window's earlier writes, so the arm marks the next window end
       with a bank overrun.
     - pipeline model, which passes. A top bench case with a port write on the sweep's first edge is
       planned, because run collide arms only where the window already holds writes or has none yet.
     - partly
