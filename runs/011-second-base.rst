Second base: release 2.0 with the holdoff in the RTL and spare cells
=====================================================================

Release 2.0 folds release 1.2's holdoff into ``rtl/``, ``model/`` and ``tb/`` (its patches applied as
they are, commit d610f40) and builds both levels again from the RTL, now with spare groups at both
levels. Runs 59 to 63 were made in one working build; run 64 is the clean build of record, and its
layouts are byte for byte those of run 63 (final DEFs of the partition, the base top and the changed
top with equal MD5 sums).

Spares by region
----------------

``flow/common/spares.tcl`` runs at the end of each level's placement repair, ahead of the scan chains
and the clock tree. From run 64's spare report (``make report-spares``):

.. code-block:: text

   dtrig_port: 10 groups, 140 spare cells, 17.9 um2
     utilization of the core (6490.6 um2): 65.33% without spares, 65.60% with them
     combiner 2, link 5, packet 3 groups
   dtrig_top: 58 groups, 812 spare cells, 104.0 um2
     compare 7, core 4, east 1, north 6, pair0 to pair7 4 each, south 6, west 2 groups
     farthest nearest spare from a register group's centre: AOI22 55.1 um, BUF 54.7 um,
     INV 55.3 um, NAND2 55.6 um, NOR2 55.1 um, OAI22 56.4 um, SDFH 55.9 um, XOR2 57.0 um

The partition's utilization stays within the floorplan check's allowance of its plan (62% plus 6
points of repair growth), and the spares take 0.27 points of it. Every spare flop is clocked like the
registers around it. Of the top's 116, 14 are on the ungated ``core_clk`` branch (the core side's 8
among them), 2 on ``ring_clk`` behind its scan mux, 12 behind the compare gate and 88 behind pair
gates, and none on a partition gate's output. Of the partition's 20, 8 are on ``core_clk`` and 12 on
``lnk_clk``. At the top 20 of the 32 pair groups lie outside their own pair's channel, because the pairs'
logic leans towards the compare engine. The group that each pair puts into its own channel is there
even where placement left the channel empty, as in pair 0's (no cell between its SRAMs).

What failed
-----------

Run 59 put each group at its region's centre of mass and let legal placement move the cells that
were in the way. The top's flow timing at SS came out at +39.9 ps (release 1.1's flow: +93.9 ps);
the same build without spares gave +64.2 ps. Setup repair stops once a path has its 20 ps margin,
so where placement leaves a path sets its final slack, and the spares had moved the cells of the
densest places. Run 60 takes free sites only (nearest first, row by row), so that no placed cell
moves: its placement-stage slack is the same as without spares (+42.9 ps), and the final worst
flop-to-flop slack was +57.6 ps.

Run 61 was the first metal-only change on that base, with one group for the ring master's core
side. The patch needed five NOR2, the core group holds two and the west group two more, so the last
two came from groups 50 and 88 um away, and the flag's clear missed setup:

.. code-block:: text

   slow  setup WNS   -105.2 TNS     -105.2   hold WNS     25.3 TNS        0.0
   spare_west_0_nor0/Y    40.9 ps   spare_core_0_nor0/Y   161.3 ps
   spare_pair6_0_nor0/Y  201.2 ps   spare_pair3_1_nor1/Y  131.3 ps  -> spare_core_0_sdfh1/D

No cell was added. The spare plan changed in the base: the core side takes a group per 400 cells
(four groups), and the patch's mapping prices up a kind that the groups within 40 um of the core
side lack. Run 62 met timing with every spare gate within 43 um of its driver.

Run 62's top, like run 59's, ended with the pair sweep paths at about +40 ps, against +94 ps in
release 1.1. The path (``u_pair7.sweep_pointer[2]`` to ``u_pair7.run_overrun``) is 16 gates deep
and had RVT and LVT cells of 80 to 90 ps left on it, which repair does not touch once the path has
its margin. Run 63 sets the top's repair margin after the tree to 80 ps: the flow's worst at SS
went to +75.4 ps (a partition's scan output into a lockup latch), and 420 more cells with SLVT went
from 14.0% to 16.9% of the top.

Mutant draws 2 and 3
--------------------

The sign-off's mutant analysis ran on both benches with ``--seed 2`` and ``--seed 3`` besides the
default draw (4 threads each, in the working build). The two top draws failed their first bar (24 of
30). Each of the 37 survivors was answered by a check folded into an existing run, written from the
interface, or by a written reason where it changes no output or only what the interface leaves
free. The draws were run again on the changed benches, and only the survivors answered with a
reason are left. The benches' runs take 15.6 s at the top and 0.7 s in the partition, against 40 s.

.. list-table:: Mutants caught, first bar (30 drawn) and control bar (20 drawn)
   :header-rows: 1

   * - level, draw
     - before
     - after
   * - top, draw 2
     - 24 and 16 (first bar failed)
     - 27 and 16
   * - top, draw 3
     - 24 and 15 (first bar failed)
     - 27 and 19
   * - partition, draw 2
     - 28 and 18
     - 30 and 19
   * - partition, draw 3
     - 27 and 17
     - 28 and 18
   * - top, default draw (run 64)
     -
     - 26 and 16
   * - partition, default draw (run 64)
     -
     - 29 and 20

.. list-table:: Survivors of draw 2, partition
   :header-rows: 1
   :widths: 6 44 50

   * - number
     - place and change
     - answer

   * - 12
     - ``port_regs.sv:97``, ``access_addr[11]`` stuck at 0 in the ``WIN_W`` write decode, so a write to 0x80C lands in ``WIN_W``
     - Test, ring run. Each register address with one more address bit set (bits 5 to 15) is written with the register's value inverted and must read 0, and the register itself is read after.

   * - 26
     - ``port_unpack.sv:88``, RGB888 arm ``{1, 1}`` (a green byte that arrives alone) never taken
     - Test, video run. New step: a 45 x 3 RGB888 frame in packets of five pixels (odd length) with 40 % ``rx_valid`` gaps, so the framer takes single payload bytes at every byte of a pixel. The scoreboard checks every pixel. Caught at 8 of 8 bench seeds.

   * - 96
     - ``port_framer.sv:153``, ``queue_end`` loses its reset
     - Reason: equivalent for any reset of three cycles or more. From the second reset cycle the framer is in HEADER with an empty queue and ``advance`` at 1, so a set ``queue_end`` gives a burst end at once and is cleared, and the FIFO read side holds no word in reset. The interface's minimum is 16 cycles.

   * - 105
     - ``port_framer.sv:90``, an EoTp of any virtual channel drops the rest of the burst
     - Test, video run. The noise frames now carry an EoTp of the other channel in mid-burst, followed by packets of the port's own channel.


.. list-table:: Survivors of draw 2, top
   :header-rows: 1
   :widths: 6 44 50

   * - number
     - place and change
     - answer

   * - 6
     - ``port_combiner.sv:103`` (port 4), a full word that completes in a newer entry removes the oldest entry, whose pixels are lost
     - Test, windows run. New last step: after an arm, frames two columns narrower than the 16-wide window on every port, so each line's last word waits half full while the next line's first word fills. MISMATCH is checked against the model.

   * - 10
     - ``port_regs.sv:96`` (port 6), bit 7 of ``WIN_Y0`` written as 0
     - Test, ring run. All ones, then all zeros, into ``WIN_X0``, ``WIN_Y0``, ``WIN_W`` and ``WIN_H`` of every port, read back.

   * - 15
     - ``port_unpack.sv:102`` (port 2), the red byte is overwritten in a ``{1, 1}`` cycle
     - Test, windows run. New step: 32 lines of the 4 x 256 command-mode window, two pixels per 0x2C or 0x3C packet (odd length), with 60 % ``rx_valid`` gaps on every port. The pixels equal the reference, so a wrong red shows in MISMATCH. Caught at 6 of 6 bench seeds.

   * - 18
     - ``clock_ctrl.sv:46``, pair 0's gate hold after reset ends one cycle early
     - Reason: no output changes. The pair is idle then, its gate still opens one cycle ahead of any wake, and an idle pair's outputs are 0 whether clocked or not.

   * - 26
     - ``clk_mux.sv:17``, port 3's link clock inverted
     - Reason: the interface leaves it free. In the zero-delay simulation port 3's whole link domain runs on the other edge, with every input held for a full cycle, so it takes the same bytes half a link cycle sooner, and the crossing to the core is asynchronous. On silicon it breaks the PPI input timing, which is the timing checks' concern.

   * - 29
     - ``clk_gate.sv:9``, test enable of pair 2's gate stuck at 0
     - Reason: shows only with ``test_mode`` at 1. The interface gives test mode no function besides scan shift, the benches hold it at 0, and the scan shift simulations of the stitched netlist exercise the gates' test enables.

   * - 91
     - ``port_ring_core.sv:98`` (port 6), ``access_addr`` loaded in every cycle except the request's
     - Reason: equivalent. ``request_addr`` is held by the ring side from before its toggle, which needs two synchronizer edges to arrive, so ``access_addr`` holds the same value in the access cycle, the only cycle that uses it.

   * - 96
     - ``port_fifo_write.sv:123`` (port 5), ``lnk_active`` follows ``link_ok`` instead of its inverse
     - Reason: not visible at the top's pins. Inside the top ``lnk_active`` only wakes partition 5's gate, which now stays open. Every FIFO clear still completes because ``clear_ack`` wakes the partition in both. At the partition ``lnk_active`` is a pin, and the port bench checks it after every burst (gating run).

   * - 101
     - ``port_position.sv:124`` (port 4), the load step counter runs through 6 and 7
     - Reason: shows only as latency. Each VSS or 0x2C holds the pipeline two cycles longer (eight after a stall at step 5) and samples the window registers that much later. The interface gives no such latency, and a ring write that lands within a few cycles of a VSS has no defined order with it.

   * - 102
     - ``compare_engine.sv:193``, ``delta_valid`` resets to 1
     - Reason: equivalent. The extra valid after reset carries no counted slot and no last flag into a count of zero, so no figure or decision changes. The engine's idle rises one cycle later, inside the 32-cycle hold after reset.


.. list-table:: Survivors of draw 3, partition
   :header-rows: 1
   :widths: 6 44 50

   * - number
     - place and change
     - answer

   * - 1
     - ``port_framer.sv:168``, ``fix_bad`` resets to 1
     - Reason: equivalent. ``fix_bad`` is read only in FIX_LOAD, which is reached only through a header take that loads ``fix_bad`` first.

   * - 10
     - ``port_clip.sv:146``, ``capture_done`` fires at the first item of a capture window, so ``CTRL.capture`` clears when the window opens
     - Test, video run. The capture step now reads ``CTRL`` and ``STATUS`` while the capture window is open (after its first line), and the capture bit must still be set. The interface clears it at the window's end.

   * - 29
     - ``port_framer.sv:175``, ``left`` updates while ``advance`` is low
     - Reason: equivalent. With ``advance`` low the take is 0, so PAYLOAD and SKIP keep ``left``, and FIX_LOAD reloads ``fix_left``, which only changes with ``advance``. Nothing reads ``left`` in FIX_LOAD.

   * - 90
     - ``port_decode.sv:141``, the 0x3A parameter is taken from the wrong byte when it arrives first in its cycle
     - Test, command run. 0x3A long writes behind null packets of 1, 3, 5 and 7 bytes, so that the framer takes the command byte alone. Parameters 0x0E and 0x66 differ in bit 3 from the low CRC byte after them. ``CTRL`` is read after each.

   * - 95
     - ``port_fifo_read.sv:104``, the REQUEST arm's read pointer clear acts in every state
     - Reason: equivalent in use. It clears ``read_bin`` only while the link side's answer is high, which happens in REQUEST and RELEASE, where ``read_bin`` is already 0 and nothing is read. The link side raises its answer only on a request, which RUN never makes.

   * - 102
     - ``port_decode.sv:254``, ``evt_ecc_err`` loses its reset
     - Reason: the interface leaves it free. The only difference is one ``evt_ecc_err`` pulse in the cycle in which the reset reaches the decoder, for an uncorrectable header that was already in the framer's output register. The specification lets a partition register take its reset value up to one edge later (the missed first sample), the interface does not say whether an event in that cycle is reported, and the top does not use the pin.


.. list-table:: Survivors of draw 3, top
   :header-rows: 1
   :widths: 6 44 50

   * - number
     - place and change
     - answer

   * - 3
     - ``port_fifo_write.sv:62`` (port 3), one FIFO storage entry is written in every link cycle
     - Test, r1 run. New step: with ``PORT_EN`` at 0 (partition stopped) every port receives a 300-byte null packet of random bytes, which the FIFO cuts at its depth, then ``PORT_EN`` goes back to 0xFF. Each round moves the FIFO's oldest entry on by one (64 words and the end marker), so 64 rounds put the packet header in every entry. ``ERRORS`` must show 64 overflows and no header or CRC error.

   * - 8
     - ``port_combiner.sv:109`` (port 2), an entry whose mask becomes 1101 is removed without being sent
     - Test, windows run. After an arm, slots 2 and 3 of a word and then slot 0, from a one-pixel rectangle that ends the window, on every port. MISMATCH against the model.

   * - 10
     - ``port_lane_align.sv:62`` (port 6, lane 2), a burst already running at reset or FIFO clear counts as the lane's own
     - Reason: not visible at the top's pins. The lane is not armed and still takes no byte of that burst. Its end only gives an empty end word without the overflow bit, which changes nothing downstream, and ``lnk_active`` stays high a little longer, which only wakes the gate.

   * - 18
     - ``port_unpack.sv:69`` (port 4), bit 2 of the RGB101010 bit position lost
     - Test, windows run. Port 4 never carried RGB101010 in the top bench. The narrow frames of the last step are now RGB101010, and shadow words 4 and 6 of every port are read back over the ring and compared with the model.

   * - 20
     - ``ring_receiver.sv:24``, the master's return receiver never flags an over-long packet
     - Reason: equivalent in use. The return path carries only packets that the nodes form, each exactly 7 bytes with a gap, one at a time, because the master drops a second request. No input makes a longer one.

   * - 27
     - ``clk_gate.sv:9``, partition 0's gated clock built from an inverted core clock
     - Reason: the interface leaves it free, as for number 26 of seed 2. The partition's core domain runs on the other edge with its inputs held for a full cycle, so its writes and credits move by up to a cycle, which the interface does not fix.

   * - 94
     - ``port_position.sv:146`` (port 7), slice 2 of the row multiplier (bits 8:6 of SP - y0) never loaded
     - Test, windows run. The step of number 15 of seed 2 starts at line 201 (octal 311), so each three-bit slice has a non-zero operand.

   * - 96
     - ``port_framer.sv:244`` (port 0), low-CRC flag also when the last payload byte is taken alone with 3 bytes left
     - Reason: equivalent. It only loads the held low CRC byte, which the next cycle (2 bytes left) loads again or bypasses before the CRC is compared.

   * - 102
     - ``port_decode.sv:265`` (port 4), FIFO overflows not counted in ``ERRORS``
     - Test, r1 run. The overflow step of number 3 checks ``ERRORS`` of every port.

   * - 103
     - ``ring_master_core.sv:107``, a read of ``ARM`` arms the ports in its data field
     - Test, ring run. Read requests to every top register with all data bits set must return the register and change nothing. A shadow word of port 5 written before them must still be there, which an arm would clear.

   * - 110
     - ``port_decode.sv:140`` (port 6), the format is taken from later payload bytes instead of the parameter
     - Test, windows run. 0x3A long writes with two more payload bytes (parameters 0x0E and 0x66, then 00 00 and 01 08) behind a 1-byte null packet on every port, ``CTRL`` read after each. The last byte and the low CRC byte differ from the parameter in bit 3.


The gate-level runs of the sign-off were not part of these draws; they ran in run 64 on the final
benches.

Closure against releases 1.1 and 1.2
------------------------------------

.. list-table:: Top and partition, sign-off figures unless said
   :header-rows: 1

   * - figure
     - 1.1 (run 41)
     - 1.2 (run 53)
     - 2.0 base (run 64)
   * - top setup at SS, hold at FF
     - +107.8 ps, +9.5 ps
     - +103.4 ps, +9.0 ps
     - +89.0 ps, +5.9 ps
   * - partition setup at SS, hold at FF
     - +52.1 ps, +9.3 ps
     - as 1.1
     - +44.1 ps, +10.0 ps
   * - flat across both levels, setup at SS, hold at FF (own check)
     - +47.8 ps, +9.2 ps
     - +47.8 ps, +9.2 ps
     - +40.2 ps, +6.3 ps
   * - top cells (sign-off count), cell area
     - 56,109, 8,771.6 um2
     - 57,090, 8,871.6 um2
     - 61,614, 9,033.5 um2
   * - partition cell area, utilization
     - 65.8% of the core
     - as 1.1
     - 4,258.1 um2, 65.60% (65.33% without spares)
   * - top routed wire
     - 1,062,112 um
     - 1,078,340 um
     - 1,156,900 um
   * - power and leakage at SS on the workload (top with partitions)
     - 127.1 mW, 3.29 mW
     - 127.2 mW, 3.30 mW
     - 127.2 mW, 3.42 mW
   * - gated share, SLVT share of the top (own checks)
     - 98.60%, 13.92%
     - 98.41%, 13.88%
     - 98.38%, 16.88% (13.82% of the area); partition 2.77%
   * - core_clk at the flops of both levels, skew (own check, SS)
     - 453.5 to 482.9 ps, 29.4 ps
     - 454.2 to 487.1 ps, 32.9 ps
     - 449.9 to 484.6 ps, 34.8 ps
   * - trunk landing against its plan, partition pin spread
     - within 4.7 ps, 4.3 ps
     - within 3.7 ps
     - within 3.1 ps (SS) and 2.6 ps (FF), 10.7 ps
   * - placed cells by kind, top (own report, taps and end caps included)
     -
     -
     - 72,874: 10,800 registers, 33,006 gates, 812 spares, 2,984 setup and 9,509 electrical repair
       buffers, 982 rebuilt, 1,419 hold buffers

The top's setup at SS is +89.0 ps against 1.1's +107.8 ps. The worst paths in the sign-off are
the partitions' scan outputs into the top's lockup latches in functional mode (``u_port1`` to
``scan_lockup_1_12``), where the latch borrows, and then a pair's read data into the read chain
(+101.7 ps, ``u_pair3.rd_valid`` to ``u_read_chain.joined[71]``). The flat worst across both levels
is +40.2 ps inside each partition's framer (``u_framer.fix_wc[1]`` to ``fix_left[15]``), against
+47.8 ps in the position stage of release 1.1. The partition's RTL did not change, and its
placement-stage slack is release 1.1's to the tenth of a ps (+37.1 ps), because its spares take free
sites. The paths part at the tree stage, where its 20 spare flops join the trees of the regions they
sit in, and the repairs after the tree then end elsewhere: +39.6 ps at global route against +42.7
ps, and +44.1 ps at sign-off against +52.1 ps. No single cause was found beyond that, and the
partition keeps the loss.
