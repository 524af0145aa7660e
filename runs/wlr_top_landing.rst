Top landing muxes and column copies
===================================

The routed top F9 misses setup by -437.0 ps at SS on 353 endpoints and has
769 slew and 144 capacitance misses at SS in sign-off. Most of them sit in
the column muxes (``u_column_east``, ``u_column_west``), the column copies
of the configuration bus (``u_range_east``, ``u_range_west``), the packer
and the write path. We read F9's databases and sign-off outputs, reran the
unchanged flow from the clock tree, and judged each change at global route only.
No detailed route was run. Every figure rests on typical-only SRAM models,
so all of them are estimates.

Runs
----

Every run below copied the top's results up to ``3_place.odb`` of this
commit's flow into a build folder of its own and called ORFS make for
``5_1_grt.odb``. Timing was read on each ``5_1_grt.odb`` in a session of its
own: the committed ``func.sdc`` read after ``set ::clock_tree_built 1``,
clocks propagated, ``estimate_parasitics -global_routing``, SS scene. Slew
and capacitance misses are the pins that ``report_check_types -violators``
lists at SS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - threads
   * - L0
     - none, from the clock tree (``build/base``)
     - 2
   * - L1
     - all changes below, from global placement, including the landing
       gates held beside their registers
     - 3
   * - L2
     - L1 without the landing gates held, from global placement
     - 2
   * - L3
     - L2 without the repeater every 100 um, from global placement
     - 2
   * - L4
     - margins of L3, landing band with its gates in the spine south of the
       bank columns, repeaters on the ``cfg_range`` bits only, from global
       placement
     - 3
   * - L5
     - L4 with the configuration copies between the band and the bank
       columns, from global placement
     - 4

L0 gave F9's global route exactly (overflow 1,629, 1,252,506 um), and F9's
own ``5_1_grt.odb`` read the same way gives the same timing as L0.

Causes
------

**The estimate.** The flow repairs slew, capacitance and setup on estimated
wires only (``SKIP_INCREMENTAL_REPAIR = 1``). In F9 the clock stage's
``repair_timing`` found no setup violation at all, so the whole miss of the
routed top is estimate error left unrepaired. Read on F9's global route
database, the endpoints within 150 ps lose 25.7 ps at the median and 66.8 ps
at the 90th percentile from the placement estimate to the global route
estimate. We compared the flow's estimate (``estimate_parasitics
-placement``, 0.173 fF/um from the platform's ``setRC.tcl``), the global
route estimate and sign-off's SS SPEF on F9, net by net, with the routed
length from ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - estimate (fF)
     - global route (fF)
     - extracted (fF)
     - routed / half perimeter
   * - column muxes
     - 2,527
     - 23,989
     - 29,706
     - 36,487
     - 1.30
   * - column copies
     - 1,236
     - 4,951
     - 5,490
     - 6,554
     - 1.11
   * - ``cfg_range`` to the partitions
     - 143
     - 8,001
     - 11,621
     - 12,807
     - 1.53
   * - all nets above 0.5 fF
     - 20,828
     - 152,069
     - 185,910
     - 204,445
     - 1.36

Extraction gives 0.18 to 0.22 fF per routed micron, close to the estimate's
0.173, so most of the gap is route length. The worst nets are detours. The
net from ``u_column_west/_2001_`` into ``landed_row[81]``
(``u_column_west/_0299_``) has 71.6 um of half perimeter, routes 261.9 um
and extracts 53.3 fF against 12.4 fF estimated. 75 column mux nets route at
least twice their half perimeter.

**The mux placement.** The D pin of every landing register is driven by an
AO221 that global placement put about 50 um south of it (median y 154 to
156 um against registers at 192 to 211 um), drawn by its two southern row
pins and the select buffers. Its third input comes from the AO22 of the two
northern rows through a buffer that the repair placed at y 222 to 301 um
(median 249 um). Each of the 640 bits thus crosses
the channel mouth at the bank columns' south ends twice, once down and once
back up, which is where F9's overflow and routing markers lie. On F9's
global route, the north row pins into ``landed_row[81]`` miss by 46.3 ps
through the same chain, while the south rows keep 361.7 ps.

**The configuration bus.** ``cfg_range_east[57]`` (half perimeter 325 um)
routes 569 um and extracts 112.5 fF against 56.3 fF estimated. The repair
saw these nets within the slew limit and left one driver for four
partitions 300 um apart. On F9's global route the far pin
``u_part0/cfg_range[170]`` sees 2.44 ns of slew and 821 ps of wire delay
against its 500 ps bound.

**Sizing.** The select tree into the west column ends in a BUFx3 for 58 AND
gates (186 ps at global route), and the chain carries an AO22x1 and a BUFx2
into 57 fF, all sized on the estimate.

**Skew.** In F9 the arbiter's ``row_second`` registers stand within 30 um of
``u_part6``'s gate, so ``trunk.tcl`` put them on that partition's local
root, behind nine delay buffers (566.5 ps at global route, 572 ps in
sign-off). The landing registers hang on the bank tree (474.4 ps, 472 ps),
so the path loses 92 to 100 ps. The local roots are meant for the
partition's own ungated registers.

Changes
-------

- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 30 for the repair at placement and
  after the clock tree, from the capacitance ratios above (1.34 over all
  nets, 1.43 at the median column mux net). In L1 to L5.
- ``clock_post.tcl`` repairs setup to 70 ps above zero after the clock tree,
  the 90th percentile of the estimate's error above. It is set in the clock
  stage only, so the floorplan stage's repair is unchanged. In L1 to L5.
- A pre-resize hook ran the repair with a repeater at least every 100 um,
  one partition pitch, ahead of the flow's own repair. The resizer warned
  that below 151 um this adds wire delay (``RSZ-0065``), which holds for the
  estimated wire only. In L1 and L2, not kept.
- ``place_landing.tcl`` also held each landing register's D-pin gate beside
  it during global placement, four register and gate pairs a row, which
  made the landing band 37.3 um tall instead of 32.9 um. In L1, not kept.
- ``place_landing.tcl`` puts the landing band, each register with its
  D-pin gate, in the spine south of the bank columns. In L4 and L5.
- ``place_repeaters.tcl`` runs the repeater pass of L2 on the
  ``cfg_range`` bits only and moves repeaters out of the channel mouths.
  In L4 and L5.
- The copies go between the band and the bank columns, the repeaters are
  moved south out of the mouths only, and ``cts.tcl`` lets a bank tree
  without registers keep its SRAMs. In L5.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - F9 sign-off
     - L0
     - L1
     - L2
     - L3
     - L4
     - L5
   * - setup WNS SS (ps)
     - -437.0
     - -334.0
     - -6.8
     - -230.5
     - -321.5
     - +20.2
     - -92.7
   * - setup TNS SS (ps)
     - not read
     - -8,541.4
     - -10.4
     - -3,207.3
     - -7,388.8
     - 0.0
     - -3,026.1
   * - failing endpoints SS
     - 353
     - 163
     - 2
     - 56
     - 132
     - 0
     - 41
   * - slew misses SS
     - 769
     - 508
     - 293
     - 184
     - 238
     - 3
     - 0
   * - capacitance misses SS
     - 144
     - 50
     - 0
     - 0
     - 0
     - 0
     - 0
   * - global route overflow
     - 1,629 (F9's global route)
     - 1,629
     - 6,570
     - 5,563
     - 1,787
     - 675
     - 97
   * - global route wire length (um)
     - 1,252,506
     - 1,252,506
     - 1,280,633
     - 1,290,405
     - 1,256,347
     - 1,130,070
     - 1,110,044
   * - instances, design area (um2)
     -
     - 58,950, 67,175
     - 62,967, 67,983
     - 62,462, 67,947
     - 59,207, 67,244
     - 61,849, 67,820
     - 61,752, 67,801

The overflow by area, from each run's congestion report (the mouths are x
60 to 80 and 140 to 180 um, y 180 to 200 um, the side channels x 60 to 80
and 155 to 180 um):

.. list-table::
   :header-rows: 1

   * - area
     - L0
     - L1
     - L2
     - L3
     - L4
     - L5
   * - mouths
     - 854
     - 2,243
     - 1,668
     - 899
     - 364
     - 37
   * - side channels, y 200 to 240 um
     - 315
     - 2,681
     - 1,554
     - 309
     - 135
     - 3
   * - side channels, north of y 240 um
     - 152
     - 150
     - 1,039
     - 250
     - 121
     - 41
   * - side channels, south of y 180 um
     - 89
     - 399
     - 222
     - 70
     - 18
     - 11
   * - elsewhere
     - 219
     - 1,097
     - 1,080
     - 259
     - 37
     - 5

L1 closed setup at global route: the worst column mux path kept 164.6 ps
(AO221 output 1.0 fF into its register), the worst ``cfg_range`` path
115.6 ps, and only two bank inputs from ``u_packer/queue_count[0]`` stayed
at -6.8 and -3.6 ps. Its overflow rose from 1,629 to 6,570, though, and
three more trunk nets lost their double-width rule (``GRT-0273``), which took
global route from 15.5 to 25.1 minutes. The overflow grew in the channel
beside the landing band (y 200 to 240 um, 315 to 2,681) and at the mouth
(854 to 2,243), and ``log_row`` nets appear among its sources, where they
were absent in L0. With the AO221 at its register, both southern row buses
and the northern AO22 output end in the band, which stands in the mouth,
so five nets per bit converge there instead of two. The held gates were
therefore taken out again.

L2 kept the repair changes with the gates free. The repeaters every
100 um (3,406 buffers on 1,552 nets at placement, against 43 buffers in L0)
took the slew misses from 508 to 184 and the capacitance misses to 0, and
the worst ``cfg_range`` path from -334.0 to -46.1 ps. The column muxes
still miss by up to -230.5 ps, since their detours stay. The overflow rose
to 5,563, and the repair's own buffer nets became its largest source
(16,075 listings in the congestion report against 2,477 in L0).

L3 kept only the two margins: 174 buffers at placement, a setup repair
after the tree that resized 137 cells. The capacitance misses went to 0 and
the slew misses to 238, but setup gained only 12.5 ps of WNS (-321.5 ps,
column mux and ``cfg_range`` paths alike), because the estimate still sees
neither the detours nor the routed length of the bus. Its overflow of 1,787
is 158 above L0, mostly at the mouth (899 against 854) and in the side
channels north of the band (250 against 152).

None of L1 to L3 keeps the overflow at L0's 1,629, so none of them was
committed. What they showed:

- Holding the last mux gate at its register removes the detour and closes
  the column muxes at global route (L1), but the landing band in the channel
  mouth cannot take the extra row nets. A band south of the mouth, in the
  open spine above the keep-out (y 150 to 185 um), would let the gates
  stand with their registers without pulling the row buses into the mouth.
  L4 below does this.
- The ``cfg_range`` nets need repeaters that the estimate does not ask for.
  A repeater every 100 um closes them (L2), but placed on every long net of
  the top it fills the channels. Limited to the 552 ``cfg_range`` bits, with
  the repeaters kept out of the mouth, it should cost far fewer tracks.
- The arbiter's ``row_second`` registers belong on the ungated tree, not on
  a partition's local root. In L1 global placement happened to put them
  outside its 30 um radius, and they took their clock at 526.5 ps against
  519.6 ps at the landing register.
- The column mux itself spans 300 um of the column in one cycle of 889 ps,
  with the select fanned out to 1,280 AND terms. If the moved band does not
  close it, a register stage on the log rows at each partition pair must be
  added in the RTL, which is frozen. With it, each stage would cover about
  100 um.

Landing band in the spine
-------------------------

L4 moved the landing band out of the side channel into the spine, just
south of the bank columns' ends, with each register's AO221 held beside it
during global placement. The band takes x 150.0 to 170.0 um (east) and
65.2 to 85.2 um (west), y 151.0 to 179.9 um, three register and gate pairs
a row with the rows offset by half a pitch. It lies between the log pins of
the two middle partitions (y 105.7 to 136.3 and 266.6 to 297.2), so the
row buses are no longer than with the band at mid-column, and the AO22 of
the northern pair now sends one net per bit down the channel instead of
two crossings of the mouth. The copies stayed in the channel at mid-column
(y 193.6 to 209.3 um).

The repeater pass of L2 ran again ahead of the resize, with every net but
the ``cfg_range`` bits marked do-not-touch for its duration
(``place_repeaters.tcl``). It put 2,208 repeaters on the 552 bits, and
moved the 477 that landed in the channel mouths (y 180 to 200 um) just
outside them. The flow's own repair then added 133 buffers on 73 nets. Both
margins were kept, since the capacitance ratios that set them still hold
for every net the pass leaves alone.

L4 met setup at global route with 20.2 ps to spare. The worst path is a
packer path into bank 3 (``u_checkpoint/restart_pending`` to
``g_bank[3].u_bank/u_middle``). The column muxes keep 157.7 ps and the
``cfg_range`` paths 95.1 ps::

  Startpoint: u_arbiter/row_first[4]$_SDFF_PN0_
  Endpoint: u_column_west/landed_row[83]$_DFF_P_
                                 157.71   slack (MET)
  Startpoint: u_range_east/range_out[11]$_SDFF_PN0_
  Endpoint: u_part0 (rising edge-triggered flip-flop clocked by mc_clk0)
                                  95.05   slack (MET)

The three slew misses left are the scan and inverter loads of one copy
register (``u_range_east/range_out[11]``, 453 ps against 320 ps). The
overflow fell from 1,629 to 675 and the wire length from 1,252,506 to
1,130,070 um. No trunk net lost its double-width rule (three in L0), and
global route took 6.6 minutes against 15.5.

Of L4's overflow, 367 sits in the two mouths (y 178 to 202 um), nearly all
of it at y 191 to 194 um just below the copies, two thirds of it vertical.
The congestion report lists there the copies' own nets (1,607 times), the
repeater nets (1,525) and the column mux buffers (633). The copies' input
gates (the AND2 of the synchronous reset) were at y 186 to 188 um and their
output inverters as far south as y 162 um, while the copy registers stood
at 197 to 203 um, so each ``cfg_range`` bit crossed the mouth three times.
The repeaters moved north out of the mouth also piled up in the gap
between the middle partitions (y 198.8 to 204.1 um), where 65 of the east
mouth's overflow lies.

L5 put every fix for this into one run:

- The copies go in rows between the landing band and the bank columns'
  south ends (x 146.0 to 170.0 um east, 65.2 to 89.2 um west, y 180.5 to
  187.0 um), twelve a row. This is still between the ``cfg_range`` pins of
  the two middle partitions (y 155.2 to 181.6 and 221.2 to 247.6 um), so no
  pin is farther from its copy, and the copies' gates now stay in the open
  spine with them.
- A repeater that lands in the side channel between the bank columns'
  south ends and the top of the partition gap (y 187.5 to 206.0 um) is
  moved south to y 187.0 um, into the spine, instead of north into the
  gap.
- With both the band and the copies south of the bank columns, the
  northern bank tree has no register left, and ``cts.tcl`` stopped when it
  looked for one to hang the eight northern SRAMs on. Such a tree now keeps
  its SRAM pins.

L5 brought the overflow down to 97 and the wire length to 1,110,044 um,
with no ``GRT-0273`` warning and 5.5 minutes of global route. The mouths
keep 37 of it, and the largest remainder (41) lies in the side channels
where the ``cfg_range`` repeaters stand in piles of about 250 at y 250 to
270 um, 100 um north of the copies. The column muxes keep 136.0 ps, the
``cfg_range`` paths 275.1 ps, and no slew or capacitance miss is left.

Setup, however, misses again by -92.7 ps on 41 endpoints, none of them a
column mux or ``cfg_range`` path:

- 38 retention registers fed from ``u_packer/issue_valid``. With the copies
  in the spine, global placement pushed ``u_retention`` south along the
  keep-out's west side (median y 117 um in L4, 98 um in L5). The NOR3 that
  fans out to these registers went to y 114 um while the start and end
  points stand at y 149.6 um. The clock stage repaired only 24 of the 240
  endpoints within its 70 ps margin, since ``TNS_END_PERCENT`` is 10, and
  these were not among them.
- Three bank inputs, the worst ``g_bank[2].u_bank/u_high/ce_in`` at
  -19.6 ps. On their own tree the four ``u_high`` SRAMs take their clock
  at 525.0 to 543.8 ps, against 581.8 to 587.3 ps when they hung beside a
  register leaf in L4. This is the early macro tree that ``cts.tcl`` was
  written to avoid.

L4 is therefore the last state that meets setup at global route, and L5
the one that clears the mouths. We committed both, L5 last, since its
overflow is 6% of L0's and both of its misses come from side effects with a
known cause, not from the landing muxes or the copies themselves. Two
changes should close L5 without moving any cell:

- A bank tree with no register should hang its SRAMs beside the nearest
  register leaf of the other bank tree rather than keep them, which would
  restore L4's SRAM clock arrivals.
- The clock stage's setup repair should cover every endpoint within its
  margin, not 10% of them, so that the margin reaches paths such as the
  retention cone.

Neither was run.

Landing band with the trunk after routing
-----------------------------------------

The trunk changes of ``wlr_top_trunk_route.rst`` (clock layers M6 and M7,
own bank trees for the side channels, chains of run B2) and the landing band
of L5 were merged without a run together. Run L6 took the merged flow from
placement to ``5_1_grt.odb`` with ``NUM_CORES=4``. Its placement log gives
L5's figures exactly (2,194 repeaters on 601 nets, 286 moved out of the
mouths), so L6 differs from L5 only from the clock tree on.

``trunk.tcl`` sent a bank register west or east of the bank columns
(x 76.03 and 159.31 um) to a side channel tree. The landing bands now span
x 65.2 to 85.2 and 150.0 to 170.0 um, across those edges, so that test put
208 of the western band's registers on the western tree and 112 on the
southern one, and split the eastern band 157 to 163. The side channel
trees were meant for registers standing beside the columns, not south of
them. In L6 every bank register south of the columns' ends stays on the
southern tree, and only registers in a side channel at the columns' height
(4 west, 20 east) get a side tree.

With the bands and copies south of the columns, no bank register is left
north of the bank gate, and the northern tree drives SRAMs only. We first
ran the fix proposed above, hanging those SRAMs beside the nearest leaf of
the southern tree. Their clock pins lie at the macros' north edges, 93 to
165 um from that leaf, and the clock stage read 1,410 ps at
``g_bank[3].u_bank/u_high`` with 1,728 endpoints inside the margin, so we
stopped that run at the repair. The lower SRAMs beside their register leaves
had also come late in L5 (619.3 to 655.7 ps against 546.1 to 584.6 ps at
the western landing registers). In L6 all twelve bank SRAMs hang on a tree
of their own (``core_bank_sram``) with a chain of five ``BUFx2``, which
with the stage ahead of the bank gate is one more than L5's northern tree
had.

The clock stage repaired setup on all 138 endpoints inside its 70 ps margin
(``TNS_END_PERCENT`` 100 in ``clock_post.tcl``) and ended at +70.5 ps on
the estimate, with 31 cells resized.

L6 at global route, SS::

  Startpoint: u_packer/issue_valid$_SDFF_PP0_
  Endpoint: u_retention/replay[9]$_SDFFE_PN0P_
     549.55 ^ u_packer/issue_valid$_SDFF_PP0_/CLK
    1314.54 ^ u_retention/replay[9]$_SDFFE_PN0P_/CLK
                                 -45.76   slack (VIOLATED)

All 36 failing endpoints are retention registers
(``u_retention/replay`` 32, ``replay_bank`` 4), and no other endpoint is
within 50 ps. The cone launches from the packer tree (532.3 to 575.5 ps)
and captures on the southern ungated tree (491.8 to 512.9 ps), which its
chain leaves 40 to 60 ps ahead of the packer. No bank input fails. The
SRAM tree itself is uneven: the lower and middle SRAMs take their clock at
555.2 to 574.2 ps, the upper ones at 637.7 to 655.4 ps, where the last leaf
net spends 159 ps of wire to reach the pin at the top of the column. The two
side trees are early (436.5 ps west, 455.2 ps east), since their chains
were set for about 150 landing registers each.

Overflow is 157 (M6 54, M7 79, M3 9, M4 8, M5 7), and five nets lost their
double-width rule (``core_trunk_point_net``, ``core_tap_part5_net``,
``packer_clk``, ``clknet_0_packer_clk``, ``clknet_1_1_0_packer_clk``).
Global route took 10.5 minutes. The congestion report places 54 of it,
edge by edge over all layers, in the mouths (29) and in the side channels
north of y 240 um (23), round the ``cfg_range`` repeaters as in L5. The
rest is layer overflow on M6 and M7 under the clock nets that the report
does not place. Map of the congestion report, 20 um tiles, x and y of each
tile's south-west corner:

.. code-block:: text

         x  60   80  ...  120  140  160
  y 260      .    .         .    2    5
  y 240      1    .         .   14    1
  y 180     17    .         .    7    5
  y 160      .    .         1    .    1

Every other tile is empty.

Run L7 kept L6 and set the clock from L6's readings:

- Each bank SRAM clock pin on the SRAM tree gets a buffer beside it, a copy
  of its leaf buffer, so the leaf net ends at a buffer input instead of a
  25 fF pin at the top of the column. The SRAM chain goes from 5 to 4 to
  pay for that stage.
- The side trees' chains go from 2 and 3 to 7 each (about 19 ps a stage at
  SS), to bring them to the southern tree.
- The southern ungated chain goes from 6 to 8, to bring the retention
  registers and the rest of that tree to the packer's leaves, which is the
  rule every chain follows.

L7 meets setup at global route with +2.7 ps (``u_packer/issue_valid`` into
``g_bank[3].u_bank/u_middle``), and the clock stage found 77 endpoints
inside its margin against 138 in L6. Every trunk target is met at both
corners. The overflow rose to 201 (M7 129), and the congestion report
places 37 of it, 23 in the side channels north of y 240 um and 9 in the
mouths. The same five nets lost their double-width rule.

.. list-table::
   :header-rows: 1

   * - figure (global route parasitics)
     - target
     - B2
     - L5
     - L6
     - L7
   * - setup WNS SS (ps)
     - 0
     - not read
     - -92.7
     - -45.8
     - +2.7
   * - setup TNS SS (ps)
     -
     - not read
     - -3,026.1
     - -1,366.8
     - 0
   * - failing endpoints SS
     -
     - not read
     - 41
     - 36
     - 0
   * - slew / capacitance misses SS
     -
     - not read
     - 0 / 0
     - 13 / 0
     - 26 / 0
   * - hold WNS FF (ps), failing endpoints
     -
     - not read
     - not read
     - -120.8, 3,173
     - -120.8, 2,808
   * - overflow (M6, M7)
     -
     - 2,162
     - 97
     - 157 (54, 79)
     - 201 (55, 129)
   * - wire length (um)
     -
     - 1,245,143
     - 1,110,044
     - 1,139,581
     - 1,140,108
   * - nets whose rule was dropped
     -
     - 7
     - 0
     - 5
     - 5
   * - gate pins SS / FF (ps)
     - within 30
     - 34.3 / 26.6
     - not read
     - 24.5 / 14.8
     - 25.5 / 14.4
   * - core leaves SS (ps)
     - insertion 600, skew 100
     - 488.1-581.8
     - not read
     - 436.5-655.4
     - 500.3-562.6
   * - core leaves FF (ps)
     - skew 100
     - 300.0-372.6
     - not read
     - 269.8-447.3
     - 300.8-357.1
   * - port registers from the mean, SS / FF (ps)
     - 44.5
     - 22.9 / 25.8
     - not read
     - 51.3 / 24.8
     - 53.6 / 25.3
   * - instances, design area (um2)
     -
     -
     - 61,752, 67,801
     - 61,759, 67,800
     - 61,781, 67,806

The gate and leaf rows come from ``clock_report.tcl`` with
``CLOCK_ROUTES=flow``, one corner a session. The port row of L6 and L7 takes
the mean from sign-off's SDC procedure (``mean_clock_arrival core_clk``), against
which the port budgets are set, while B2's came from the mean late arrival
of the top's core registers. The two are not alike, and the SS figure of
L6 and L7 misses 44.5 ps by 7 to 9 ps on that reading (the sideband
registers at 540.5 to 562.6 ps on the northern ungated tree, the mean at
499.9 ps in L7). Hold at FF is read only. Of L6's 3,173 failing endpoints,
2,351 are the partitions' snoop and scan inputs (F9's -120.8 ps), and 592
are SRAM and register file inputs.

Not run or not checked
----------------------

- No detailed route, extraction or sign-off run on L1 to L7. Hold was
  read on L6 and L7 only (hold is not repaired at the top).
- L5 was not read with ``clock_report.tcl`` or at FF, and B2 was not read
  for setup, so those cells of the L6 table are empty.
- The port offset on B2's reading was not taken for L6 and L7, and the
  northern ungated chain was left at 8.
- The slew misses of L7 (26, up to 417 ps against 320 ps at
  ``u_drop_sync/stage1[53]``) and the overflow on M7 under the clock nets
  were not traced. The shift mode was not read.
- The FF corner was not read at global route on L0 to L5.
- The clock skew above is not fixed, since it lies in ``trunk.tcl``. In L4
  the arbiter's ``row_second`` registers took their clock at 537.9 to
  542.8 ps and the west landing registers at 548.2 to 577.3 ps (L5: 536.7
  to 537.7 and 546.1 to 584.6 ps), so the skew no longer works against the
  column mux.
- The split of L1's gain between the held gates and the repair changes was
  not measured. L1 without the 100 um repeaters was not run.
- L5's two proposed fixes (SRAMs of a register-less bank tree on the other
  tree's leaves, setup repair on every endpoint within the margin) were not
  run, and neither was L5 without the ``cts.tcl`` change, since the clock
  stage stops without it.
- A full build from synthesis was not run. The setup margin is set in the
  clock stage only, so the floorplan stage's repair is unchanged.
