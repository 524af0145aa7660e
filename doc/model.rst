Protocol models
===============

We model-check the replication protocol and the top's log pipeline in Murphi
with Rumur (the Debian package ``rumur``), before their RTL is written. Two
models live in ``model/``:

- ``msg.m`` is the message model. The partitions, arbiter, log, packer,
  transmit and receive FIFOs, link adapter and standby node are asynchronous
  agents that exchange records, flits and packets. Every domain reset can
  happen at any time. A flit that the standby does not expect in its state is
  an error.
- ``pipe.m`` is the pipeline model. One rule is one ``core_clk`` cycle of the
  arbiter, write path, four single-port banks, retention pointers and packer
  reads, with the received packet and the partition requests as inputs of the
  cycle.

``make model`` (or ``make -C model``) translates each model, compiles the
verifier with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. A run that
reaches the limit fails. Logs and traces go to ``build/h_model/``.

Each model has a ``FINDINGS`` block of constants. Each constant turns on the
fix for one finding below, and setting it false reproduces that finding's
counterexample.

Message model
-------------

The model follows the Interface specification, sections Log and replay,
Checkpoint and Receive packets, with the fixes listed under Findings.

Sizes:

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - channels
     - 8
     - 2
   * - crossing FIFO
     - ``XFIFO_DEPTH`` (4 to 6)
     - 2 records
   * - log
     - 512 records
     - 2 records
   * - frame
     - 8 records
     - 2 records
   * - transmit FIFO
     - 64 flits
     - 1 flit
   * - receive FIFO
     - 8 packets
     - 1 packet
   * - sequence number
     - 32 bits
     - modulo 5, the smallest range above twice the log
   * - generation
     - 8 bits
     - 1 bit, the smallest width at which it wraps
   * - epoch
     - 14 bits
     - 1 bit
   * - read tag
     - 1 bit (proposed)
     - 1 bit

The standby is modelled as the specification implies. It holds the records of
an open frame until the trailer, accepts the frame when its trailer matches and
its first record is not beyond the next expected sequence number, drops
duplicates, and sends a NAK on a trailer that fails its CRC or shows a gap. It
sends a cumulative ACK after each trailer and confirms notices by a ``NOTICE``
write. A marker discards the open frame. A link error can mark any open frame
bad, which stands for a CRC-32 failure.

Properties:

- ownership: an ACK moves the head only over records that the standby holds in
  the core's present incarnation, and a record that has left the log reaches
  the standby only as a duplicate
- data: a record reaches the standby with the epoch and sequence number that it
  was logged with, frames hold consecutive records, and the standby never
  takes a record of an old incarnation
- order: every record that the standby takes is in the epoch that it expects,
  so no record of epoch e+1 comes before close(e) and none of epoch e after it,
  and no frame holds two epochs or runs past its barrier
- status: a read answer is taken exactly once for each read, and the restart
  and close notices are confirmed
- deadlock: after a ``quiet from here`` rule, no reset is asserted and no
  line, read, checkpoint or link error arrives. From every quiet state the
  system must reach the settled state, with the log empty, the notices
  confirmed, the read answered and the standby in the current incarnation. The
  verifier runs with ``--deadlock-detection stuck`` and reports any quiet state
  short of that in which no rule can fire.

The model leaves out:

- the packing of 640-bit records into 256-bit flits and the CRC values. A
  record is one data flit.
- link and PHY latency. A flit that leaves the adapter is taken by the standby
  in the same step, and the standby's packet enters the receive FIFO in the
  same step. We assume that a reset lasts longer than a link round trip.
- synchronizer delay. A reset empties both sides of each FIFO that it touches
  at once (the partition's eight-cycle wait before it discards after an ``mc``
  reset is left out), and the adapter sees a NAK before the core does.
- channel enables, address ranges, the filter, counters and the discard counts
  in the close notice. A disabled channel behaves like a channel that receives
  no lines.
- the ``mc`` reset of channel 1, since the two channels are alike.
- the four-phase ``sb_ckpt_req`` handshake. A checkpoint starts only when
  neither the log nor the open frame holds a record of an earlier epoch, which
  keeps the 1-bit model epoch from wrapping inside the log. The design would
  need 16,383 empty epochs in a row to wrap.
- livelock. The quiet phase checks that no state is stuck, not that every
  cycle of states leaves the quiet region.

Pipeline model
--------------

Per cycle, the model takes a new ``log_avail`` for either partition, an ``mc``
reset of partition 0, one received packet (none, NAK, or an ACK of 1 to 8
records up to what the packer has sent in order) and the transmit FIFO's
space. It keeps the retention pointers (tail, commit, replay, head) and an
occupancy table (free, row 0 written, both rows written) for each slot.

- The arbiter grants round robin, at most every other cycle because a record
  holds the row bus for two cycles, and never while tail − head is the log
  size.
- The partition drives row 0 in the cycle after the grant and row 1 in the next
  one, even if its ``mc`` reset arrives in between (DR-2).
- The spine register writes the bank one cycle later. The commit point moves
  when row 1 is written.
- The packer reads committed records in order, row 0 when the transmit FIFO
  has space and row 1 in the next cycle in which its bank is not written.
- An ACK frees the slots of the records it releases, and moves the replay
  point up to the new head. A NAK sets replay to head and abandons the record
  being read.

Sizes: two partitions, four banks of two slots (a log of 8 records), and
sequence numbers modulo 16. Two slots per bank are needed for a packer read to
meet a write, since with one slot the record being written is always the one
the packer has already released.

Properties:

- ownership: row 0 is written only into a free slot, and row 1 only into the
  slot that holds its row 0. An ACK releases only slots whose record is
  complete.
- data: every packer read finds its record in its slot (tracked by a ghost
  bit of the record's lap through the log), records commit in order, and the
  bank never sees a write and a read in one cycle.
- commit progress and deadlock (Rumur ``liveness``): from every state the
  commit point can reach the tail with the write path empty, and the log can
  drain.

The model leaves out frames, flits and the transmit FIFO contents, the
crossing FIFO behind ``log_avail``, the two mux stages (lumped into one
register, since neither stalls), checkpoints, and core and link resets. The
message model covers those.

Results
-------

Runs of ``make -C model`` on this machine (15 threads, shared with other
jobs). The message model's verifier keeps states unpacked and needs about
8 GB.


.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``msg``
     - 129,672,824
     - 708,799,354
     - 132 to 201 s
     - no error
   * - ``pipe``
     - 265,228
     - 20,660,096
     - 132 to 147 s, mostly the liveness proof
     - no error

We checked that each model fails on a planted fault, which is not kept in the
sources:

- ``pipe`` with the row 1 of a granted record dropped on an ``mc`` reset (the
  fault of DR-2) fails at once with "records committed out of order".
- ``msg`` with no notice resend after a link reset deadlocks after 3,563
  states. The restart notice is lost in the transmit FIFO and never sent again.
- ``msg`` with an adapter that drops status flits while it waits for the
  marker (the fault of DR-3) passes, with 100,364,824 states. A dropped read
  answer is recovered by the read retry of F-2, and a dropped close notice by
  the resend after the NAK. Status flits that pass the wait still save a round
  trip, so we keep the rule.

Larger sizes were tried and stopped. A message model with a log of 3 records
and crossing FIFOs of 1 ran 583 s (220 million states, no error), and one
with FIFOs of two flits did not finish in 15 minutes.

Findings
--------

Each finding was shown by a counterexample and is fixed in the model.
F-1 to F-4 change the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - counterexample (shortened)
     - fix
   * - F-1
     - The standby holds generation 0. ``core_rst_n`` pulses twice before any
       restart notice goes out, so the generation goes 0, 1, 0. The standby
       takes restart(0) as a resend, keeps its old sequence and epoch state,
       and never follows the new incarnation. In the design the same happens
       after 256 core resets without a delivered notice, and after any reset
       of core and link together while the standby holds generation 0, since
       that reset clears the generation. A stale ACK of the reused generation
       can then also release records that the standby never saw. The model
       stops at the first error and does not show this step.
     - The standby takes every restart notice as a new incarnation (next
       sequence 0, epoch 0, no close held). While its restart notice is
       unconfirmed, the core sends no record and no close notice, and ignores
       ACKs. Every copy of the notice then precedes every record on the link,
       and every stale ACK precedes the confirmation in the receive stream.
       The generation stays in the flits, but correctness no longer rests on
       it. We first gated records only, and a late copy of the restart notice
       then reset the standby's epoch after a close had taken effect.
       (``RESTART_GATE``)
   * - F-2
     - The standby sends a configuration read while ``lnk_rst_n`` is asserted.
       The packet is discarded and the standby waits for its answer forever.
       A read in the receive FIFO at a core or link reset, and an answer in the
       transmit FIFO at a link reset, are lost in the same way.
     - The read carries a 1-bit tag (``lnk_rx_data[0]``), echoed in
       read data bit 24. The standby sends its outstanding read again after
       each replay marker, because every reset that can lose a read is
       followed by a marker. The core drops a read whose tag equals the
       waiting one and replaces a waiting read of the other tag. The standby
       takes the first answer with its tag and drops the others. The rule as
       written ("a read that arrives while one waits is dropped") deadlocks
       with retries, because a retried read queues a second answer to read 0
       and read 1 is then dropped. (``READ_RETRY``)
   * - F-3
     - A link reset starts a replay from head 0. The packer has record 0 in an
       open frame when ACK(2) arrives and moves head and replay to 2. Record 2
       is packed into the same frame, whose trailer says first 0, count 2. With
       eight-record frames the standby would take later records under wrong
       sequence numbers.
     - The packer ends the frame with its trailer when the next record is not
       the one after the last record packed. (``ACK_ENDS_FRAME``)
   * - F-4
     - The packer wants record 0 in bank 0 while row 0 of record 4 is written
       to bank 0. Its read is issued in the next cycle, in which row 1 of
       record 4 is written to bank 0, so the bank sees a write and a read in
       one cycle.
     - The read waits until its bank is not written. That is at most two
       cycles, since consecutive records go to different banks. The
       interface now states that the write goes first and the read is
       issued in the first cycle in which the bank is not written.
       (``READ_WAITS_FOR_BANK``)

Decisions
---------

These are points that the specification leaves open. The models take them as
follows:

- Status flits can reach the standby inside an open frame. After a NAK the
  adapter drops the rest of a frame and passes status flits, so "status flits
  go out only between frames" holds at the packer but not on the link. The
  standby takes a status flit outside the frame and its CRC.
- A close notice can reach the standby before the records of its epoch, when
  a NAK drops those records and the notice passes. The standby keeps B and
  confirms the close once it holds every record below B.
- The core holds one close notice. A new checkpoint does not start while a
  close notice is unconfirmed.
- The packer ends a frame when the next record's header epoch differs from
  the frame's. After the close is confirmed B is gone, and a replay across the
  old barrier needs the header epoch.
- "Asserted together" for the generation clear means that ``core_rst_n`` and
  ``lnk_rst_n`` are both asserted at some moment during the core reset.
- A partition released from an ``mc`` reset during a barrier takes the new
  epoch, since it counts as drained once it has discarded what it held.
- The packer issues row 0 of a record only when its landing queue has room
  for both rows, so row 1 follows within three cycles. A NAK abandons the
  record being read. An ACK that releases it lets it finish, because the
  arbiter writes the released slot again no earlier than five cycles after
  the last row 0 that can still start for it, so the row 1 read still finds
  its data. The pipeline model reads the two rows back to back and checks
  this without any hold on the slot.
- The standby sends an ACK after each trailer that it takes or drops as a
  duplicate, and needs no periodic ACK. Every way to lose an ACK is a reset,
  and a replay or a new incarnation follows it.

Testbench cases
---------------

Each counterexample becomes one case of the top testbench, and all eight
pass. The run that holds each case is listed in the design review.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - sequence and expected outcome
   * - ``restart_twice``
     - With ``lnk_rst_n`` held, pulse ``core_rst_n`` twice, then release the
       link. Repeat with core and link reset together while the standby holds
       generation 0. Expect a marker and a restart notice, no record and no
       close notice before the ``NOTICE`` confirmation, and every ACK sent
       before the confirmation ignored.
   * - ``read_during_reset``
     - Send a configuration read while ``lnk_rst_n`` is asserted, and another
       while ``core_rst_n`` is asserted. After each marker the standby model
       sends the read again. Expect exactly one answer taken for each read.
   * - ``read_answer_in_reset``
     - Assert ``lnk_rst_n`` while a read answer waits in the transmit FIFO.
       Expect the retried read to be answered once, with the retry's tag.
   * - ``read_retry_overlap``
     - Retry read 0 after its answer has left, then send read 1 while the
       second answer to read 0 waits. Expect read 1 answered.
   * - ``ack_in_replay_frame``
     - NAK at head 0 while the standby already holds records 0 and 1, then
       ACK(2) while the replay frame holds record 0. Expect a trailer for
       record 0 alone and the next frame starting at record 2.
   * - ``bank_read_meets_rows``
     - Arrange for the packer to read record S while record S+4 is written to
       the same bank. Expect the read two cycles later and no bank accessed
       twice in one cycle.
   * - ``status_inside_frame``
     - NAK in the middle of a frame while a read answer is queued. Expect the
       answer on the link inside the open frame and the marker after it.
   * - ``close_before_records``
     - NAK after the close notice is queued and before the frame that ends at
       B has passed. Expect the close notice ahead of the replayed records of
       its epoch and the standby's confirmation only after it holds B.
