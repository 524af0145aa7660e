Top placement
=============

The top was taken through placement with NUM_CORES=4, the eight partitions as
hard macros and the kit SRAMs fixed by ``flow/wlr_top/macros.tcl``. The
partition views are the partition flow's abstract and slow and fast Liberty
files written from its ``3_place`` database. Its flow did not yet write a
typical view, so one was written from the same database in a session of its
own. All timing
below is at placement with ideal clocks and estimated wires, read by ``make
report-top`` with the committed ``func.sdc``. Figures are from run 5 unless a
row says otherwise. They rest on partition views that were not yet routed and
on typical-only SRAM models, so every figure here is an estimate.

Floorplan
---------

The die is drawn from the partition's size (``flow/wlr_top/floorplan.tcl``).
The partition's outline came out at 5,654 um2 against the first estimate of
6,500 um2, so the die is smaller than the planned 242 by 450 um.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - width x height (um)
     - area (um2)
   * - die
     - 0 to 226.530
     - 0 to 402.840
     - 226.530 x 402.840
     - 91,255
   * - partition (each of eight)
     - 4.320 or 162.378
     - 4.356, 104.256, 204.132, 304.032
     - 59.832 x 94.500
     - 5,654
   * - spine
     - 64.152 to 162.378
     - full height
     - 98.226
     -
   * - keep-out
     - 98.265 to 128.265
     - 119.280 to 149.280
     - 30 x 30
     - 900
   * - log banks (four columns)
     - 71.712 to 154.992
     - 154.752 to 364.752
     - 4 x 16.720 x 210
     - 14,045
   * - transmit FIFO macros
     - 84.445 to 101.265, 125.265 to 142.085
     - 17.280 to 45.280
     - 4 x 8.360 x 28
     - 936

Channels:

- Die edge to partition, on all four sides: 4.32 um.
- Between partitions of one column: 5.40 um, and 5.38 um at the middle pair,
  where the rows are snapped.
- Partition column to the outer bank: 7.56 um (west) and 7.39 um (east).
- Between the bank pairs: 16.2 um. Banks 0 and 1, and 2 and 3, stand back to
  back, so every bank's pins face a channel.

``scripts/check_floorplan.tcl`` on the placed database of run 5 passes 48 items
(keep-out empty and blocked on every routing layer, pins by edge and beside
their partition, partition orientations and channels, bank pins facing a free
channel). It fails the three top scan chains, because it stops tracing the
clock at the root mux, which the wrapper leaves to synthesis (an AO21 cell).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - partition view
     - change
     - result
   * - 0
     - placeholder abstract written from the partition's floorplan
     - stock routability loop
     - GPL-0305, placer diverged
   * - 1
     - partition ``3_place`` views
     - ``GPL_ROUTABILITY_DRIVEN = 0``
     - placed, figures below
   * - 2
     - same
     - landing registers held to a region at mid-column
     - stopped in global placement
   * - 3
     - same
     - synthesized again, so the flow's repair reads the committed ``func.sdc``
     - placed
   * - 4
     - same
     - run 3 with ``ABC_CLOCK_PERIOD_IN_PS=650``
     - the same netlist and slack as run 3, not kept
   * - 5
     - same
     - run 3 with the landing registers moved after global placement
       (``flow/wlr_top/place_landing.tcl``)
     - placed, figures below
   * - 6
     - partition ``3_place`` views rebuilt by ``make views-part`` (slow, fast
       and typical, one corner per session)
     - RTL commit 1c0c9ae: registered successors for tail and replay, port
       registers for ``sb_epoch``, early bank read request, CRC-32 blocks
       without their tied-off inputs
     - placed, core_clk met, figures in "Run 6" below

Run 0 spent 31 routability iterations with the weighted congestion stuck at
1.30 and 6.6% of tiles overflowed, inflated the cells by 65% and then stopped:

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 4515.43 (+65.43%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The placer's estimate spreads each broadcast net over its whole box, and
``cfg_range`` (276 bits to all eight partitions) and the log rows span the die.
We turned the loop off and left congestion to the global router.

Run 2 put each column's mux and landing register (``u_column_east``,
``u_column_west``) in an inclusive region of 7.56 by 100 um in the side
channel at mid-column. The group overflow stayed at 5.90 from the first
iteration, wire length reached 17 times run 1's by iteration 990, and the
run was stopped. The regions are not in the committed floorplan.

Timing at placement
-------------------

Run 1 was synthesized before the scan ports got their own chain's clock, so
the flow's repair in that run chased scan inputs timed from ``core_clk`` into
``mc_clk`` and ``lnk_clk`` chains and left the real paths. Runs 3 and 5
repaired against the committed mode file. All columns are read with that
file. Each cell gives WNS / TNS in ps and the failing endpoints.

.. list-table::
   :header-rows: 1

   * - group (period)
     - run 1
     - run 3
     - run 5
     - run 5 hold WNS at FF (ps)
   * - ``core_clk`` (889 ps)
     - -115.7 / -3,000.9 / 94
     - -119.7 / -1,085.9 / 21
     - -70.4 / -636.4 / 16
     - -11.1
   * - ``mc_clk0`` to ``mc_clk7`` (1,250 ps)
     - met
     - met
     - met
     - 84.7
   * - ``lnk_clk`` (1,000 ps)
     - met
     - met
     - met
     - -0.5
   * - ``cken`` (889 ps)
     - met
     - met (worst +567)
     - met
     - 33.0
   * - bounds into ``cfg_range`` (500 ps)
     - -88.0 / -1,575.8 / 64
     - met (worst +34.5)
     - met
     -

``mc_clk`` and ``lnk_clk`` meet their periods. ``core_clk`` misses by 7.9% of
its period in run 5, against the 5% we allow at placement. The misses are the
retention tail successor (13 endpoints, -70.4 ps), two bank enables (-29.2 and
-17.9 ps) and one replay bit (-8.6 ps). Hold is left to the clock tree step.
The ORFS metrics of the run give the same setup figures
(``3_5_place_dp.json``: -70.37 ps and -636.36 ps). Runs 3 and 5 differ only
in where the landing registers sit, and the 49 ps between them on the tail path,
which the move does not touch, is placement variation.

The Gray bounds of 750 ps hold with room. Arrivals at the first stages are 108
(transmit write), 121 (transmit read), 99 (receive write) and 121 ps (receive
read).

The log rows reach their landing registers over 105 um on average and 142 um
at worst in run 5, within the plan's 150 um. Without the move (runs 1 and 3)
the placer drew some registers into the spine, up to 227 um from the farthest
pin.

Worst paths and proposed RTL changes
------------------------------------

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps, run)
     - cause
     - proposed change
   * - ``u_retention/next_tail`` (13 in run 5, ``tail`` 17 in run 3)
     - -70.4 (5)
     - ``ep_ack`` from ``u_part7`` (181 ps after the clock) runs through the
       arbiter's grant logic (300 ps) and then a 32-bit increment, a chain of
       nine OR gates (420 ps), into ``next_tail``. The RTL registers the
       successor from ``tail`` alone, but the netlist has it as an enabled
       flop with a reset (``next_tail[31]$_SDFFE_PN0P_``) whose input
       depends on the grant.
     - Keep the successor as written, for example with a keep attribute on
       ``next_tail`` and ``next_replay``, and check the netlist for a path
       from the grant to them.
   * - ``sb_epoch`` (8 in run 1, 1 in run 3, met in run 5)
     - -115.7 (1)
     - The port register also feeds the checkpoint logic, so it is placed
       there. In run 1 that was 580 ps of wire and buffers to the north edge.
     - Drive ``sb_epoch`` and ``sb_ckpt_ack`` from registers with no other
       load, so they can sit at the pins.
   * - ``u_retention/replay`` (11 in run 1, 1 in run 5)
     - -8.6 (5)
     - In run 1 the write path's ``bank_write`` register fed the packer's
       same-bank rule and then the replay increment.
     - As for the tail: ``next_replay`` is registered in the RTL, and the
       netlist should show no path from the packer's advance into it.
   * - bank ``addr_in`` and ``ce_in`` (62 in run 1, two ``ce_in`` in run 5)
     - -29.2 (5)
     - ``bank_write`` runs through the packer's same-bank rule, the read
       address and the bank wrapper's mux in one cycle.
     - Let the write path give the packer next cycle's ``bank_write``, so the
       read enable and address leave registers.
   * - ``cfg_range`` into ``u_part4`` and ``u_part0`` (64 in run 1, met in
       run 3)
     - -88.0 (1)
     - The configuration registers sit in the south with the packer, up to
       350 um from the northern partitions.
     - A copy of the range registers for each column at mid-column, loaded by
       the same write, would leave more than the 34.5 ps of run 3.

Run 6
-----

The worst ``core_clk`` path of run 5 ran from ``ep_ack`` through the
arbiter's grant into the 32-bit increment of the tail, because synthesis
folded "grant ? tail + 1 : tail" into "tail + grant". Tail and replay now take
a successor register that is updated every cycle, and the grant or advance
only selects it. A successor is a cycle behind its pointer, which is safe
because the arbiter never grants in two consecutive cycles and the packer
never advances replay in the cycle after it moved. Simulation assertions in
``wlr_retention.v`` hold both rules; they pass in every bench run and fire on
the bad input ``tests/cases/successor_bad_tb.sv`` (``make ci-successor-case``).
``sb_epoch`` now comes from a port register with no other load, the bank read
is requested before the same-bank check (the write still wins, so the
interface's bank rule is unchanged), and the four CRC-32 blocks leave out
inputs that are tied to zero.

Run 6 was built with ``make place-top`` at commit 1c0c9ae. The partition's
placed database was current (its RTL has not changed since commit 4771c73),
so only its views were written again. The top ran from synthesis, and the
figures were read with ``make report-top`` (ideal clocks, estimated wires, SS
setup and FF hold). They rest on unrouted partition views and typical-only
SRAM models, so they are estimates.

.. list-table::
   :header-rows: 1

   * - group (period)
     - run 5 setup WNS / TNS (ps)
     - run 6 worst setup slack (ps)
     - run 6 hold WNS at FF (ps)
   * - ``core_clk`` (889 ps)
     - -70.4 / -636.4
     - +4.9, no failing endpoint
     - -14.8
   * - ``mc_clk0`` to ``mc_clk7`` (1,250 ps)
     - met
     - +351.3
     - +98.7
   * - ``lnk_clk`` (1,000 ps)
     - met
     - +159.3
     - -0.4
   * - ``cken``
     - met
     - +602.4
     - +31.9
   * - bounds (``cfg_range``, ``ep_epoch``)
     - met
     - +39.4
     -

The worst ``core_clk`` path is now the east column's landing mux
(``u_arbiter/row_second`` to ``u_column_east/landed_row[9]``, +4.9 ps), with a
fanout of 124 on the row select. Gray arrivals are 101.5 to 129.8 ps against
the 750 ps bound, and the log pins lie 104.8 um (east) and 102.5 um (west)
from their landing registers on average, 141.3 um at worst, inside the
150 um of the plan. ``scripts/check_floorplan.tcl`` passes all 51 items on
this database, including the three top chains, now that it traces a chain's
clock through the root mux gate. Hold is left to the clock tree step.

Size
----

Run 6 synthesizes to 39,402 cells at the top, counting the eight partitions
and sixteen SRAMs as one cell each, against 44,709 in runs 3 to 5. The packer
is 17,284 of them, mostly its five-row landing queue and four 256-bit flit
stages. The locked size figure for the top is 36,000 cells and the synthesized
netlist may hold 1.5 times that, so run 6 is within it. The plan's estimate
was 18,000, and the top is more than twice that, as the throughput fix added
the landing queue.

Runs 3 to 5 (before the RTL change):

Synthesis gave 44,709 cells at the top. The packer takes 17,495 of them and its two CRC-32
blocks 3,897 more. After placement in run 5 there are 64,530 standard cells
including 982 taps, 2,968 end caps and the repair buffers, 7,383 um2 of cell
area, which is 25% of the free core.

Not run or not measured
-----------------------

- Global routing overflow: the global router was still in its extra
  iterations after 35 minutes on run 1 (14 of 50) and on run 3 (18 of 50),
  and was stopped both times, so no run has an overflow figure. The extra
  iterations show that overflow remains, but where it lies was not measured.
- The clock trunk, the regional gate positions and the core root mux position
  are not placed by script yet.
- Shift mode was not timed at placement. ``signoff run --early`` on the placed
  database of run 5 gives SIGNOFF PARTIAL, with lock, placement (taps), sdc,
  constrained and exceptions passing in both modes.
- The top's scan chains failed the floorplan check up to run 5 only because
  it stopped at the root mux (see Floorplan); run 6 passes. The chains were
  not simulated.
- Global routing of run 6 was tried afterwards as a bounded trial: overflow
  97,073 at the flow's layer adjustment, over the bank band, the middle
  partitions and the keep-out (``wlr_top_route_trial.rst``).
