Top global route trial
======================

The placed top of run 6 (``3_place.odb`` and ``3_place.sdc`` from
``make place-top`` at commit 1c0c9ae, see ``wlr_top_place.rst``) was copied to
a scratch folder and routed there by the global router alone. The aim was a
congestion figure and a map, which the earlier runs never reached because the
router stayed in its overflow-repair iterations for more than 35 minutes.

What was run
------------

Both trials ran ``openroad -threads 4`` on a short script that follows the
flow's ``global_route.tcl`` up to the first ``global_route``:

- SS Liberty of the three VT flavours, the kit macro models and
  ``wlr_part_slow.lib`` are read, then ``read_db 3_place.odb`` and
  ``read_sdc 3_place.sdc``.
- ``source $PLATFORM_DIR/setRC.tcl``.
- ``source $PLATFORM_DIR/fastroute.tcl`` with the top's settings
  (``MIN_ROUTING_LAYER=M2``, ``MAX_ROUTING_LAYER=M7``,
  ``MIN_CLK_ROUTING_LAYER=M4``). This gives
  ``set_global_routing_layer_adjustment M2-M7 0.25``,
  ``set_routing_layers -clock M4-M7`` and ``-signal M2-M7``.
- ``pin_access`` (3 min 3 s elapsed), then
  ``global_route -congestion_iterations 4 -allow_congestion -verbose
  -congestion_report_file congestion.rpt`` (2 min 30 s, ``GRT-0303``).

Trial B is trial A with ``set_global_routing_layer_adjustment M2-M7 0.10``
after the platform script (global route 2 min 24 s).

The flow itself routes ``4_cts.odb`` with its default ``GLOBAL_ROUTE_ARGS``
and then repairs the design. Here the placed database was routed, so the clock nets have no
buffers yet (``packer_clk`` has 3,774 pins) and ``scan_en`` has 6,739.
Nothing after the first ``global_route`` was run.

Tool figures
------------

Trial A, adjustment 0.25:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              799040        199272           24.94%             9 /  1 / 3971
   M3             1019053        426229           41.83%             1 /  9 / 12358
   M4              791327        248767           31.44%            10 /  1 / 17884
   M5              879100        358855           40.82%             1 / 13 / 24386
   M6             1018336        355959           34.95%             6 /  1 / 22871
   M7             1434934        375061           26.14%             1 /  9 / 15603
   Total          5941790       1964143           33.06%            28 / 34 / 97073
   [INFO GRT-0018] Total wirelength: 1248328 um
   [WARNING GRT-0115] Global routing finished with congestion.

Trial B, adjustment 0.10:

::

   M2              938151        190368           20.29%             7 /  1 / 1728
   M3             1197435        435611           36.38%             1 /  7 / 2976
   M4              892595        220523           24.71%             7 /  1 / 6273
   M5             1007238        342322           33.99%             1 /  8 / 8216
   M6             1221383        350924           28.73%             7 /  1 / 9980
   M7             1870660        378460           20.23%             1 / 11 / 7401
   Total          7127462       1918208           26.91%            24 / 29 / 36574

Where the overflow lies
-----------------------

The congestion report lists at most 10,000 cells for each direction, which
covers 58,228 of trial A's overflow, so the table below was taken from the
usage and capacity that the router stores in the database's gcell grid
(0.57 um cells). Its sums agree with the tool's lines to within 0.1%.

.. list-table::
   :header-rows: 1

   * - region
     - trial A overflow
     - share
     - trial B overflow
     - share
   * - over the banks (M4, M5, M6 lead)
     - 48,345
     - 49.8%
     - 19,231
     - 52.6%
   * - over the partitions (M5, M7, M6 lead)
     - 33,716
     - 34.7%
     - 10,751
     - 29.4%
   * - inside the keep-out
     - 9,549
     - 9.8%
     - 4,316
     - 11.8%
   * - between keep-out and banks (5.4 um)
     - 2,016
     - 2.1%
     - 1,312
     - 3.6%
   * - side channels (east and west)
     - 2,515
     - 2.6%
     - 826
     - 2.3%
   * - south spine, middle channel, gaps between partitions
     - 894
     - 0.9%
     - 126
     - 0.3%
   * - north of the banks, die edge, FIFO and link strip
     - 0
     - 0
     - 0
     - 0

``wlr_top_congestion.png`` shows trial A's overflow by gcell, horizontal
layers on the left and vertical on the right. It was drawn from the same gcell
data by a short Python script, because ``save_image`` in the offscreen GUI
failed (``GUI-0078``). Three areas stand out, and all lie in the southern half
of the bank band and the columns beside it (y 100 to 300 um):

- Horizontal, across the four bank columns at y 155 to 300 um and on over
  ``u_part2`` and ``u_part1`` (80% of it at y 136 to 229 um), with a little
  over ``u_part6``. Over an SRAM only M6 runs horizontally and M4 is blocked,
  so the M4 overflow there is demand that M6 could not take.
- Vertical, a stripe about 9 um wide over ``u_part2`` and ``u_part1``
  (x 187 to 196 um, y 104 to 298 um) and a weaker one over ``u_part6``
  (x 32 to 41 um, y 146 to 198 um). M7 is full there and the remainder was
  put on the blocked M3 and M5.
- Vertical and horizontal, inside the keep-out and in the 5.4 um between its
  north edge and the banks.

Which nets
----------

Each net was traced back through the placement buffers to its driver and
sorted by what it connects. Shares are of the routed demand in each area:

- Across the banks (M6): ``cfg_range`` 27%, write path to banks 23%, column
  mux and landed rows 22%, bank buses 15%. Counting nets that cross a vertical
  line within the bank band on M2, M4 or M6 gives 1,115 to 1,813 per line
  (bank 3: 535 write path, 432 column mux, 375 ``cfg_range``, 330 bank).
- East stripe (M7): ``cfg_range`` 49%, column mux 35%, write path 12%. Of the
  304 nets with a long vertical run there, 133 are ``cfg_range`` bits on their
  way from the range registers to ``u_part0`` and ``u_part1``.
- Keep-out: packer 37 to 62% by layer, column mux 19 to 41%, write path 5 to
  20%.

The 276 range register bits sit east of the keep-out (x 139 to 160 um,
y 81 to 185 um), most of them south of bank 3. Each bit has eight sinks, one at the middle
of every partition's spine edge, so its tree spans the die in both directions.
The east column's landing registers sit at mid-column (y about 200 um), level
with the banks, and its 320 landed bits reach the packer in the middle channel
across banks 2 and 3. Most of the write path sits on the east side of the
spine, a part on the west, and it feeds all four banks across the same band.
The packer (19,009 placed cells) fills the middle channel and the area south
of the banks, so its traffic to the banks and landing registers runs past the
keep-out.

As an estimate, M6 gives about 10 tracks per micron over a bank after the
0.25 adjustment and the M6 straps. That is about 1,450 tracks over the 145 um
where the logic is, against the 1,115 to 1,813 nets counted above that cross
each line within the bank band, so the band is short of horizontal capacity
on that count alone, before the local peaks.

Trial B shows that a lower adjustment cuts the total to 38% of trial A's, but
the overflow stays in the same places, including the keep-out. We do not take
it as a fix, because it leaves less room for the detailed router and does not
address the cause.

Proposed changes for the next run
---------------------------------

None of these were tried, so no before and after is given.

1. RTL: a copy of the range registers for each column, loaded by the same
   register write and placed in the side channel at mid-column. Only the write
   bus then crosses the spine, instead of 276 trees with eight sinks each. The
   copies must be written in the same cycle as today's registers, so that
   ``cfg_range`` is still stable while ``cfg_toggle`` crosses.
2. Floorplan: more horizontal capacity across the spine where the logic is.
   Either a channel through the bank columns at the landing height, so that
   the landed rows, the bank buses and ``cfg_range`` cross on M2, M4 and M6
   rather than on M6 alone, or the bank columns moved north by up to 33.8 um
   (free between their top and the edge channel). The second widens the
   5.4 um gap above the keep-out into a band with every layer, which the
   packer's wires to the banks and landing registers need as a way round the
   keep-out.
3. Flow: keep the trial settings (``-congestion_iterations`` small with
   ``-allow_congestion``) until the overflow is small enough for the repair
   iterations to clear, because the earlier runs spent more than 35 minutes
   in them without finishing. Route after clock tree synthesis, as the flow
   does.

Not run
-------

- No detailed routing, no timing with routed parasitics, and no repair after
  global routing.
- The router counts the wires inside the keep-out as overflow, so detailed
  routing would have to move them out. Why it prefers the obstruction to a
  detour was not looked into.
- The routed databases, the congestion reports, the trial script and the
  Python scripts behind the tables and the picture stay in the scratch folder
  and are not committed.

The congestion picture is generated by ``scripts/congestion/``, run in a
folder that holds copies of the placed database and its SDC: ``GRT_ITERS=4
PART_VIEWS=<partition views> openroad -threads 4 grt.tcl``, then
``openroad -python cap.py`` and ``openroad -python boxes.py``, which dump the
routing grid's capacity and usage and the macro outlines, and ``python3
render.py``, which draws them.
