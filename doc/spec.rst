Opotiki-WLR specification
=========================

Opotiki-WLR logs the writes that eight DDR5 controllers make into mirrored
address ranges and streams them to a standby node over one link. Each
controller has a write-snoop port. A partition on that port keeps the lines
that fall in a mirrored range, protects them with SEC-DED and a CRC-16, and
passes them as 640-bit records into the core clock domain. The top numbers the
records in log order, holds them in four single-port log banks until the
standby acknowledges them, and packs them into framed 256-bit flits for the
link. A negative acknowledgment replays from the oldest held record. A
sideband checkpoint closes the current epoch once every channel has drained to
its barrier.

Ports, formats, packets and registers are in the interface page
(``interface.rst``). This page covers the structure, the pipeline, clocks and
resets, the floorplan and the derived sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - planned cells
   * - ``wlr_part``
     - snoop capture and range filter, SEC-DED, CRC-16 and header, crossing
       FIFO of ``XFIFO_DEPTH`` records, core side; hardened once, placed as
       ``u_part0`` to ``u_part7``
     - 21,000 (5,600 flops at depth 6)
   * - ``wlr_top``
     - arbiter and write path, four log banks, retention, packer with CRC-32,
       transmit FIFO, link adapter with receive FIFO, checkpoint,
       configuration and status registers, clock control
     - 18,000 (4,500 flops) and 16 SRAM macros

The cell counts are estimates from the plan. Measured counts from the first
synthesis go in ``runs/``.

Partition pipeline
------------------

All stages up to the FIFO write run on ``mc_clk`` (1,250 ps).

#. Capture. Beat 0 (address, data 255:0) and beat 1 (data 511:256) are
   registered. The range filter compares the line address with the four
   ranges of the partition's configuration copy and with the channel enable.
   A filtered line returns its credit at once.
#. SEC-DED and CRC-16. The Hsiao check bits of each beat and the CRC-16 are
   computed in one stage per beat, the CRC of beat 0 feeding that of beat 1.
#. Header. The 64-bit header is assembled with the current epoch.
#. FIFO write. The record is written as one 640-bit entry of the crossing
   FIFO. The write pointer steps once per record and crosses to ``core_clk``
   in Gray code.

On ``core_clk`` the core side offers the FIFO head on ``log_*``. A grant takes
the record as two rows in the two following cycles. The read pointer steps
after row 1 and crosses back in Gray code, and each step returns one credit.

Top pipeline
------------

#. Landing and arbitration. Each column's four row buses land in a register at
   mid-column through a 4:1 AND-OR mux, then a 2:1 mux selects the column.
   Round robin runs over the partitions whose ``log_avail`` is 1. The grant
   number S goes with the record, and the record goes to bank S mod 4, slot
   (S / 4) mod 128.
#. Bank write. Row 0 and row 1 are written in two cycles. The commit point
   moves when row 1 is written.
#. Packer read. The packer reads committed records in order, row by row. A
   write and a read of one bank in one cycle are resolved in favour of the
   write, and the read is issued in the first cycle in which the bank is not
   written. The SRAM output passes only the bank mux before it lands in a
   queue of five rows in front of the gearbox.
#. Flit packing and CRC-32. Rows are shifted into 256-bit flits. The CRC-32
   is updated one flit per cycle behind a register.
#. Transmit FIFO. Flits and their kind are written on ``core_clk`` and read on
   ``lnk_clk``.
#. Link adapter. The adapter drives ``lnk_tx_*`` and parses ``lnk_rx_*`` into
   the receive FIFO.

The configuration registers publish the ranges, the channel enables and
``cfg_toggle`` together. Each partition column takes them from its own copy
(``u_range_east`` for ``u_part0`` to ``u_part3``, ``u_range_west`` for the
others), one ``core_clk`` register stage placed at mid-column in the side
channel. The toggle is delayed with the bus, so the bus is still stable for
the 15-cycle hold window when a partition sees the toggle change. The copies
keep the 276 range bits from reaching all eight partitions as one tree each
across the bank band, which the first global route of the top showed to be the
largest single share of its overflow.

Throughput
----------

A full frame is 20 data flits and one trailer, so one flit per ``lnk_clk``
cycle gives eight records per 21 link cycles (21 ns). The log write port then
takes 16 rows per 23.6 core cycles (68%), and each bank holds 4 writes and 4
reads in that time (34%). The sustained rate needs at least two busy channels.
One channel alone is limited by its credit loop of about 16 ns, and its
partition offers a record at most every third ``core_clk`` cycle. At depth 6 it
reaches eight records in 21 to 22 link cycles (24 core cycles, 21.34 ns), and
at depth 4 in about 32.

The packer issues 16 row reads and a trailer for a full frame, and its gearbox
needs 21 cycles, so it has about 2.6 core cycles to spare in each 21 ns. While the log refills after an
ACK, the write stream overtakes the packer's reads about once a frame, and the
two reads of one record then lose up to three cycles to the rows of writes.
The landing queue holds five rows so that the reads run far enough ahead of
the gearbox to hide that wait. With three rows the bench ``workload`` run
measured 21.34 link cycles per eight records. With five it measures 21.00 with
all channels busy.

Latency
-------

The first beat of a line reaches a log bank within 18 core cycles (16.0 ns)
from a gated-off region. The plan allots:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - capture, SEC-DED and CRC, header, FIFO write (``mc_clk``)
     - 5.0 ns
   * - pointer synchronizer
     - 3 core cycles
   * - FIFO read
     - 1 core cycle
   * - landing and arbitration
     - 2 core cycles
   * - bank write
     - 1 core cycle
   * - total
     - about 12.6 core cycles

The partition's ``wake`` reaches its gate and the bank gate in 4 core cycles,
well before the write pointer.

The testbench may not look inside the design, so it finds the bank write
from the ``lnk_clk`` edge that takes the record's first data flit. The
transmit FIFO write follows the row 0 bank write by nine core cycles (row 1
write, commit point, packer gate enable, bank read, landing queue, gearbox,
CRC term, CRC and output register, FIFO write), and the link takes the flit
on the fifth ``lnk_clk`` edge after the first one that follows that write.
Two of every nine ``core_clk`` edges share that link window with a
neighbour, and such a probe could read one cycle high. The ``latency`` run
sends it again after a random delay, and counts only probes with a single
possible bank write edge. Over seeds 1 to 12 it measures 11.25 to 12.22 core
cycles from beat 0 to the bank write, depending on the phase of ``mc_clkN``
against ``core_clk``. The earlier figure of 13.06 took the later edge of an
ambiguous probe.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - insertion, skew
   * - ``core_clk``
     - 889 ps
     - 27 / 8 ps
     - at most 600 ps, 100 ps; the ten gate pins within 30 ps
   * - ``mc_clk0`` .. ``mc_clk7``
     - 1,250 ps
     - 37 / 8 ps
     - at most 350 ps, 80 ps
   * - ``lnk_clk``
     - 1,000 ps
     - 30 / 8 ps
     - set by the design
   * - ``scan_clk``
     - 10,000 ps
     - 37 / 8 ps
     - leaves of every domain within 100 ps in ``shift``

Functional clocks are asynchronous to each other. Setup is timed at SS
(0.63 V, 100 C) and hold at FF, with 5% OCV on cells and nets and 10% on the
SRAMs, which have typical views only. ``scan_clk`` has no stated setup
uncertainty, so the largest stated one (37 ps) is used.

Core clock trunk
~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge and passes its root mux.
The trunk is drawn by script on M7 at double width and spacing. It runs north,
detours round the keep-out to a distribution point above it, and branches to
the ten regional gates: one per partition, one for the banks and one for the
packer. The southern branches run back south so that their delay matches the
northern ones. The tree builder works only below the gates and on the ungated
branch.

At most 15% of core flops stay ungated: the gate enable registers, the wake
and reset synchronizers, retention, checkpoint and the receive FIFO's core
side. At least 85% of core flops and SRAM clock pins sit behind the gates.

Gate enables
~~~~~~~~~~~~

Each enable is registered on the ungated branch and reaches its gate through at
most two gates in the same cycle. It launches at leaf latency (about 600 ps)
and is captured at the gate's tap (about 400 ps), up to 180 um away, which
leaves about 590 ps at SS. These paths form the group ``cken``, closed at both
corners.

A partition's gate opens while its synchronized ``wake`` is 1, while a
checkpoint or configuration change waits for it, and while any reset that
reaches it is asserted and for 15 cycles after release, the time that its core
side needs to discard what an ``mc`` reset left in the crossing FIFO. The bank
gate opens while any record is in flight toward the banks or the packer reads.
The packer gate opens while committed records wait, a notice or read answer is
pending, or the transmit FIFO holds a flit.

Test mode
~~~~~~~~~

In ``shift``, ``test_mode`` selects ``scan_clk`` at each of the ten root muxes
(core, link and the eight ``mc_clk``) and holds every gate open through its
test pin. ``scan_clk`` reaches the muxes with planned delays, so that leaves
of every domain arrive within 100 ps of each other. Scan has four chains in
each partition (three on ``mc_clk``, one on ``core_clk``) and three at the top
(two on ``core_clk``, one on ``lnk_clk``), 35 in all. No chain crosses a
domain, and none ends on a synchronizer's first stage.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
reset synchronizer. Other flops use the synchronized reset synchronously,
because no ASAP7 scan flop has an asynchronous reset.

- A core or link reset empties every crossing FIFO that it touches, on both
  sides. The other side learns of it through a reset synchronizer.
- ``mc_rst_nN``: partition N ignores its port and returns no credit. Its write
  pointer stays where it is and steps once, without a write, for each line
  that the reset takes from the capture and SEC-DED stages. Eight cycles after
  the core side sees the reset it takes that pointer and steps its head up to
  it, one discarded line a cycle, so every pointer crossing moves in single
  Gray steps. A record already granted completes both rows first. After
  release the partition returns ``XFIFO_DEPTH`` credits as entries free up.
- ``core_rst_n``: every partition drops arriving lines, counts them and
  returns their credits. The log, the sequence numbers and the epoch restart
  at zero and the generation increments. A restart notice follows a marker
  once the link is up.
- ``lnk_rst_n``: ``lnk_tx_valid`` stays low and received packets are ignored.
  After release the packer sends a marker and every unconfirmed notice, and
  replays from the head, so no record is lost.
- A regional gate is held open while any reset that reaches its region is
  asserted, and for the synchronizer depth after release (15 cycles for a
  partition). A synchronous reset would otherwise miss flops whose clock is
  stopped, and stale pointers would survive.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS
   * - snoop input
     - 1,250 - 37 - 560 = 653 ps to the partition's first flop
   * - credit output
     - 1,250 - 37 - 500 = 713 ps
   * - link input and output
     - 1,000 - 30 - 450 = 520 ps, with port registers at the south edge
   * - sideband
     - 889 - 27 - 400 = 462 ps, with port registers at the north edge
   * - partition row bus to landing register
     - one ``core_clk`` cycle, at most 150 um of wire
   * - SRAM read (218 ps plus 10%) to packer register
     - one ``core_clk`` cycle
   * - Gray pointers
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
       bounded by the smaller of the two periods less the source clock skew:
       0.889 and 1.25 ns for the partition pointers (one step per record),
       0.75 ns for the core-to-link and link-to-core pointers

Floorplan
---------

- The die is tall. The partitions stand in two columns of four, 3.24 um from
  the core's north and south edges and 5.40 um from its east and west edges
  (the die's edge lies 1.08 um beyond the core's), with 5.40 um between the
  partitions of a column, 11.88 um between each column and its outer bank and
  11.88 um between the bank pairs (12 um at most).
  The partition height is a whole number of row pairs. The plan's first
  outline (die about 242 by 450 um, partitions about 64 by 102 um) assumed
  6,500 um2 for each partition. The first synthesis gives 3,081 um2 of cells
  with scan flops, so at 58% utilization the partition core is 57.672 by
  92.340 um (171 row pairs) and its outline 59.832 by 94.500 um (5,654.1 um2).
  The die drawn from it by ``flow/wlr_top/floorplan.tcl`` is 235.170 by
  402.840 um (94,736 um2), with a spine of 102.546 um between the partition
  columns. These outlines join the targets at RTL freeze.
- Partition utilization is the area of its standard cells and taps, fill
  and decap left out, over its core area. A channel is the free distance
  from a side of a hard block (partition, log bank macro or transmit FIFO
  macro) to the nearest block that faces it, or else to the die edge. Gaps
  that lie wholly in the spine's logic area south of the bank columns,
  outside the transmit FIFO's box, are not channels. The SLVT share is the
  count of SLVT cells over all standard cells of the level, taps and fill
  left out.
  ``scripts/targets.tcl`` measures all three.
- ``u_part0`` to ``u_part3`` form the east column, north to south, placed R0,
  MX, R0, MX. ``u_part4`` to ``u_part7`` form the west column, placed MY,
  R180, MY, R180. Every partition then has its snoop pins on the outer edge,
  and the ``log_*`` pins of each vertical pair meet at the pair's shared edge.
  The column's landing register sits at mid-column, about 110 um from each
  group.
- Inside a partition data flows from the outer edge to the inner edge. Pins
  are on M4.
- The spine is about 98 um wide. A 30 by 30 um keep-out for the thermal sensor
  and process monitor is centred on the spine's centre line a third of the way
  up. It holds no cells and no wires on any layer.
- Above the keep-out stand the four banks, each a column of its three macros
  (210 um tall), with pins facing the logic channel that serves them. The
  write mux, retention and arbiter sit among them, and the checkpoint and
  sideband ports along the north edge.
- Below the keep-out are the packer, the four transmit FIFO macros and the
  link adapter along the south edge.
- Partitions route M1 to M5 with supply pins on M5 straps. The top routes to
  M7 and crosses partitions on M6 and M7. Its grid uses M6 and M7 over the
  whole die and reaches the partitions in a macro grid.

Power
-----

The static IR-drop limit of 3% per rail is shared out as 1.0% inside the
partition and 2.0% at the top, since the drops add. The SRAMs are taken at
4.0 mW (``fakeram_256x128``), 2.5 mW (``fakeram_256x64``) and 1.5 mW
(``fakeregfile_64x64``). SLVT cells are held to 32% of the cells at each level.
