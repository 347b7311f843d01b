Alcova-DTRIG interface
======================

This document gives what is seen at the ports and registers of both levels, fully enough to write a
testbench from. Where two requests can meet on one address or resource, it gives the outcome, or says
that the order is free. Times are in core_clk cycles unless a clock is named.

Conventions
-----------

Every control and data port is active high, except the resets, which are active low. Every register is
32 bits wide and every address is a byte address on a 4-byte boundary. Fields not listed read as 0 and
ignore writes. A register that does not exist reads as 0 and ignores writes.

``tbase`` is registered once at the east edge, so every timestamp in this document is the registered
value and lags the pin by one core cycle.

Top ports (``dtrig_top``)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``ppiN_rx_data[31:0]``
     - in
     - ``lnk_clkN``
     - raw PPI bytes of port N, lane L in bits 8L+7:8L
   * - ``ppiN_rx_valid[3:0]``
     - in
     - ``lnk_clkN``
     - one bit per lane, the lane's byte is valid
   * - ``ppiN_rx_active[3:0]``
     - in
     - ``lnk_clkN``
     - one bit per lane, the lane is in an HS burst
   * - ``lnk_clkN``, ``lnk_rst_nN``
     - in
     -
     - byte clock and reset of port N (N = 0 to 7)
   * - ``tbase[47:0]``
     - in
     - ``core_clk``
     - instrument timebase, one count per core cycle in normal use
   * - ``trig_valid``
     - out
     - ``core_clk``
     - one-cycle pulse per trigger
   * - ``trig_port[2:0]``
     - out
     - ``core_clk``
     - port of the trigger, valid with ``trig_valid``
   * - ``trig_time[47:0]``
     - out
     - ``core_clk``
     - timestamp of the window end that triggered, valid with ``trig_valid``
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - register ring from the host
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - register ring to the host
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock (1.125 GHz or 1.25 GHz, by grade) and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     -
     - ring clock (200 MHz) and reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     -
     - scan shift clock, shift enable, test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - scan chains; ``scan_out`` is 0 in the RTL and driven by the stitched chains

``trig_port`` and ``trig_time`` are 0 whenever ``trig_valid`` is 0. ``ring_out_data`` is 0 whenever
``ring_out_frame`` is 0. Every output is driven by a flop.

Partition ports (``dtrig_port``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``lnk_clk``, ``lnk_rst_n``
     - in
     -
     - byte clock and reset
   * - ``ppi_rx_data[31:0]``, ``ppi_rx_valid[3:0]``, ``ppi_rx_active[3:0]``
     - in
     - ``lnk_clk``
     - PPI, as at the top
   * - ``wr_valid``
     - out
     - ``core_clk``
     - write channel word valid, one word per cycle at most
   * - ``wr_kind[1:0]``
     - out
     - ``core_clk``
     - 0 shadow write, 1 reference write, 2 window end, 3 never sent
   * - ``wr_addr[7:0]``
     - out
     - ``core_clk``
     - bank word address (window index divided by 4)
   * - ``wr_data[119:0]``
     - out
     - ``core_clk``
     - four 30-bit pixels, slot S in bits 30S+29:30S; for a window end, the marker fields below
   * - ``wr_mask[3:0]``
     - out
     - ``core_clk``
     - pixel slots written; 4'b1111 is a full word, anything else a partial word
   * - ``wr_wake``
     - out
     - ``core_clk``
     - high in the cycle before every ``wr_valid`` cycle
   * - ``wr_credit``
     - in
     - ``core_clk``
     - one-cycle pulse per freed slot of the bank pair's queue
   * - ``evt_ecc_err``, ``evt_crc_err``
     - out
     - ``core_clk``
     - one-cycle pulse per uncorrectable header, per CRC error
   * - ``lnk_active``
     - out
     - ``lnk_clk``
     - the link side holds data or the FIFO is not empty, or a clear handshake is pending
   * - ``ring_pending``
     - out
     - ``ring_clk``
     - a ring request waits for the core side, or the ring crossing is not realigned after a reset
   * - ``core_idle``
     - out
     - ``core_clk``
     - registered idle of the partition's core side (see Clock gating)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     -
     - ring clock and reset
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - ring from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - ring to the next node
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - gated core clock from the top, raw core reset
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - scan; ``scan_out`` is 0 in the RTL

Every partition output is driven by a flop. ``wr_kind``, ``wr_addr``, ``wr_data`` and ``wr_mask``
are 0 whenever ``wr_valid`` is 0. The top does not use ``evt_ecc_err`` and ``evt_crc_err``, and the
same events are counted in the port's ``ERRORS``. The reset inputs are raw: each level has its own
reset synchronizer for each domain.

Link receive
------------

Each lane delivers the bit stream of one D-PHY lane as bytes, least significant bit first in time.
Bytes are not aligned: the HS sync byte 0xB8 may start at any of the eight bit positions. Taking the
stream as the concatenation ``{byte[n+1], byte[n]}``, the lane is aligned at offset K (0 to 7) when
``({byte[n+1], byte[n]} >> K) & 8'hFF == 8'hB8``. Before the sync byte the lane carries zeros
(HS-zero). After it, aligned bytes follow at the same offset until ``rx_active`` falls. With an offset
other than 0 the last payload byte is completed by bits of one further raw byte. Bits that do not
complete a byte at burst end are dropped. ``rx_valid`` low means no byte in that cycle, and may happen
at any time inside a burst. The lanes hunt for the sync byte only after all four have shown
``rx_active`` low in the same cycle, so a burst that is already running on any lane when the link side
leaves reset or its FIFO is cleared is ignored on every lane up to its end.

Packet bytes are dealt to the lanes in turn (byte i to lane i mod 4). The lanes may find their sync
bytes up to three byte clocks apart, and the deskew stage lines them up. It holds 16 bytes per lane,
so the skew between lanes plus the difference in their ``rx_valid`` gaps must stay within 16 bytes.
A burst carries whole packets. Its lanes may carry byte counts that differ by one, and the last 32-bit
word may also end in up to three bytes of padding, which the framer drops at burst end. The four lanes
are always used.

Packets follow the DSI rules: a 4-byte header (data identifier with the virtual channel in bits 7:6
and the data type in 5:0, two data bytes or the word count, least significant byte first, and the ECC
byte with P0 to P5 in bits 5:0), then for a long packet the payload and a 2-byte CRC, least significant
byte first. The ECC corrects one bit error in the first 24 bits and detects two. A single error in
the six ECC bits themselves also counts as corrected, and ECC byte bits 7:6 are ignored. The CRC is
CRC-16 with polynomial x^16+x^12+x^5+1, seed 0xFFFF, data bits taken least significant first, and no
final inversion.

.. list-table:: Data types handled
   :header-rows: 1

   * - data type
     - packet
     - action
   * - 0x01, 0x11, 0x21, 0x31
     - VSS, VSE, HSS, HSE
     - video sync events (video mode)
   * - 0x08
     - EoTp
     - bytes after it in the burst are dropped (own virtual channel only)
   * - 0x09, 0x19
     - null, blanking
     - payload skipped at 32 bits per cycle, CRC not checked
   * - 0x3E
     - RGB888
     - pixels, 3 bytes each in the order R, G, B; widened to 10 bits by bit replication ({c, c[7:6]})
   * - 0x0D
     - RGB101010
     - pixels of 30 bits packed least significant bit first: pixel i is payload bits 30i+29:30i, as
       {R[9:0], G[9:0], B[9:0]} with B in the low bits
   * - 0x05, 0x15
     - DCS short write (no or one parameter)
     - 0x3A (pixel format) in a 0x15, and every other short write is ignored
   * - 0x39
     - DCS long write
     - first payload byte is the command (0x2A, 0x2B, 0x2C, 0x3C, 0x3A), and other commands are
       ignored
   * - others
     -
     - dropped, but a long payload of the port's own channel has its CRC checked

The bits of a last pixel that the payload does not complete are dropped, in a pixel packet and in a
0x2C or 0x3C alike, so a pixel never spans two packets.

A data type is long when its bit 3 is set and bits 2:0 are not 0 (low nibble 0x9 to 0xF), and every
other type is short. Packets whose virtual channel differs from ``CTRL.vc`` are skipped, and so are
null and blanking packets, without a CRC check.

A header with a corrected single-bit error is used and counted. A header with an uncorrectable error
is dropped, pulses ``evt_ecc_err``, and the rest of the burst is dropped, because its length is
unknown. The header counters in ``ERRORS`` and ``evt_ecc_err`` count headers of every virtual
channel. A long packet whose CRC fails pulses ``evt_crc_err`` and marks the open window with an
error. Pixels already written are not rolled back. A packet cut short by the end of its burst gives
no CRC error, and the pixels it has written stay.

When the link FIFO is full, the link side drops the rest of the burst and, as soon as there is room,
writes an end marker into the FIFO. The core side counts one FIFO overflow in ``ERRORS`` for the
marker and marks the window that is open when the marker is read.
A burst that begins before that marker is written, for example while the FIFO is still full, is
dropped whole. One overflow is counted for the two bursts, or two when the marker is written before
the second burst ends.

Pixel position and window
-------------------------

In video mode (``CTRL.mode`` = 0) VSS starts a frame. Each HSS starts a line, the first after VSS being
line 0, and sets x to 0. Each pixel of a pixel packet (0x3E or 0x0D) takes the current x and y, and x
then grows by 1.

In command mode (``CTRL.mode`` = 1) the DCS commands 0x2A and 0x2B set the column range SC to EC and the
page range SP to EP (four parameter bytes, start high byte first, then end). Each takes effect at its
fourth parameter byte, and a shorter packet is ignored. 0x2C latches the rectangle, sets the position
to (SC, SP) and writes pixels from payload byte 1 on, so a 0x2A or 0x2B sent after it applies from the
next 0x2C. 0x3C goes on from the position after the last pixel written. After column EC the position
moves to SC of the next page; after (EC, EP) it returns to (SC, SP). The pixel format of command mode
is ``CTRL.cmd_format``, which a DCS 0x3A also loads: parameter bit 3 set selects RGB101010, clear
selects RGB888.

A pixel is inside the window when ``x0 <= x < x0 + W`` and ``y0 <= y < y0 + H``. Its window index is
``(y - y0) * W + (x - x0)``, its bank word ``index / 4`` and its slot ``index mod 4``. A window with
W x H of 0 or over 1,024 takes no pixels and sends no window end. The window registers are valid
when W x H is 1 to 1,024.

The window registers (``WIN_*``), ``CTRL.mode`` and ``CTRL.capture`` take effect at the next VSS or
0x2C, whichever comes first, whatever mode is in force. A port switched to command mode by the ring
therefore takes the new mode from the host's first memory write (0x2C), and a port switched to video
mode from the next VSS. The DCS commands 0x2A, 0x2B and 0x3A are decoded in either mode, so a
rectangle or format sent before that first 0x2C is kept. Pixel packets (0x3E, 0x0D) write pixels only
in video mode, and 0x2C and 0x3C only in command mode. A 0x3C writes nothing until a 0x2C has set
the position.

.. list-table:: Loads that change or keep the mode
   :header-rows: 1

   * - event
     - outcome
   * - 0x2C while video mode is in force and ``CTRL.mode`` is 0
     - the open video window ends short, and no window opens until the next VSS
   * - 0x2C that switches from video to command mode (``CTRL.mode`` is 1)
     - the open video window ends short, and a command window opens at that 0x2C when the window
       registers are valid
   * - 0x2C that switches from command to video mode (``CTRL.mode`` is 0)
     - a partly written command window is dropped as at a VSS that switches from command to video
       mode, and no window opens until the next VSS
   * - VSS while command mode is in force and ``CTRL.mode`` is 1
     - the window registers are reloaded, the command-mode position is lost until the next 0x2C, and
       a window is open from that VSS when the reloaded registers are valid
   * - VSS that switches from video to command mode
     - the open video window ends as at any VSS, and a command window is open from that VSS when the
       window registers are valid
   * - VSS that switches from command to video mode
     - a partly written command window is dropped without a window end, and the pixels it has
       already received are sent to the bank first, ahead of any pixel of the next window

Window end
~~~~~~~~~~

In video mode the window ends when its last pixel (index W x H - 1) is written, or at the next VSS if
that comes first. VSE does not end a window. Each frame ends its window once.

In command mode the window ends when the pixel at the rectangle's end (EC, EP) is written, provided
that at least one window pixel was written since the last window end. A rectangle that touches no
window pixel ends nothing. Partial and split updates (one 0x2C and any number of 0x3C) therefore give
exactly one compare, once the rectangle is complete.

At a window end the write combiner flushes the window's entries, and then sends one window-end word
on the same channel, unless the window was a capture (see ``CTRL.capture``), which sends no window
end. Every word of a window leaves ahead of its window-end word and ahead of every word of the next
window. The flush sends one word per cycle while the packets that follow go on being decoded and the
next window's pixels are combined, and only the next window's own end waits until the window-end
word has left. Back-to-back short windows at the full link rate, within the bank's service rate,
therefore lose no pixel.

.. list-table:: Window-end word (``wr_kind`` = 2)
   :header-rows: 1

   * - bits of ``wr_data``
     - field
   * - 10:0
     - window pixels written since the last window end, saturating at 2,047 (a video frame writes each
       window pixel at most once, so there it is at most W x H)
   * - 21:11
     - W x H
   * - 22
     - video mode
   * - 23
     - a CRC or ECC error was seen while the window was open
   * - 24
     - the link FIFO overflowed while the window was open (pixels were dropped)

``wr_addr`` and ``wr_mask`` are 0 in a window-end word, and the other ``wr_data`` bits are 0.

Bits 23 and 24 take the errors and FIFO overflows that reach the window stage before the window end.
The CRC of the packet that carries a window's last pixel is checked after that window has ended, so it
does not mark that window. In command mode, where a new window is open at once, it marks the next
one.

Write channel
-------------

Each pixel in the window becomes a write of its bank word with its slot's bit set in ``wr_mask``.
The combiner holds ``WC_ENTRIES`` words, each with its address and mask. A pixel for a word already
held joins it. A word whose four slots are written is sent as a full word, at once when the channel
has room, and otherwise once it is the oldest entry. When a pixel needs a new entry and none is
free, the oldest entry is sent (eviction). Entries are sent oldest first. Words of different bank
addresses may leave in any order, and the words of one address leave in the order of its pixels. The
channel sends a word only with a credit. The partition starts with 4 credits after reset (the depth
of the bank pair's queue), spends one per word and regains one per ``wr_credit`` pulse.

``wr_kind`` is 0 in compare mode and 1 for a capture window. Each slot written carries the pixel's 30
bits, and the slots of a partial word that are not written are 0. The top sets the written flag (bit 30
of the slot) and keeps bit 31 at 0.

Register ring
-------------

The ring carries 7-byte packets, one byte per ``ring_clk`` cycle with ``*_frame`` high on each byte and
low for at least one cycle between packets. A packet whose frame falls before its seventh byte, or
stays high past it, is dropped.

.. list-table:: Ring packet
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bit 7 read (1) or write (0), bit 6 response, bit 5 error, bit 4 reserved (0), bits 3:0 node
   * - 1, 2
     - address bits 15:8, then 7:0
   * - 3 to 6
     - data bits 31:24, 23:16, 15:8, 7:0

Nodes 0 to 7 are the ports, node 8 is the top, nodes 9 to 15 do not exist. The host sends a request
(response 0) and waits for its response before sending the next. A packet from the host with the
response bit set is ignored. The ring master answers a request for node 8 itself, answers nodes 9 to
15 with response and error set, and sends requests for nodes 0 to 7 round the ports in the order 0, 1,
2, 3, 7, 6, 5, 4. A port that is not addressed passes each byte on one ``ring_clk`` cycle later. A
request that comes back round the ring without being taken is answered with response and error set.
Every error response carries the request's address and data.

Because the partition is one design placed eight times, a port does not know its node number. Inside
the ring a request carries a hop count in place of the node: the master sets byte 0 bits 3:0 to the
port's position on the ring (port 0 at 0, 1 at 1, 2 at 2, 3 at 3, 7 at 4, 6 at 5, 5 at 6, 4 at 7). A
port that passes a request on with bits 3:0 not 0 decrements them by one, and a port takes a request
that arrives with bits 3:0 at 0. Responses (bit 6 set) pass unchanged. The master writes the node
number back into byte 0 of the response before ``ring_out``, so the host sees only node numbers. The addressed port takes the whole packet off the ring, performs the access
in its core domain, and sends the packet on with response set and, for a read, the data. The master
passes the returning packet to ``ring_out``. The response of a write carries the written data.

A request in flight when ``ring_rst_n`` is asserted is lost, and the host sends it again after its own
time-out. A request reaches the master when its last byte arrives on ``ring_in``. It is dropped and sets
``STATUS.ring_overrun`` when an earlier request is still unanswered then, or when the previous
response is sending its second byte on ``ring_out`` or has not yet reached it. A request
that reaches a port while the port holds or answers an earlier one is dropped there.

A port whose core side is in reset, or whose ring crossing is not yet realigned after a reset, answers
at once with response and error set and performs no access. A request that already waits for the core
side is answered the same way when the core side starts a realignment. The top does the same while
its own core side is in reset.

Registers of a port (nodes 0 to 7)
----------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value 0)
   * - 0x00
     - ``CTRL``
     - RW
     - 0 mode (0 video, 1 command); 1 capture; 3:2 vc; 4 cmd_format (0 RGB888, 1 RGB101010)
   * - 0x04
     - ``WIN_X0``
     - RW
     - 15:0 first column
   * - 0x08
     - ``WIN_Y0``
     - RW
     - 15:0 first line
   * - 0x0C
     - ``WIN_W``
     - RW
     - 10:0 width
   * - 0x10
     - ``WIN_H``
     - RW
     - 10:0 height
   * - 0x14
     - ``ERRORS``
     - RO
     - 7:0 corrected headers, 15:8 uncorrectable headers, 23:16 CRC errors, 31:24 FIFO overflows;
       each saturates at 255 and clears on a write of any value (a write and a new event in the same
       cycle leave 1)
   * - 0x18
     - ``WINDOWS``
     - RO
     - 15:0 window-end words sent on the write channel, counted as they leave, wrapping
   * - 0x1C
     - ``STATUS``
     - RO
     - 0 the link FIFO is realigned with the link side; 1 a capture is pending or open

``CTRL.capture`` set by the ring turns the next window into a capture: its pixels are sent as reference
writes and no window end follows. The bit clears itself at that window's end, and a ring write to
``CTRL`` in the same cycle wins. The bit is taken at every VSS and 0x2C, also inside a partly written
command window, and a window sends its window end only if it is not a capture when it ends.
``cmd_format`` loaded by a decoded 0x3A is seen in ``CTRL`` at once;
a ring write and a decoded 0x3A in the same cycle leave the decoded value.

Registers of the top (node 8)
-----------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value 0 unless given)
   * - 0x000
     - ``ID``
     - RO
     - 0x44545247
   * - 0x004
     - ``PORT_EN``
     - RW
     - 7:0 a port's ``lnk_active`` may wake its partition
   * - 0x008
     - ``TRIG_EN``
     - RW
     - 7:0 a port's window decisions may raise a trigger
   * - 0x00C
     - ``TRIG_ERR_EN``
     - RW
     - 7:0 a window's error and overrun flags count as a mismatch
   * - 0x010
     - ``ARM``
     - W1, RO
     - write: 7:0 ports to arm; read: 7:0 clear sweep in progress
   * - 0x014
     - ``TRIG_COUNT``
     - RO
     - 31:0 triggers sent, wrapping
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - 0 ring_overrun (sticky, cleared by writing 1 or by a ring reset); 1 triggered (set by each
       trigger sent, cleared by writing 1 or by a core reset)
   * - 0x01C
     - ``TRIG_HOLDOFF``
     - RW
     - 31:0 holdoff after each trigger, in ``core_clk`` cycles (release 1.2 and later)
   * - 0x100 + 0x20 N
     - ``TOL``
     - RW
     - tolerance of port N: 29:20 red, 19:10 green, 9:0 blue
   * - 0x104 + 0x20 N
     - ``FIRST_READ_LO``
     - RO
     - 31:0 timestamp of the first read of port N's last compared window
   * - 0x108 + 0x20 N
     - ``FIRST_READ_HI``
     - RO
     - 15:0 its bits 47:32
   * - 0x10C + 0x20 N
     - ``LAST_READ_LO``
     - RO
     - 31:0 timestamp of the last read of that window
   * - 0x110 + 0x20 N
     - ``LAST_READ_HI``
     - RO
     - 15:0 its bits 47:32
   * - 0x114 + 0x20 N
     - ``MISMATCH``
     - RO
     - 10:0 pixels outside tolerance in that window
   * - 0x118 + 0x20 N
     - ``RESULT``
     - RO
     - 0 triggered; 1 mismatch; 2 short (video, fewer pixels than W x H); 3 window error flag;
       4 FIFO overrun flag; 5 bank overrun; 6 held off (release 1.2 and later); 31:16 windows
       compared, wrapping
   * - 0x200
     - ``BANK_CTRL``
     - RW
     - 7:0 word address; 10:8 port; 11 bank (0 shadow, 1 reference); 12 write; 31 go, reads 1 until done
   * - 0x210 to 0x21C
     - ``BANK_DATA0`` to ``BANK_DATA3``
     - RW
     - word bits 31:0 to 127:96; a read access loads them

Addresses of node 8 above 0x3FF or off a 4-byte boundary read 0 and ignore writes.

``STATUS.ring_overrun`` is kept on the ring side. A ring reset clears it and a core reset does not,
and an overrun in the same cycle as the clearing write leaves it set.

``STATUS.triggered`` is kept on the core side and lets software poll one bit instead of comparing
two reads of ``TRIG_COUNT``. It is set in the cycle after ``trig_valid`` is high, for every trigger
sent, and it stays set until a ring write to ``STATUS`` with bit 1 set takes effect on the core side.
Bits 0 and 1 of such a write act independently, so writing 0x3 clears both and writing 0x1 or 0x2
clears one. Releases 3.0 to 3.2 have the bit in their RTL. Release 2.0 has it only on its changed top, and its
base and the releases before it read 0 in bit 1.

.. list-table:: Requests that meet on ``STATUS.triggered``
   :header-rows: 1

   * - requests
     - outcome
   * - trigger sent (``trig_valid`` high)
     - bit 1 reads 1 from the next cycle on, whether it was set or not
   * - clearing write that takes effect in the cycle in which ``trig_valid`` is high
     - the trigger wins: bit 1 stays set
   * - clearing write at any other time
     - bit 1 reads 0 from the next cycle, however long ago the last trigger was and whether the
       compare engine is busy or idle
   * - write to ``STATUS`` with bit 1 clear
     - bit 1 does not change
   * - decision held off by ``TRIG_HOLDOFF``
     - bit 1 does not change, because no trigger is sent
   * - ``ARM`` of any port
     - bit 1 does not change
   * - ``core_rst_n``
     - bit 1 is cleared
   * - ``ring_rst_n``
     - bit 1 does not change, as for ``TRIG_EN``; bit 0 is cleared
   * - ring read of ``STATUS``
     - bit 0 from the ring side and bit 1 from the core side in one response; bits 31:2 read 0

Writing ``ARM`` bit N clears port N's ``FIRST_READ``, ``LAST_READ``, ``MISMATCH`` and ``RESULT``, the
count of windows compared included. A decision of port N in the same cycle is written after the clear,
so the count reads 1 and bit 5 is set. The compare engine samples a port's ``TOL`` when the compare of a window starts,
and ``TRIG_EN`` and ``TRIG_ERR_EN`` when the window is decided.

``RESULT`` bit 1 counts pixel mismatches only. The error, FIFO overrun and bank overrun flags set bits
3 to 5 and cause a trigger only with ``TRIG_ERR_EN``. Bits 1 to 5 are recorded whatever ``TRIG_EN``
says, and bit 0 is set only when the window triggered.

A ring write to ``BANK_CTRL`` with bit 31 set starts one access of a bank word. A read loads
``BANK_DATA*``; a write stores them as the whole word, flags included. A ``BANK_CTRL`` write while bit 31
still reads 1 is ignored, all fields included. ``BANK_DATA*`` are held from the start of a bank write
until its end, so a host write to them in that time is answered only after the access. A host write
to them during a bank read lands at once and is then overwritten by the word read.

Trigger holdoff
~~~~~~~~~~~~~~~

Releases 1.2, 2.0 and 3.0 have ``TRIG_HOLDOFF``. After a trigger the block sends no further trigger
for ``TRIG_HOLDOFF`` cycles, which matches an acquisition controller that is busy with the capture
that the trigger started. Release 1.1 has no such register: there address 0x01C reads 0 and ignores
writes, and bit 6 of ``RESULT`` reads 0. With ``TRIG_HOLDOFF`` at 0 every outcome is that of release
1.1.

The top keeps one holdoff count. In the cycle after ``trig_valid`` is high (cycle T) the count holds
``TRIG_HOLDOFF``, and it then falls by one each ``core_clk`` cycle until it reaches 0. The count runs
whatever the clock gates do. A window decision that would trigger while the count is not zero is held
off:

* ``trig_valid`` stays low, and ``TRIG_COUNT`` does not count it;
* the port's ``RESULT`` bit 0 stays clear and bit 6 is set;
* bits 1 to 5, ``MISMATCH``, ``FIRST_READ``, ``LAST_READ`` and the count of windows compared are
  recorded as for any other decision.

A decision that would not trigger (its port not in ``TRIG_EN``, or no reason) leaves bit 6 clear,
held off or not. Bit 6 is written at every decision of the port, like bit 0, so it shows whether the
port's last decided window was held off.

Seen at the ports, a window whose trigger would assert ``trig_valid`` in cycle T + m is held off when
m <= ``TRIG_HOLDOFF`` + 2, and triggers when m >= ``TRIG_HOLDOFF`` + 3. The decision comes two cycles
before its ``trig_valid``. As built in releases 3.0 to 3.2, at both grades, the next decision follows a
trigger's decision by 10 cycles at the earliest, so m is never below 10. The values 1 to 7 therefore
hold nothing off, and 8 is the smallest value that does: with 8, a window that would trigger at
T + 10 is held off and one at T + 11 triggers. These figures are counted in cycles and are the same
as in releases 1.2 and 2.0, because releases 3.0 to 3.2 add no stage to the compare pipeline.
A held-off decision does not load the count, so a holdoff is never extended by the windows that it
holds off.

The holdoff belongs to the block, not to a port, because ``trig_valid`` is one output. The first
decision that would trigger after the count has reached 0 wins. The round robin of the compare engine
does not change with the holdoff. As an example, take eight ports that fail in lock step every frame
(a genlocked target) with ``TRIG_HOLDOFF`` at 100,000, longer than the eight decisions of a frame and
shorter than a frame. The engine decides ports 0 to 7 in turn, port 0 triggers, and ports 1 to 7 are
held off with bit 6 set. The next frame repeats this, so ``trig_port`` is always 0 and only
``RESULT`` shows that the other ports failed too.

.. list-table:: Requests that meet on the holdoff
   :header-rows: 1

   * - requests
     - outcome
   * - ring write to ``TRIG_HOLDOFF`` while the count runs
     - the count is 0 from the cycle after the write takes effect, so the next decision that would
       trigger does, and the new value applies from the next trigger; writing 0 gives release 1.1's
       outcomes at once
   * - ring write to ``TRIG_HOLDOFF`` that takes effect in the cycle in which ``trig_valid`` is high
     - the write wins: the register takes the new value, the count is 0 after that cycle, and that
       trigger holds nothing off
   * - decision in the last held cycle and in the first free one
     - a trigger that would come at T + ``TRIG_HOLDOFF`` + 2 is held off, one at T + ``TRIG_HOLDOFF`` + 3
       is sent
   * - ``ARM`` of a port while the count runs
     - bit 6 clears with the rest of ``RESULT``; the count goes on, and a decision in the arm's cycle is
       written after the clear
   * - ``core_rst_n`` while the count runs
     - the count and ``TRIG_HOLDOFF`` are cleared
   * - ``ring_rst_n`` while the count runs
     - neither changes, as for ``TRIG_EN``; the count runs through the ring reset
   * - ring read of ``TRIG_HOLDOFF``
     - returns the value written, all 32 bits (0xFFFFFFFF reads back as written)

The count is 32 bits wide, so the longest holdoff is 4,294,967,295 cycles, about 3.8 s at 1.125 GHz
and 3.4 s at 1.25 GHz.

Bank pair and compare
---------------------

Each bank word holds four 32-bit slots: colour in bits 29:0, written flag in bit 30, and bit 31,
which the compare does not read. Port writes keep bit 31 at 0 in the slots they write, and a ring
write stores every bit as written, bit 31 included. A full word from the port is written as is, with
the flag set in every slot. A partial word is a read-modify-write: the word is read, the masked slots
are replaced and flagged, and the word is written back two cycles after the read. The pair takes one
full word per cycle or one partial word per two cycles. Two partial words to one word back to back
keep that rate, because the second takes the merged word of the first on its way to the bank.

The pair makes one bank access per cycle. Priorities, highest first: port writes and RMWs; ring
accesses; the clear sweep; compare reads. A window end that becomes pending takes the pair's access
slot in its cycle, like a port write. A port is therefore never stalled by a compare. Requests of one
class are served in arrival order. Shadow writes of every kind (port words, RMW write-backs, ring
writes and sweep writes) count alike for the bank overrun marks below.

.. list-table:: Requests that meet on one bank
   :header-rows: 1

   * - requests
     - outcome
   * - port write and RMW to one word
     - served in channel order; an RMW's read sees every earlier write to the word
   * - port write and ring access to one word
     - the port write first; a ring read then sees it
   * - port write and clear sweep
     - the port write first; if the sweep has not yet passed the word, the sweep clears it, and the pair's
       next window end is marked with a bank overrun
   * - ring access to the shadow bank waiting when an arm takes effect, or requested in the arm's cycle
     - served before the sweep reaches its word
   * - ring access to the shadow bank that arrives after an arm
     - waits until the sweep has passed its word, so a read sees 0 and a write survives
   * - ring access to the reference bank, or to a shadow word the sweep has passed
     - served ahead of the sweep
   * - shadow write to a word that a pending or running compare has not read yet
     - the write lands, and the compare is marked with a bank overrun
   * - compare read and anything else
     - the compare read waits
   * - compare read between an RMW's read and its write-back
     - the compare read sees the word before the write, and the write does not mark the compare
   * - arm of a port while its compare is running, from its start to its decision
     - the compare finishes on the old flags as far as the sweep allows and is marked with a bank overrun,
       even if it ends before the sweep reaches its words
   * - arm of a port while a window end is pending
     - the sweep's first write marks the pending window end with a bank overrun
   * - arm of a port whose open window has taken a shadow write since the last window end
     - the next window end is marked with a bank overrun, and a port write on the sweep's first edge
       counts the same

Writing ``ARM`` bit N starts a clear sweep of port N's shadow bank (256 writes of 0) and clears port N's
compare figures. A ring write to ``ARM`` while a sweep of that port runs restarts it.

Bank contents are not reset. A port must therefore be armed after power-up and after every core reset
before its first compare, and its reference bank holds no meaningful data until a capture or ring
writes have filled it.

Each pair keeps one pending window end. The compare engine takes pending window ends in round-robin
order, starting after the port served last (with port 0 first after reset), so that when all eight
arrive at once they are compared in the order after the last one served, and none waits for more than
seven others. A window end that
reaches a pair whose previous one is still pending (not yet taken by the engine) replaces it. The
replaced window is not compared, and the new one is marked with a bank overrun.

The engine reads the words 0 to ceil(W x H / 4) - 1 of the shadow and reference banks, one address
per cycle when no higher request meets it. A pixel slot is compared when both its flags are set and
its index is below W x H. A compared pixel mismatches when any channel differs by more than that
channel's ``TOL`` field. A window's decision is a trigger when ``TRIG_EN`` has its port and any of:
a mismatch; a short video window (fewer pixels written than W x H); or, with ``TRIG_ERR_EN``, an
error, FIFO overrun or bank overrun flag. The trigger follows the last read by at most 10 cycles (7
as built in releases 3.0 to 3.2, at both grades), and ``trig_time`` is the timestamp at which the window end
reached its pair's pending slot. The engine decides one window at a time, so two triggers never meet
in one cycle. A window that both mismatches and carries a flag gives one trigger, and ``RESULT``
records every reason.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - every core-domain register of both levels, the core side of every crossing
     - 16 ``core_clk`` cycles
   * - ``lnk_rst_nN`` (``lnk_rst_n``)
     - the aligner, deskew and FIFO write side of port N
     - 8 running ``lnk_clkN`` cycles
   * - ``ring_rst_n``
     - the ring master's and every ring node's ring side
     - 8 ``ring_clk`` cycles

A reset may be asserted at any time. A reset of one domain alone clears that domain and its side of
each crossing. The other side drops a partial transfer.

Each reset synchronizer releases its domain two cycles of that domain's clock after the reset input
rises, and the domain accepts nothing before. The ring receive framing is the exception. The master
passes the host's bytes through two input stages, and each port's framing runs through reset, so a
request whose first byte comes in the first ``ring_clk`` cycle after ``ring_rst_n`` rises is received.
Until the ring crossing is realigned it is answered with error set.

After either side's reset the link FIFO is cleared by a four-phase handshake led by the core side. The
core side holds the FIFO empty until the link side has cleared its write pointer and burst state and
answered, and only then clears its read pointer. While it is pending, ``lnk_active`` stays high, so that
a gated partition wakes for it. A link that has no running clock never answers, and its port stays
empty. The core side counts an answer only after it has seen the answer low once, so an answer that
is already high when the handshake starts (a link side that has not yet been reset) is refused and
the handshake is repeated. ``lnk_rst_nN`` acts only while ``lnk_clkN`` runs.

The ring crossing of a port is realigned the same way after a ring or core reset, and ``ring_pending``
stays high until it is done. Until then a request for that port is answered with error set. The top's
ring crossing behaves alike.

While ``core_rst_n`` is asserted every regional gate is open, and it stays open for 32 cycles after
release. A port accepts no ring request and sends no write while its core side is in reset.

Clock gating
------------

The clock controller opens each regional gate from an enable flop that it registers one cycle ahead.
A gate stays open for at least 8 cycles after its last wake, whatever idle says. A region's own
registered idle must also be high before its gate closes.

.. list-table::
   :header-rows: 1

   * - region
     - wakes on
     - idle when
   * - partition N
     - ``lnk_active`` (masked by ``PORT_EN`` bit N), ``ring_pending`` (never masked), a credit owed to it
     - ``core_idle``
   * - bank pair N
     - the port's ``wr_wake``, compare read, window-end pending, ring access or clear sweep, each one
       cycle ahead
     - queue empty, no RMW in flight, no sweep, no pending window end, no credit or read data to send
   * - compare engine
     - a pending window end at any pair, a ring access to ``TRIG_COUNT``, ``TOL`` or the compare
       figures, an ``ARM`` write
     - nothing queued, output register fired

``core_idle`` is high only when every pipeline valid is clear, the FIFO read side is empty, every
credit is home, no window end, flush or event is pending, no full word is the combiner's oldest
entry, the ring crossing has no request, the core side is out of reset, and every valid and pulse
output is low. Combiner entries of an open window may stay, among them a full word behind partial
ones. A stopped region's outputs hold 0.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1, every clock mux selects ``scan_clk``, and every clock
gate is open through its test enable. The chains are stitched after synthesis, so the RTL ties
``scan_out`` to 0.
