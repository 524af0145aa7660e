Runs
====

One row per run that reached a stage or decided something. Figures are at SS
for setup and FF for hold, with ideal clocks and estimated wires unless a
record says otherwise. The routed rows (partition route runs, top runs F9 and F10) are
sign-off's figures on extracted parasitics. Every top figure rests on
typical-only SRAM models, so all of them are estimates. "met" means no
failing endpoint.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - depth sweep
     - ``wlr_part``
     - synthesis at ``XFIFO_DEPTH`` 4, 5, 6
     - not timed
     -
     -
     -
     -
     - 2,132 / 2,420 / 2,680 cell area
     - ``wlr_part_depth.rst``
   * - partition placement
     - ``wlr_part``
     - ``3_place``
     - core +83.6, mc +376.2
     - 0
     - -0.5 (snoop inputs, before hold repair)
     - 0.0999 (global placement)
     - not run
     - 3,124 cells in 5,325 core
     - ``wlr_part_place.rst``
   * - clock tree trial
     - ``wlr_part``
     - ``4_cts`` (scratch folder)
     - core +40.3, mc +317.7
     - 0
     - +5.0
     - not run
     - not run
     - not recorded
     - ``wlr_part_cts.rst``
   * - top run 0
     - ``wlr_top``
     - global placement, diverged (GPL-0305)
     -
     -
     -
     - 6.6% of tiles (placer estimate)
     -
     -
     - ``wlr_top_place.rst``
   * - top run 3
     - ``wlr_top``
     - ``3_place``
     - core -119.7
     - -1,085.9
     - -11.8
     - global route stopped unfinished
     - not run
     - 91,255 die
     - ``wlr_top_place.rst``
   * - top run 5
     - ``wlr_top``
     - ``3_place``
     - core -70.4
     - -636.4
     - -11.1
     - not run
     - not run
     - 91,255 die, 7,383 cells
     - ``wlr_top_place.rst``
   * - top run 6
     - ``wlr_top``
     - ``3_place``
     - met (core +4.9 worst)
     - 0
     - -14.8
     - not run
     - not run
     - 91,255 die
     - ``wlr_top_place.rst``
   * - top global route trial
     - ``wlr_top``
     - global route of run 6 (4 iterations, placed database)
     -
     -
     -
     - 97,073 (adjustment 0.25), 36,574 (0.10)
     - not run
     - 91,255 die
     - ``wlr_top_route_trial.rst``
   * - partition route run 1
     - ``wlr_part``
     - ``6_final``
     - +39.0
     - 0
     - +6.4 func FF, shift -99.8
     - 0
     - 0
     - 3,530 cells in 5,325 core
     - ``wlr_part_route.rst``
   * - partition route run 2
     - ``wlr_part``
     - ``6_final``
     - +41.7
     - 0
     - +0.4 func FF, shift -22.5
     - 0
     - 0
     - 3,518 cells
     - ``wlr_part_route.rst``
   * - partition route run 3
     - ``wlr_part``
     - global route failed (GRT-0116)
     - not timed
     -
     -
     - 1,049
     - not run
     -
     - ``wlr_part_route.rst``
   * - partition route run 4
     - ``wlr_part``
     - ``6_final``, whole sign-off run
     - +38.9
     - 0
     - +5.3 in both modes
     - 0
     - 0
     - 3,532 cells (66.9%)
     - ``wlr_part_route.rst``
   * - trunk run T3
     - ``wlr_top``
     - clock tree on run 6, every net global-routed
     - cken +183.3
     -
     - cken +127.3
     - 99,763
     - not run
     -
     - ``wlr_top_trunk.rst``
   * - trunk run T4
     - ``wlr_top``
     - clock tree on the 11.88 um placement
     - cken +159.5 (clock nets routed alone)
     -
     - cken +167.3
     - 11,343 with every net routed
     - not run
     -
     - ``wlr_top_trunk.rst``
   * - partition route run 4, rebuilt
     - ``wlr_part``
     - ``6_final`` from a clean build folder, SIGNOFF PASS
     - +38.9
     - 0
     - +5.3 in both modes
     - 0
     - 0
     - 3,532 cells (66.9%)
     - ``wlr_part_route.rst``
   * - top flow run F9
     - ``wlr_top``
     - ``6_final`` and GDS, whole sign-off run
     - -437.0
     - -27,520
     - -172.0 SS, -120.8 FF (snoop pins, unrepaired)
     - 1,629
     - 663 router, 159 deck markers
     - 94,736 die, 6,561 cells
     - ``wlr_top_route.rst``
   * - top flow run F10
     - ``wlr_top``
     - ``6_final`` from the clock tree, whole sign-off run
     - -437.0
     - -27,520
     - -172.0 SS, -120.8 FF (snoop pins, unrepaired)
     - 1,629
     - 663 router, 159 deck markers
     - 94,736 die, 6,561 cells
     - ``wlr_top_route.rst``
   * - top landing run L0
     - ``wlr_top``
     - ``5_1_grt``, unchanged flow rerun, global route parasitics
     - -334.0
     - -8,541.4
     - not read
     - 1,629
     - not run
     - not recorded
     - ``wlr_top_landing.rst``
   * - top landing run L1
     - ``wlr_top``
     - ``5_1_grt``, muxes and copies, all changes, global route parasitics
     - -6.8
     - -10.4
     - not read
     - 6,570
     - not run
     - not recorded
     - ``wlr_top_landing.rst``
   * - top landing run L2
     - ``wlr_top``
     - ``5_1_grt``, L1 without the held mux gates, global route parasitics
     - -230.5
     - -3,207.3
     - not read
     - 5,563
     - not run
     - not recorded
     - ``wlr_top_landing.rst``
   * - top landing run L3
     - ``wlr_top``
     - ``5_1_grt``, repair margins only, global route parasitics
     - -321.5
     - -7,388.8
     - not read
     - 1,787
     - not run
     - not recorded
     - ``wlr_top_landing.rst``
   * - top landing run L4
     - ``wlr_top``
     - ``5_1_grt``, landing band in the spine, repeaters on ``cfg_range``
       only, global route parasitics
     - met (+20.2)
     - 0
     - not read
     - 675
     - not run
     - 67,820 design
     - ``wlr_top_landing.rst``
   * - top landing run L5
     - ``wlr_top``
     - ``5_1_grt``, L4 with the copies out of the channel, global route
       parasitics
     - -92.7
     - -3,026.1
     - not read
     - 97
     - not run
     - 67,801 design
     - ``wlr_top_landing.rst``
   * - snoop budget on F9
     - ``wlr_top``
     - ``func.sdc`` with controller clocks, sign-off timing sessions only
     - -437.0 (unchanged)
     -
     - snoop pins +62.1 SS and +27.5 FF, top's own paths -65.9 SS and -93.1 FF
     -
     -
     -
     - ``wlr_top_snoop.rst``
   * - top landing run L6
     - ``wlr_top``
     - ``5_1_grt``, L5 with the trunk after routing, bank trees and SRAM
       tree, repair on every endpoint in the margin, global route
       parasitics
     - -45.8
     - -1,366.8
     - -120.8 FF (snoop pins, unrepaired)
     - 157
     - not run
     - 67,800 design
     - ``wlr_top_landing.rst``
   * - top landing run L7
     - ``wlr_top``
     - ``5_1_grt``, L6 with SRAM pin buffers and chains retuned, global
       route parasitics
     - met (+2.7)
     - 0
     - -120.8 FF (snoop pins, unrepaired)
     - 201
     - not run
     - 67,806 design
     - ``wlr_top_landing.rst``
   * - top flow run F11
     - ``wlr_top``
     - ``6_final`` from the clock tree (trunk change), timing checks only
     - -449.8
     - -20,210
     - -52.7 SS, -41.0 FF (top's own paths)
     - 2,162
     - 921 router, deck not run
     - 94,736 die
     - ``wlr_top_trunk_route.rst``
   * - top closure run M1
     - ``wlr_top``
     - ``6_final``, head flow from a clean build folder, hold repaired
       after the tree, 20 router rounds, no ECO
     - -146.4
     - -9,628
     - -9.4 FF func, -16.4 FF shift
     - 200
     - 223 router, 189 deck (sampled)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M2
     - ``wlr_top``
     - ``6_final``, M1's route with the ECO stage (repairs on extracted
       parasitics, every signal wire routed again)
     - -74.5
     - -607.6
     - met (+7.2)
     - 178
     - 8 router, 64 deck (sampled)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top clock run M3
     - ``wlr_top``
     - ``5_1_grt`` on M1's placement, trunk rule at default width, enable
       registers moved (the controller chains stayed at two stages)
     - not read
     - not read
     - +10.0 at the clock stage (estimated wires)
     - 136
     - not run
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M4
     - ``wlr_top``
     - ``6_final``, ``make signoff`` from an empty build folder, ECO with
       the routed guides kept (sign-off groups slack, electrical and routing
       only)
     - -34.0
     - -777
     - met (+4.5)
     - 136
     - 8 router (M4 spacing at the macro joints), deck not run
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M5
     - ``wlr_top``
     - ``6_final``, ``make signoff`` in a clean clone, macros 0.27 um apart,
       hold buffers on setup paths swapped in the ECO (its ECO stage run by
       hand, see the record)
     - -1.4
     - -1.4
     - -6.0 FF shift (1 endpoint)
     - 191
     - 1 router, none judged by the deck (sampled)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M6
     - ``wlr_top``
     - ``6_final``, ``make signoff`` in a clean clone, four controller
       stages, ECO margins 75 and 20 ps
     - -5.3
     - -5.3
     - -14.5 FF shift (1 endpoint)
     - 274
     - 0 router, none judged by the deck (sampled)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M7
     - ``wlr_top``
     - ``6_final``, ``make signoff`` in a clean clone at 48a08c5, 20 link
       stages; its second ECO stage stopped (ORD-2018) and the top was
       finished from the first ECO's database, as the flow at 07c3c52 does
     - +18.9
     - 0
     - +11.0 SS shift
     - 208
     - 1 router (M4 spacing at the keep-out's corner), none judged by the
       deck (sampled)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M8
     - ``wlr_top``
     - ``6_final``, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
       at 07654ca, uninterrupted; far leaf sinks buffered, ECO slew margin
       35%, 1 um band round the keep-out
     - +13.2
     - 0
     - -11.3 SS shift (24 endpoints)
     - 197
     - 13 router (8 at the keep-out's edge), 1 short, 2 judged by the deck
       (M4.AUX.3, sampled)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M9
     - ``wlr_top``
     - ``6_final``, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
       at 5910711, uninterrupted; no band, shift hold dropped from the
       functional inputs, second shift repair in the ECO, narrower cells
       kept in place
     - -35.2 (retention cone)
     - -1,005 (38 endpoints)
     - +10.5
     - 190
     - 9 router (all at the keep-out's north-west corner), 1 short, none
       judged by the deck (sampled)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M10
     - ``wlr_top``
     - ECO detailed route, round 13 of 40 (stopped with the session);
       ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at b093e09;
       keep-out edges at mid-row, ECO wire estimate scaled by 1.259, 40
       router rounds
     - -10.1 on the ECO's re-read (not signed off)
     -
     -
     - 196
     - 359 in the ECO's router when stopped
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M11
     - ``wlr_top``
     - ECO detailed route, 20 rounds; resumed from M10's build (stages
       before the ECO unchanged) at 8e9b572 to 887682a, ECO estimate not
       scaled, ``ECO_ROUTE_ITERATIONS=20`` on the command line; top
       sign-off: parasitics FAIL, lvs and routing OPEN on 28 nets opened by
       the threshold-voltage stage, IR 1.11% VDD (met)
     - -11.6 after the threshold-voltage stage (OpenRCX, not signed off)
     -
     - +13.7 func and shift (OpenRCX)
     - 196 (first route); 0 in the ECO's incremental route
     - 122 in the ECO's router (117 at the keep-out's north-west corner)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - M11's swapped top
     - ``wlr_top``
     - ``6_final`` from M11's ECO database with its swaps applied in a
       session of their own; ``signoff run --only`` groups (routing, lvs,
       drc, slack, electrical); with the barred hold buffer also swapped
       (16 swaps, f2b1666) for slack, electrical and lvs
     - -11.6 with 15 swaps; +12.0 with 16 (sign-off, SS)
     -
     - +15.0 (sign-off, 16 swaps)
     - 196 (first route)
     - routing: 26 shorts and rule markers at the keep-out's north-west
       corner, one M3 spacing in the east landing column; drc: 10 markers
       at that corner
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M12
     - ``wlr_top``
     - ECO detailed route, stopped in round 9 of 20; resumed from M10's
       build at 53f043c and a3be8fc
     - -9.8 on the ECO's estimate after its repairs (not signed off)
     -
     - +19.0 on that estimate
     - 196 (first route)
     - 914 after 8 rounds; 312 at the keep-out's north-west corner in the
       report after 5
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M13
     - ``wlr_top``
     - ECO detailed route, stopped 30% into its first round; resumed from
       M10's build at 015f33f, untouched nets' wires kept
     - not read
     -
     -
     - 196 (first route)
     - 870,308 30% into the first round
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M14
     - ``wlr_top``
     - ECO detailed route in a session of its own, ended with the machine
       after its first round; resumed from M10's build at 5a77b44
     - not read
     -
     -
     - 196 (first route)
     - 31,183 after the first round
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M15
     - ``wlr_top``
     - ECO's global route (``5_4_eco_grt.odb``), stopped as its detailed
       route began; whole flow from an empty build folder at 1dded5d (the
       partition signs off, 28 checks); M5 straps 1.50 um off the keep-out
     - -113.5 before the ECO's repairs, +5.0 on its estimate after (not
       signed off)
     -
     - shift -34.3 before, +13.4 after (estimate)
     - 163 (first route); 0 in the ECO's incremental route
     - 3 after the first route (M4 spacing at the keep-out's west edge,
       none at its corners)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M16
     - ``wlr_part``, ``wlr_top``
     - partition signed off (second layout of the mended RTL, sign-off at
       4edda69); top routed (first route 0 violations, ECO route after a
       whole global route 1) and finished without the slew and hold
       stages: SIGNOFF FAIL, 24 passed; middle channel 11.88 um
     - partition +89.4; top +10.8
     -
     - partition +6.2; top -21.7 (22 endpoints at FF)
     - 342 (M6 143, M7 175); ECO 365
     - partition 0; top 0 (1 router marker)
     - 95,752 die; 5,654.1 partition
     - ``wlr_top_closure.rst``
   * - top closure run M17
     - ``wlr_top``
     - new top floorplan (die 402.84 um tall), ECO on the global route's
       parasitics, one detailed route (0 violations), threshold-voltage
       stage; slew and hold stages stopped in their route (DRT-1231);
       sign-off fails on slew, capacitance and clock pin slew only
     - top +15.5
     -
     - top met in sign-off; -9.8 in flat timing (13 endpoints, shift FF)
     - 76 (M6 45, M7 27); ECO 85
     - 0 (0 router markers)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M17, fix stage
     - ``wlr_top``
     - fix stage on M17's routed top (slew copies, clock sinks behind the
       keep-out, flat hold delay cells), whole top routed again from its
       guides (0 violations), threshold-voltage stage again: SIGNOFF FAIL, 28
       passed, hold at FF only
     - top +13.0
     -
     - top -1.0 in sign-off and flat timing (1 endpoint, FF)
     - 76 (M6 45, M7 27); ECO 85
     - 0 (0 router markers)
     - 94,736 die
     - ``wlr_top_closure.rst``
   * - top closure run M17, swap and clock stages
     - ``wlr_top``
     - swap stage (seven data cells to RVT in front of the flat hold
       lists' endpoints) and clock stage (36 clock cells to a twin of
       their size), no wire changed: SIGNOFF PASS, 29 checks; make checks
       pass (core insertion 576.7 ps, skew 68.4 ps SS, 98.7 ps FF)
     - top +3.9
     -
     - top +10.1 in sign-off, +5.8 in flat timing (shift, FF)
     - 76 (M6 45, M7 27); ECO 85
     - 0 (0 router markers)
     - 94,736 die
     - ``wlr_top_closure.rst``
