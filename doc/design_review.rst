Design review
=============

The plan was reviewed once before design work, from the requirements and the
plan alone. Each row below is a fault shown there with a concrete case, the fix
that the specification now carries, and the test or run that covers it. A
second reading of the plan found six protocol cases (P-1 to P-6), whose fixes
are also in the specification.

Bench tests are named as run and case: the run is the ``+test=`` value of
``tb/wlr_tb.sv`` and the case is the name that the run prints in its
``CASE name PASS`` line. The "status" column says what has been run. Bench
results are from ``signoff run signoff/wlr_top.toml --only lock,design,bench``
on the commit named in the README, where every run passed. "open" means the
check has not run yet or has failed, with the figure.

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
       asserted, and for the synchronizer depth after release (15 cycles for a
       partition, whose core side discards what an ``mc`` reset left).
     - runs ``credits`` (``dr1_mc_reset_idle``, ``dr1_link_reset_idle``) and
       ``mcreset`` (``mc_reset_alone_0`` to ``_7``): reset alone on an
       idle design with non-zero pointers, then a line in the first
       cycle that credits allow
     - passes
   * - DR-2
     - high
     - An mc reset between row 0 and row 1 of a granted record stops the
       commit point, and the log fills and stalls every channel.
     - A granted record always completes both rows. A reset empties the core
       side only between records.
     - run ``mcreset`` (``dr2_reset_at_grant``): sweep of the reset edge around
       the grant; pipeline model rule for an mc reset
     - passes; pipeline model passes
   * - DR-3
     - high
     - A NAK arrives while a read answer, close or restart flit waits in the
       TX FIFO, and the adapter drops it for good.
     - The adapter drops only data and trailer flits while it waits for the
       marker. Status flits always pass.
     - run ``replay`` (``dr3_read_at_nak``): configuration read with a NAK
       while the answer is queued; message model status delivery
     - passes; message model passes
   * - DR-4
     - high
     - A core reset after a NAK empties both FIFOs and loses the marker, so the
       adapter drops every later flit.
     - The packer writes a marker first after any reset, and a core reset seen
       on ``lnk_clk`` clears the adapter's wait.
     - run ``corereset`` (``dr4_core_reset_after_nak``): core reset shortly
       after a NAK; message model deadlock freedom
     - passes; message model passes
   * - DR-5
     - high
     - A channel holding records of epoch e is disabled during a checkpoint and
       counts as drained at once, so its records follow the close of e.
     - A disabled channel counts as drained only when it holds nothing before
       its barrier. A channel in reset counts as drained, and the close notice
       reports its discarded lines.
     - run ``logfull`` (``dr5_disabled_channel``): channel disabled with
       records before its barrier; message model order property
     - passes; message model passes
   * - DR-6
     - high
     - The close flit overtakes committed records of its epoch, and round robin
       mixes epochs in log order and inside one frame.
     - The arbiter takes no record past a channel's barrier until all channels
       have drained to theirs. The packer closes the frame at B and sends the
       close notice right after it.
     - run ``checkpoint`` (``dr6_checkpoint_busy``, ``close_before_records``):
       checkpoint with eight busy channels and a NAK after the close;
       message model order properties
     - passes; message model passes
   * - DR-7
     - medium
     - After a core reset, sequence numbers restart while old acknowledgments
       are in flight, and a stale ACK releases records the standby never saw.
     - The restart notice carries a new generation. ACKs of another generation,
       and ACKs outside the head to commit range, are ignored and counted.
     - run ``generation`` (``dr7_stale_acks``): stale ACKs after a core reset,
       then a NAK
     - passes
   * - DR-8
     - medium
     - The TX FIFO macros hold 256 bits, so the kind of a flit is lost.
     - A 64 by 2 flop array holds the kind on the same pointers, aligned to the
       macros' read.
     - run ``workload`` (``dr8_flit_kinds``): every flit's kind checked
     - passes
   * - DR-9
     - medium
     - One busy channel is limited by its credit loop and misses the sustained
       rate at depth 4.
     - The sustained rate is specified with at least two busy channels. The
       single-channel rate is derived in the specification.
     - run ``workload`` (``dr9_sustained_rate``, ``dr9_one_channel``)
     - passes: 21.00 link cycles per 8 records with eight channels. The
       one-channel case checks no figure.
   * - DR-10
     - medium
     - Identical partitions on one pitch put bit i of ``log_*`` 318 um apart
       between the ends of a column.
     - ``log_*`` pins at the south end of the inner edge, partitions mirrored in
       pairs, landing register at mid-column.
     - top placement report of the distance from each ``log_*`` pin to its
       landing register (``make report-top``)
     - open: 109 um on average at placement, but the placer draws some landing
       registers into the spine, up to 227 um from the farthest pin
       (runs/wlr_top_place.rst)
   * - DR-11
     - high
     - The TX write pointer can step every 889 ps but was bounded at 1.0 ns, so
       bits of two changes can arrive out of order.
     - Each Gray bus is bounded by the smaller of its two periods less the
       source clock skew: 0.75 ns for core-to-link pointers.
     - Gray bounds in the top's ``func.sdc``; bench ``tests/gray``, in which
       each bit launches within the 100 ps clock skew and lands within the
       bound, and a step that launches while another is in flight fails
       (``make -C tests/gray run case``)
     - passes: bench at 750 ps with a margin of 39 ps, and the 1.0 ns case
       fails; arrivals at placement of 102 to 125 ps against 750 ps
       (estimate, ideal clocks)
   * - DR-12
     - low
     - ``scan_clk`` was placed on two edges.
     - ``scan_clk`` enters on the south edge beside the core root mux.
     - pin-side item of ``scripts/check_floorplan.tcl``; shift-mode leaf
       arrival report
     - pin sides pass on the placed top; the shift-mode report waits for the
       clock tree
   * - P-1
     - high
     - A NAK that cuts a frame leaves the standby counting the dropped data
       flits into the replayed frame. With a fixed round trip every first
       replayed frame is spoiled and the link never recovers.
     - The replay marker goes out on the link as kind 3, and the standby
       discards any partial frame and restarts its CRC-32 on it.
     - run ``replay`` (``p1_nak_cuts_frame``): NAK in mid-frame, one replay
       recovers
     - passes
   * - P-2
     - high
     - A bit error in a trailer's sequence number is not covered by the CRC-32,
       so old records are taken as new ones and eight writes are lost silently.
     - The CRC-32 covers the data flits and trailer bits 223:0.
     - reference model vectors (``tests/test_ref.py``); run ``replay``
       (``p2_trailer_crc``)
     - passes
   * - P-3
     - high
     - A NAK of the old generation arriving after a core reset starts the
       adapter's wait, but the core ignores it and writes no marker, so the
       link stops.
     - Every NAK replays from the head with a marker, whatever its generation.
     - run ``generation`` (``p3_old_generation_nak``): old-generation NAK after
       the release
     - passes
   * - P-4
     - high
     - A link reset empties a restart or close flit before it is sent. Status
       flits are not in the log, so the standby never learns of it.
     - Restart and close notices are held until confirmed by a ``NOTICE``
       write, and sent again after each NAK and each link reset.
     - run ``linkreset`` (``p4_close_after_link_reset``,
       ``p4_restart_after_link_reset``)
     - passes
   * - P-5
     - medium
     - A burst of configuration reads overflows the receive FIFO, which has no
       backpressure, and a NAK among them is lost.
     - One configuration read may be outstanding, held in its own register.
       The core drains the receive FIFO one packet per cycle.
     - run ``config`` (``p5_read_burst``): a burst of reads, then a NAK
     - passes
   * - P-6
     - medium
     - A one-bit generation wraps after two core resets and accepts a stale ACK.
     - The generation is 8 bits, incremented at each core reset release and
       cleared only when core and link resets are asserted together.
     - run ``generation`` (``p6_two_core_resets``)
     - passes

Model counterexamples
---------------------

The Murphi models (see the model notes) found four faults in the plan, F-1 to
F-4, and the specification carries their fixes. Each counterexample is a case
of the top testbench.

.. list-table::
   :header-rows: 1

   * - finding
     - case
     - run
     - status
   * - F-1 generation reuse
     - ``restart_twice``
     - ``generation``
     - passes
   * - F-2 lost configuration read
     - ``read_during_reset``, ``read_answer_in_reset``
     - ``linkreset``
     - passes
   * - F-2 lost configuration read
     - ``read_retry_overlap``
     - ``config``
     - passes
   * - F-3 ACK inside a replay frame
     - ``ack_in_replay_frame``
     - ``replay``
     - passes
   * - F-4 bank read against row writes
     - ``bank_read_meets_rows``
     - ``replay``
     - passes
   * - status flit inside a frame (decision)
     - ``status_inside_frame``
     - ``replay``
     - passes
   * - close notice ahead of its records (decision)
     - ``close_before_records``
     - ``checkpoint``
     - passes
