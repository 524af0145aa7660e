Interface
=========

Opotiki-WLR is seen from four sides: eight snoop ports, one toward each DDR5
controller, the link to the standby node, the checkpoint sideband and the test
port. This page gives every port, frame, packet and register, and the outcome
wherever two requests meet on one resource. All resets are asynchronous and
active low, and each must stay asserted for at least 4 ns (three cycles of the
slowest functional clock), so that every domain that it resets sees it on a
clock edge before it is released. Bit 0 is the least significant bit, and a
field ``[h:l]`` of a flit or packet counts from bit 0 of that flit or packet.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - log clock, 1.125 GHz
   * - ``mc_clk0`` .. ``mc_clk7``
     - in
     -
     - controller clocks, 800 MHz, asynchronous to each other
   * - ``lnk_clk``
     - in
     -
     - link PHY clock, 1.0 GHz
   * - ``scan_clk``
     - in
     -
     - test clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``core_rst_n``
     - in
     - async
     - resets the log, the packer, the registers and the core side of every crossing
   * - ``mc_rst_n0`` .. ``mc_rst_n7``
     - in
     - async
     - resets snoop port N, and partition N discards the lines it holds
   * - ``lnk_rst_n``
     - in
     - async
     - resets the link adapter and the link side of both link FIFOs
   * - ``snpN_valid``
     - in
     - ``mc_clkN``
     - a beat is present
   * - ``snpN_first``
     - in
     - ``mc_clkN``
     - the beat is beat 0 of a line
   * - ``snpN_addr[39:0]``
     - in
     - ``mc_clkN``
     - byte address of the line, read with beat 0 only; bits 5:0 are ignored
   * - ``snpN_data[255:0]``
     - in
     - ``mc_clkN``
     - line bits 255:0 on beat 0, bits 511:256 on beat 1
   * - ``snpN_credit``
     - out
     - ``mc_clkN``
     - one-cycle pulse, one credit returned
   * - ``lnk_tx_valid``
     - out
     - ``lnk_clk``
     - a flit is present
   * - ``lnk_tx_kind[1:0]``
     - out
     - ``lnk_clk``
     - 0 data, 1 trailer, 2 status, 3 replay marker
   * - ``lnk_tx_flit[255:0]``
     - out
     - ``lnk_clk``
     - flit, defined only while ``lnk_tx_valid`` is 1 (not reset, so unknown
       until the first flit)
   * - ``lnk_tx_ready``
     - in
     - ``lnk_clk``
     - the PHY takes the flit in this cycle
   * - ``lnk_rx_valid``
     - in
     - ``lnk_clk``
     - a packet is present; there is no backpressure
   * - ``lnk_rx_kind[1:0]``
     - in
     - ``lnk_clk``
     - 0 ACK, 1 NAK, 2 configuration write, 3 configuration read
   * - ``lnk_rx_data[63:0]``
     - in
     - ``lnk_clk``
     - packet body
   * - ``sb_ckpt_req``
     - in
     - ``core_clk``
     - checkpoint request, four-phase handshake with ``sb_ckpt_ack``
   * - ``sb_ckpt_ack``
     - out
     - ``core_clk``
     - the epoch named at the request is closed
   * - ``sb_epoch[13:0]``
     - out
     - ``core_clk``
     - the open epoch
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` at every root mux and holds every clock gate open
   * - ``scan_en``
     - in
     - ``scan_clk``
     - shift enable
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - in, out
     - ``scan_clk``
     - chains 4N to 4N+3 run through ``u_partN``, chains 32 to 34 through the top

A transfer is a cycle in which ``valid`` is 1 (and, on ``lnk_tx``, ``lnk_tx_ready``
is 1). Outputs are registered. While ``lnk_tx_ready`` is 0 the flit and its kind
hold.

Snoop port
----------

A line is two beats in consecutive cycles. Beat 0 has ``snpN_first`` = 1 and
carries the address and data bits 255:0, beat 1 has ``snpN_first`` = 0 and
carries data bits 511:256. A new line may start in the cycle after beat 1. Each
line uses one credit. The controller starts from zero credits after its reset
and after each ``mc_rst_nN`` release the partition returns ``XFIFO_DEPTH``
credits, at most one pulse a cycle. The delivered design has ``XFIFO_DEPTH`` 6.
A line is returned its credit when it is dropped by the filter, or once its
record has left the crossing FIFO.

Every line that arrives with a credit is accepted. Its outcome is one of:

- logged: its address lies in an enabled range, its channel is enabled and the
  core is out of reset. It becomes one record.
- filtered: outside every enabled range, or the channel is disabled. Not counted.
- dropped: ``core_rst_n`` is asserted as seen on ``mc_clkN`` when beat 0
  arrives. It reaches ``mc_clkN`` through a two-stage synchronizer, so a beat 0
  taken while ``core_rst_n`` is low, or on the first two ``mc_clkN`` edges
  after it rises, is dropped. Counted in ``DROP_CORE``.
- discarded: the line is still in the partition (crossing FIFO, capture or
  SEC-DED stage) when ``mc_rst_nN`` is asserted. Counted in the close notice's
  discard count.

Lines accepted before ``core_rst_n`` falls and not yet logged are lost with the
log and are not counted.

A beat 1 without a beat 0, a beat 0 that is not followed by beat 1, and a line
without a credit are protocol errors of the controller, and the outcome is not
defined. While ``mc_rst_nN`` is asserted the port ignores ``snpN_valid`` and
returns no credit. The first cycle after the synchronized release is a normal
cycle and may carry beat 0 once a credit is held.

Record
------

A record is 640 bits, written to the log as two 320-bit rows.

.. list-table::
   :header-rows: 1

   * - row
     - bits 319:256
     - bits 255:0
   * - 0
     - header
     - line data 255:0
   * - 1
     - check bits: word w (data bits 64w+63:64w) has its 8 check bits at 8w+7:8w
     - line data 511:256

Header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:30
     - line address (address bits 39:6)
   * - 29:16
     - epoch
   * - 15:0
     - CRC-16

Within a record as a 640-bit vector, row 0 is bits 319:0 and row 1 is bits 639:320.

SEC-DED
  Each 64-bit data word has a Hsiao (72,64) code. The column of data bit i is an
  8-bit vector of odd weight: for i = 0 to 55 the i-th weight-3 vector and for
  i = 56 to 63 the (i-56)-th weight-5 vector, each list in increasing numeric
  order (the first weight-3 vector is 0x07, the first weight-5 vector is 0x1F).
  Check bit j is the XOR of the data bits whose column has bit j set.

CRC-16
  Polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR. The
  message is the 546-bit vector {line address[33:0], data[255:0], data[511:256]},
  fed from its most significant bit.

Frame
-----

A frame is one to eight records in log order followed by one trailer flit.
The records are laid end to end as one bit stream (record k of the frame takes
stream bits 640k+639:640k), and data flit f carries stream bits 256f+255:256f.
The last data flit is padded with zeros. A frame of n records therefore has
ceil(2.5 n) data flits, and a full frame 20 data flits and a trailer.

Trailer flit:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - sequence number of the frame's first record
   * - 35:32
     - record count, 1 to 8
   * - 49:36
     - epoch of every record in the frame
   * - 57:50
     - generation
   * - 223:58
     - zero
   * - 255:224
     - CRC-32

CRC-32
  Polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection, final XOR
  0xFFFFFFFF. The message is the frame's data flits in order, each fed from bit
  255, followed by trailer bits 223:0 fed from bit 223. The sequence number,
  count, epoch and generation are therefore protected with the data.

The packer closes a frame when it holds eight records, when no committed record
is waiting, at an epoch barrier, and when the next record to pack is not the one
after the last record packed. The last case follows an ACK that moves the head
past the replay point. A frame therefore never holds two epochs, and its records
are consecutive from the sequence number in its trailer.

Status and marker flits
-----------------------

Status flits (kind 2) and the replay marker (kind 3) share one layout. Bits
255:224 hold a CRC-32 over bits 223:0, computed as for a trailer with no data
flits.

.. list-table::
   :header-rows: 1

   * - type (bits 7:0)
     - kind
     - name
     - fields
   * - 0x01
     - 2
     - restart
     - [15:8] generation
   * - 0x02
     - 2
     - close
     - [15:8] generation, [29:16] closed epoch, [63:32] B (first sequence number
       of the next epoch), [127:64] lines discarded by ``mc`` resets since the
       previous close, 8 bits per channel (channel N at 8N+71:8N+64), saturating
   * - 0x03
     - 2
     - read data
     - [15:8] generation, [23:16] register address, [24] read tag, [63:32]
       register value
   * - 0x04
     - 3
     - replay marker
     - [15:8] generation, [63:32] sequence number of the first replayed record

Other bits are zero. Status flits go out only between frames.

Receive packets
---------------

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - fields of ``lnk_rx_data``
     - action
   * - 0
     - ACK
     - [31:0] A, the next sequence number the standby expects; [39:32] generation
     - head := A when the generation is the current one, the restart notice
       is confirmed and head < A <= commit (modulo 2^32, within the 512-record
       window). Otherwise ignored and counted in ``ACK_IGNORED``.
   * - 1
     - NAK
     - [39:32] generation
     - replay from the head, whatever the generation. Counted in ``NAK_COUNT``.
   * - 2
     - configuration write
     - [47:40] register address, [31:0] value
     - the register is written
   * - 3
     - configuration read
     - [47:40] register address, [0] read tag
     - the value is returned in a read-data status flit with the same tag.
       It is the register's value when the read is processed, not when its
       answer leaves.

The standby may have at most one configuration read outstanding. It sends the
next read, with the other tag, only after the previous read data has arrived,
and it sends its outstanding read again, with the same tag, after each replay
marker, since every reset that can lose a read or its answer is followed by a
marker. The core holds one read until the packer takes its answer, which can
be while the link is stalled. A copy that arrives after that is a new read and
is answered again. A read that arrives while one is held is dropped and
counted in ``READ_DROPPED`` when its tag equals the held one, and replaces the
held read otherwise. The standby takes the first answer with the tag it expects and
discards the others. The receive FIFO is drained one packet per ``core_clk``
cycle, faster than ``lnk_clk`` can fill it, so it never overflows with the core
out of reset. Packets that arrive while ``core_rst_n`` or ``lnk_rst_n`` is
asserted are discarded, and so are those in the synchronizer delay after a
release. After ``lnk_rst_n`` rises that delay is the first two ``lnk_clk``
cycles. After ``core_rst_n`` rises it is the first ``lnk_clk`` cycle, and the
second and third in some phases of ``core_clk``, and packets from the fourth
cycle on are processed. A configuration write or other packet taken up to four
``lnk_clk`` cycles before ``lnk_rst_n`` falls may also be lost, without a
report. A read lost in any of these ways is sent again after the marker that
follows every reset, and the standby can write its configuration again after
that marker.

Log and replay
--------------

Records are numbered in log order from zero after each core reset. Record S is
stored in bank S mod 4 at slot (S / 4) mod 128 (rows 2 x slot and 2 x slot + 1).
The retention state is four 32-bit sequence numbers: head <= replay <= commit
<= tail, with tail - head <= 512. The arbiter grants no record while
tail - head = 512.

A NAK sets replay := head. The packer then ends the frame it was packing without
a trailer, writes a replay marker, resends every unconfirmed notice (below), and
packs again from the replay point. The link adapter, from the NAK on, drops data
and trailer flits until it reads the marker, sends the marker, and continues.
Status flits are never dropped. The standby, on a marker, discards any partial
frame and restarts its CRC-32. A NAK that arrives while the adapter already
waits for a marker starts another replay. Extra replays are harmless, since
the standby discards duplicates by sequence number.

Notices
  The restart and close status flits are notices. Each is held in the core
  until the standby confirms it by a write to ``NOTICE``. Every unconfirmed
  notice is sent again after each NAK and after each link reset, the restart
  notice right after the marker and ahead of any record, the close notice right
  after the frame that ends at B (at once when replay starts at or after B).
  The core holds one close notice at a time.

Restart
  While the restart notice is unconfirmed, the core sends no record and no
  close notice, and it ignores every ACK (counted in ``ACK_IGNORED``). Every
  copy of the restart notice is therefore ahead of every record on the link,
  and every stale ACK is ahead of the confirmation in the receive stream. The
  standby takes every restart notice as the start of a new incarnation, with
  next sequence number 0, epoch 0 and no close held, whatever its generation.
  Correctness does not rest on the generation, which can repeat after 256 core
  resets or after a core and link reset together.

Generation
  An 8-bit count. It is cleared when ``core_rst_n`` and ``lnk_rst_n`` are
  asserted together, and otherwise incremented at each release of
  ``core_rst_n``. The two count as asserted together when the link reset, as
  seen on ``core_clk``, is asserted in any cycle in which the synchronized core
  reset is. Both pass through synchronizers, so a link reset that starts up to
  two ``core_clk`` cycles after ``core_rst_n`` rises also clears the count.
  The standby does not depend on the generation, so either outcome is safe.
  It appears in the restart notice, trailers and status flits, and ACKs carry
  it back.

Checkpoint
----------

``sb_ckpt_req`` rising starts a barrier. Every partition switches its epoch
between two lines and the arbiter takes no record of the new epoch until every
partition has been read up to its switch. The tail at that moment is B. The
epoch counter then increments, ``sb_epoch`` shows the new epoch, and
``sb_ckpt_ack`` rises. ``sb_ckpt_ack`` falls after ``sb_ckpt_req`` falls. A
request that rises while ``sb_ckpt_ack`` is still 1 waits for the handshake to
end. A request also waits while the close notice of the previous checkpoint is
unconfirmed and while the head has not reached its B, so the log never holds
more than one epoch boundary. The packer closes the frame that ends at B and
sends the close notice after it. A disabled channel counts as drained only once
it holds no record before its switch. A channel in reset counts as drained
once its crossing FIFO has been emptied, and the lines that its reset discarded
are reported in the close notice.

Registers
---------

Registers are 32 bits wide, written and read by link packets. Writes to
read-only addresses and to unlisted addresses are ignored. Unlisted addresses,
``NOTICE`` and bits outside the listed fields read as zero. Every register
except ``DROP_CORE``\ N resets with ``core_rst_n``, and every read-write
register resets to zero. ``DROP_CORE``\ N is kept
through a core reset and cleared by ``mc_rst_nN``. It returns to zero one Gray
step per ``mc_clkN`` cycle from the first ``mc_clkN`` edge of the reset, and
drops in that time are still counted. While ``core_rst_n`` is asserted as
well, the count is cleared at once.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x574C5201
   * - 0x01
     - ``CTRL``
     - RW
     - [7:0] channel enable, reset 0
   * - 0x02
     - ``STATUS``
     - RO
     - [9:0] records held (tail - head), [17:10] generation, [31:18] open epoch
   * - 0x03
     - ``NOTICE``
     - WO
     - [0] confirm restart of generation [15:8]; [1] confirm close of epoch
       [29:16]. A confirmation that names another generation or epoch is ignored.
   * - 0x04
     - ``ACK_IGNORED``
     - RO
     - ACKs ignored, saturating
   * - 0x05
     - ``NAK_COUNT``
     - RO
     - NAKs received, saturating
   * - 0x06
     - ``READ_DROPPED``
     - RO
     - configuration reads dropped, saturating
   * - 0x07
     - ``HEAD``
     - RO
     - head sequence number
   * - 0x08 + N
     - ``DROP_CORE``\ N
     - RO
     - [7:0] lines of channel N dropped while the core was in reset, wrapping
   * - 0x10 + 4R
     - ``RANGE``\ R\ ``_BASE_LO``
     - RW
     - line address bits 31:0 of the first line of range R
   * - 0x11 + 4R
     - ``RANGE``\ R\ ``_BASE_HI``
     - RW
     - [1:0] line address bits 33:32, [31] range enable
   * - 0x12 + 4R
     - ``RANGE``\ R\ ``_LIMIT_LO``
     - RW
     - line address bits 31:0 of the last line of range R
   * - 0x13 + 4R
     - ``RANGE``\ R\ ``_LIMIT_HI``
     - RW
     - [1:0] line address bits 33:32

A line is in range R when range R is enabled and base <= line address <= limit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - bank write and packer read of one bank in one cycle
     - the write goes first, and the read is issued in the first cycle in which
       the bank is not written. That is at most two cycles later, since the two
       rows of a record are written back to back and consecutive records go to
       different banks.
   * - two partitions with complete records
     - round robin from the partition after the last one granted
   * - ACK and NAK in one packet stream
     - taken in arrival order; a NAK after an ACK replays from the new head
   * - ACK that moves the head past the replay point
     - the packer ends its frame with a trailer, and replay := head. Up to two
       records that the packer starts to read while the ACK is on its way
       through the core (four ``core_clk`` cycles from the receive FIFO) may
       still join the frame, and how many do is free. The standby discards
       them as duplicates.
   * - ACK or close notice against an unconfirmed restart notice
     - the ACK is ignored and the close waits for the confirmation
   * - NAK while the packer is inside a frame
     - the frame ends without a trailer; the marker follows
   * - configuration write to ``CTRL`` or a range against lines in flight
     - each partition applies the whole new set between two lines. A write
       applies to every line whose beat 0 arrives 40 ns or more after the
       ``lnk_clk`` edge that takes the write. An earlier line is filtered by
       the old or the new set, and which one is free.
   * - configuration read while a frame is being sent
     - the read data waits for the frame's trailer
   * - ignored ACK followed on the next ``lnk_clk`` edge by a read of
       ``ACK_IGNORED``
     - the read may return the count without that ACK
   * - checkpoint request during a core reset
     - the request is seen after the release and closes epoch 0 of the new
       generation
   * - core reset against a checkpoint in progress
     - the checkpoint is abandoned; ``sb_ckpt_ack`` stays 0 until a request
       after the release completes
   * - ``mc_rst_nN`` between the two rows of a granted record
     - the record completes both rows; the core side is emptied afterwards
   * - ``lnk_rst_n`` during a frame
     - the TX FIFO is emptied, and after release the packer sends a marker,
       unconfirmed notices and then replays from the head
   * - ``core_rst_n`` while the adapter waits for a marker
     - the wait is cleared when the core reset is seen on ``lnk_clk``

Partition ports
---------------

``wlr_part`` is placed eight times. Its ports are grouped by edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - meaning
   * - ``mc_clk``, ``mc_rst_n``
     - in
     -
     - controller clock (through its root mux) and raw reset
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - the partition's gated core clock and the raw core reset
   * - ``snp_valid``, ``snp_first``, ``snp_addr[39:0]``, ``snp_data[255:0]``, ``snp_credit``
     - in, out
     - ``mc_clk``
     - the snoop port, as at the top
   * - ``log_avail``
     - out
     - ``core_clk``
     - the FIFO head is a complete record that may be granted, 0 in the cycle
       after a grant
   * - ``log_grant``
     - in
     - ``core_clk``
     - one-cycle pulse, only in the cycle after one in which ``log_avail`` is 1:
       the head record is taken, even if ``log_avail`` fell in the meantime
   * - ``log_valid``, ``log_row[319:0]``
     - out
     - ``core_clk``
     - row 0 in the cycle after the grant, row 1 in the next
   * - ``cfg_enable``
     - in
     - ``core_clk``
     - channel enable, held stable for 15 ``core_clk`` cycles after each
       change of ``cfg_toggle``
   * - ``cfg_range[275:0]``
     - in
     - ``core_clk``
     - range R at bits 69R+68:69R as {enable, limit[33:0], base[33:0]}, held
       stable for 15 ``core_clk`` cycles after each change of ``cfg_toggle``
   * - ``cfg_toggle``
     - in
     - ``core_clk``
     - changes once for each configuration write. The partition loads its
       copy of ``cfg_enable`` and ``cfg_range`` when it sees the change. While
       ``mc_rst_n`` or ``core_rst_n`` is asserted, the copy follows
       ``cfg_enable`` and ``cfg_range``.
   * - ``cfg_drop[7:0]``
     - out
     - ``mc_clk``
     - Gray count of lines dropped while the core was in reset. Each change
       is one Gray step.
   * - ``ep_toggle``, ``ep_epoch[13:0]``
     - in
     - ``core_clk``
     - a change of ``ep_toggle`` asks the partition to switch to
       ``ep_epoch``. ``ep_epoch`` is held stable from each change of
       ``ep_toggle`` until ``ep_ack`` equals ``ep_toggle``.
   * - ``ep_ack``
     - out
     - ``core_clk``
     - equals ``ep_toggle`` once every record before the switch has been granted
   * - ``ep_discard[7:0]``
     - out
     - ``core_clk``
     - lines discarded by ``mc`` resets (records in the crossing FIFO and
       lines in the capture and SEC-DED stages), counted between the two
       latest switches and held until the next, saturating at 255. The
       partition empties its crossing FIFO in the ``core_clk`` cycles after
       it sees the reset (about eight cycles, then one record a cycle),
       whether or not the reset is still asserted.
   * - ``wake``
     - out
     - ``mc_clk``
     - registered on ``mc_clk``, 1 from the cycle after any beat until the
       capture stages are idle and the crossing FIFO, as seen on ``mc_clk``,
       is empty
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - test
     - chains 0 to 2 on ``mc_clk``, chain 3 on ``core_clk``
