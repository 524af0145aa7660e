Design review
=============

The plan was reviewed before design work by engineers who had no part in it,
from the requirements and the plan alone. Each row below is a fault they showed
with a concrete case, the fix that the plan now carries, and the test or run
that covers it. A second reading of the plan found six protocol cases (P-1 to
P-6), whose fixes are also in the specification.

The "status" column says what has been run. "planned" means the test is named
and specified but has not yet run on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - DR-1
     - high
     - Partition idle with both pointers non-zero and its gate closed. An mc
       reset pulse never reaches the core read pointer, so after release one
       line logs stale entries and returns too many credits. An idle packer
       keeps a stale TX write pointer through a link reset in the same way.
     - A regional gate is held open while any reset that reaches its region is
       asserted, and for the synchronizer depth after release.
     - bench ``rst_mc`` and ``rst_link``: reset alone on an idle design with
       non-zero pointers, one line in the first cycle that credits allow;
       exactly one record, at most ``XFIFO_DEPTH`` credits, no stale flit
     - planned
   * - DR-2
     - high
     - An mc reset between row 0 and row 1 of a granted record stops the
       commit point, and the log fills and stalls every channel.
     - A granted record always completes both rows. A reset empties the core
       side only between records.
     - bench ``rst_mc`` sweep of the reset edge from one cycle before the grant
       to two after; pipeline model rule for an mc reset
     - planned
   * - DR-3
     - high
     - A NAK arrives while a read answer, close or restart flit waits in the
       TX FIFO, and the adapter drops it for good.
     - The adapter drops only data and trailer flits while it waits for the
       marker. Status flits always pass.
     - bench ``nak``: configuration read under load with a NAK while the answer
       is queued; message model status delivery property
     - planned
   * - DR-4
     - high
     - A core reset after a NAK empties both FIFOs and loses the marker, so the
       adapter drops every later flit.
     - The packer writes a marker first after any reset, and a core reset seen
       on ``lnk_clk`` clears the adapter's wait.
     - bench ``rst_core``: core reset 0 to 30 link cycles after a NAK; message
       model deadlock freedom with core-reset rules
     - planned
   * - DR-5
     - high
     - A channel holding records of epoch e is disabled during a checkpoint and
       counts as drained at once, so its records follow the close of e.
     - A disabled channel counts as drained only when it holds nothing before
       its barrier. A channel in reset counts as drained, and the close notice
       reports its discarded lines.
     - bench ``checkpoint``: that sequence; message model order property
     - planned
   * - DR-6
     - high
     - The close flit overtakes committed records of its epoch, and round robin
       mixes epochs in log order and inside one frame.
     - The arbiter takes no record past a channel's barrier until all channels
       have drained to theirs. The packer closes the frame at B and sends the
       close notice right after it.
     - message model order properties; bench ``checkpoint`` with eight busy
       channels and a NAK after the close
     - planned
   * - DR-7
     - medium
     - After a core reset, sequence numbers restart while old acknowledgments
       are in flight, and a stale ACK releases records the standby never saw.
     - The restart notice carries a new generation. ACKs of another generation,
       and ACKs outside the head to commit range, are ignored and counted.
     - bench ``rst_core``: stale ACKs for 1 us after a core reset, then a NAK
     - planned
   * - DR-8
     - medium
     - The TX FIFO macros hold 256 bits, so the kind of a flit is lost.
     - A 64 by 2 flop array holds the kind on the same pointers, aligned to the
       macros' read.
     - bench ``workload`` with random payloads, each flit's kind checked
     - planned
   * - DR-9
     - medium
     - One busy channel is limited by its credit loop and misses the sustained
       rate at depth 4.
     - The sustained rate is specified with at least two busy channels. The
       single-channel rate is derived in the specification.
     - bench ``workload`` (``link_cycles_per_8_records``) and its one-channel
       phase
     - planned
   * - DR-10
     - medium
     - Identical partitions on one pitch put bit i of ``log_*`` 318 um apart
       between the ends of a column.
     - ``log_*`` pins at the south end of the inner edge, partitions mirrored in
       pairs, landing register at mid-column.
     - placement report of the distance from each ``log_*`` pin to its landing
       register; timing of that group at both corners
     - planned
   * - DR-11
     - high
     - The TX write pointer can step every 889 ps but was bounded at 1.0 ns, so
       bits of two changes can arrive out of order.
     - Each Gray bus is bounded by the smaller of its two periods less the
       source clock skew: 0.75 ns for core-to-link pointers.
     - ``signoff run --only timing`` on the top; bench of the TX FIFO with a
       per-bit random synchronizer delay up to the bound
     - planned
   * - DR-12
     - low
     - ``scan_clk`` was placed on two edges.
     - ``scan_clk`` enters on the south edge beside the core root mux.
     - pin-side item of the floorplan check; shift-mode leaf arrival report
     - planned
   * - P-1
     - high
     - A NAK that cuts a frame leaves the standby counting the dropped data
       flits into the replayed frame. With a fixed round trip every first
       replayed frame is spoiled and the link never recovers.
     - The replay marker goes out on the link as kind 3, and the standby
       discards any partial frame and restarts its CRC-32 on it.
     - bench ``nak``: NAK after 8 data flits, one replay recovers
     - planned
   * - P-2
     - high
     - A bit error in a trailer's sequence number is not covered by the CRC-32,
       so old records are taken as new ones and eight writes are lost silently.
     - The CRC-32 covers the data flits and trailer bits 223:0.
     - reference model vectors; bench standby checks every trailer CRC
     - planned
   * - P-3
     - high
     - A NAK of the old generation arriving after a core reset starts the
       adapter's wait, but the core ignores it and writes no marker, so the
       link stops.
     - Every NAK replays from the head with a marker, whatever its generation.
     - bench ``rst_core``: old-generation NAK after the release
     - planned
   * - P-4
     - high
     - A link reset empties a restart or close flit before it is sent. Status
       flits are not in the log, so the standby never learns of it.
     - Restart and close notices are held until confirmed by a ``NOTICE``
       write, and sent again after each NAK and each link reset.
     - bench ``rst_link``: link reset with a notice queued
     - planned
   * - P-5
     - medium
     - A burst of configuration reads overflows the receive FIFO, which has no
       backpressure, and a NAK among them is lost.
     - One configuration read may be outstanding, held in its own register.
       The core drains the receive FIFO one packet per cycle.
     - bench ``config``: twelve reads in a row, then a NAK
     - planned
   * - P-6
     - medium
     - A one-bit generation wraps after two core resets and accepts a stale ACK.
     - The generation is 8 bits, incremented at each core reset release and
       cleared only when core and link resets are asserted together.
     - bench ``rst_core``: two core resets with a stale ACK in flight
     - planned
