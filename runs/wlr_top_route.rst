Top route
=========

The top was taken through the committed flow (targets ``cts-top``,
``route-top`` and ``final-top`` of ``flow/wlr_top/top.mk``) at commit 239935e
and the incremental-route change after it, on the partition views that its own
flow wrote from its routed database at 05:11. The ORFS make of the top was called directly with the top's
configuration and ``WORK_HOME=build/wlr_top``, which is what ``TOP_FLOW``
does, because ``make route-top`` would also have rebuilt the partition while
its own flow was running. Every figure below rests on typical-only SRAM
models, so it is an estimate.

Floorplan
---------

The trial global route of placement run 6 (``wlr_top_route_trial.rst``) left
an overflow of 97,073 over the bank band, the middle partitions and the
keep-out. We changed three things.

- The column copies of the configuration bus (``u_range_east``,
  ``u_range_west``) replace the 276 eight-sink trees of ``cfg_range``.
- The bank columns now stand with their top level with the partitions' north
  edge (y 188.460 to 398.496 um). This leaves a band of 39.2 um with every
  layer between the keep-out and the banks, where the packer, the write path
  and the landed rows cross the spine.
- The landing registers and the configuration copies are moved into the side
  channels at mid-column ahead of global placement and held there
  (``place_landing.tcl``), then released for legalization
  (``place_stitch.tcl``). Moved after global placement, as before, they left
  the column mux and the copies' input gates in the spine, and those nets
  crossed the bank band twice.
- The side channels between the partition columns and the outer banks grew
  from 7.56 to 11.88 um. The remaining overflow lay where the outer banks'
  pins and the partitions' ``log_row`` pins face each other across that
  channel.
- ``route_layers.tcl`` sets the global router's layer adjustments before
  global route: 0.45 on M2, 0.30 on M3, 0.15 on M4 and M5, 0.10 on M6 and M7.

The keep-out keeps its hard placement blockage and its obstruction on every
routing layer. No cell lies in it.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - size (um)
   * - die
     - 0 to 235.170
     - 0 to 402.840
     - 235.170 x 402.840 (94,736 um2)
   * - spine
     - 64.152 to 171.018
     -
     - 106.866 wide
   * - keep-out
     - 102.585 to 132.585
     - 119.280 to 149.280
     - 30 x 30
   * - log banks
     - 76.032 to 159.312
     - 188.460 to 398.496
     - 4 x 16.720 x 210
   * - landing registers and copies
     - 65.15 to 75.03, 160.31 to 170.02
     - 184.97 to 217.91
     - 601 registers a column

Congestion
----------

Each trial took the placed database of a trial build under ``build/s3t`` and
ran ``scripts/congestion/grt.tcl`` (pin access, then ``global_route
-congestion_iterations 4 -allow_congestion``), with ``LAYER_TCL`` pointing at
``route_layers.tcl`` where the table says so. The flow row is the committed
flow's own global route after the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - adjustment
     - overflow
     - wire length (um)
   * - trial A (run 6)
     - none
     - 0.25
     - 97,073
     - 1,248,328
   * - G1
     - column copies, banks raised, registers moved after placement
     - 0.25
     - 104,252
     - 1,433,624
   * - G1
     - same
     - by layer
     - 51,861
     - 1,400,417
   * - G2
     - registers held during global placement
     - 0.25
     - 21,362
     - 1,230,154
   * - G2
     - same
     - by layer
     - 6,892
     - 1,192,643
   * - G3
     - side channels 12.0 um
     - by layer
     - 5,385
     - 1,160,900
   * - flow, 15 rounds
     - side channels 11.88 um, after the tree
     - by layer
     - 1,633
     - 1,315,530
   * - flow, 12 rounds
     - trunk for the new floorplan
     - by layer
     - 1,878
     - 1,307,426
   * - flow, 6 rounds
     - same
     - by layer
     - 1,823
     - 1,244,815
   * - flow F8, 6 rounds
     - partition views of 05:11
     - by layer
     - 1,629
     - 1,252,506
   * - flow F9, 6 rounds
     - rebuilt from a clean build folder
     - by layer
     - 1,629
     - 1,252,506

G1 was worse than the trial, because the column mux gates stayed where global
placement had put them, near the spine, and only their registers moved.
``wlr_top_congestion_route.png`` shows the overflow of G3 (left horizontal,
right vertical). What is left lies over the outer bank columns at the height
of the lowest macro and in the side channels, where the column mux nets run
north and south.

The global router restarts its rip-up rounds each time it drops the trunk's
double-width rule from a net (``GRT-0273`` on ``core_arm_west_net`` and
``core_arm_east_net``), so 12 rounds took 29 minutes and 6 rounds 7 minutes
for nearly the same overflow. The flow keeps 6.

Flow runs
---------

Every run below is ``build/wlr_top``. Each failure changed the committed
flow or constraints before the next run.

.. list-table::
   :header-rows: 1

   * - run
     - what stopped it
     - fix
   * - F1, stock tree
     - post-tree repair at -1,398 ps on ``u_part0/core_rst_n``, 2,938 failing
       endpoints. The reset ports took their arrival from the registers'
       mean clock arrival, which the latency-free reset bounds then counted
       as delay.
     - reset ports take their arrival at the clock's source edge
       (``func.sdc``, ``shift.sdc``); the early run on the tree database
       passes sdc, constrained and exceptions
   * - F2, trunk
     - ``RSZ-3006`` on the trunk leg ``core_leg_west_north`` (152 um, kept
       from change) during the tree builder's clock net repair
     - trunk redrawn for the new floorplan with three-stage branches
   * - F3
     - ``RSZ-0060`` after 11,766 hold buffers, ``snp_data`` still at -81 ps
     - hold is not repaired in the flow for now (see below)
   * - F4
     - global route 15 rounds (22 minutes, overflow 1,633), then
       ``repair_design`` on global route parasitics at about 2.5 minutes per
       1,000 nets
     - that repair is skipped (``SKIP_INCREMENTAL_REPAIR``)
   * - F5
     - ``GRT-0116`` in the flow's last incremental route
     - incremental routes allowed congestion
   * - F6
     - ``EST-0005``: the incremental route with congestion left no routes for
       the parasitic estimate
     - incremental route pairs passed over (``route_layers.tcl``), since no
       net changes between them
   * - F7
     - ``EST-0005`` again, after the antenna repair, which found no
       violation (the kit has no antenna rules and no diode cell)
     - antenna repair skipped
   * - F8
     - stopped by the machine's restart during detailed route
     - none needed
   * - F9
     - reached ``6_final`` and the GDS; see below
     - trunk and scan buffers' supply pins joined ahead of do-not-touch
   * - F10
     - reached ``6_final`` and the GDS; see below
     -

Hold
----

The routed partition views ask 80 to 93 ps of hold at every snoop pin at FF,
measured from the partition's ``mc_clk`` pin, whose own tree takes 115 to
150 ps behind it. The top times the snoop inputs from the mean ``mc_clk``
arrival with a minimum delay of 0, as the port budget allows, so every one of
the 2,368 snoop pins needs about 80 ps of delay at the top. The flow's repair
ran out of buffers on them. Hold is left unrepaired
(``HOLD_SLACK_MARGIN = -1000``) until the partition meets the hold at its pins
with its own delay.

After the tree (F5, estimated wires) no setup violation was left, and the
core leaves lay between 390.2 and 767.6 ps at SS.

The snoop miss comes from the level of abstraction. The mode file takes the
snoop inputs' reference from ``at_mean_arrival``, which at the top finds
the partition's ``mc_clk`` pin as the only register of each ``mc_clkN`` and
takes the clock's arrival at that pin (``/opt/signoff/sdc.tcl``, read). The
clock tree path that the partition's Liberty view carries is not counted there, while
the view's hold arcs at the snoop pins include it. Read flat, the same mode
file finds the partition's own registers, and flat timing on F9 shows no
snoop hold miss (``mc_clk`` hold +5.3 ps at FF, on scan hops inside the
partitions). Hold must still be repaired at the top for its own paths (flat
``core_clk`` hold -93.1 ps at FF).

First routed top (F9)
---------------------

On a new machine ``make final-top`` built the partition and then the top
from a clean build folder at commit fc3f64d, the top on 8 threads. The top
took 2 hours 14 minutes from synthesis to the merged GDS, of which 12
minutes were global route and 103 minutes detailed route. Global route gave
the overflow of F8 exactly (1,629 on 51,644 nets). The detailed router's 12
rounds took the violations from 25,322 to 663::

    [INFO DRT-0199]   Number of violations = 663.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short               17      5     33      1     18      1     18      3    138      0      0
    eolKeepOut           3      0     16      0     48      0     45      0     62      0      6
    Rect Only            0      0      0      0     15      0     75      0      0      0      0

Of the 668 markers that sign-off's routing check lists, 472 lie where the
bank columns' south ends (y 188.5 um) meet the side channels, at x 60 to 80
and 140 to 180 um and y 180 to 200 um. There the column muxes, the
configuration copies and the bank row pins share the channel mouth that the
overflow map of G3 already showed. ``wlr_top_route.png`` is the routed top.

.. image:: wlr_top_route.png
   :width: 300

The whole sign-off run with the configuration of commit 42ace4e
(``signoff run signoff/wlr_top.toml --record``, 21 minutes) gives SIGNOFF
OPEN on F9: 21 checks pass, and grid, routing, IR drop, DRC, LVS, slack,
clocks and electrical stay on the pending list. With the project's own
checks on the final databases it gave:

.. list-table::
   :header-rows: 1

   * - figure
     - F9
   * - ``func`` setup SS / TT / FF (ps)
     - -437.0 / -320.3 / -299.9
   * - ``func`` hold SS / FF (ps)
     - -172.0 / -120.8 (snoop pins)
   * - ``shift`` hold SS / FF (ps)
     - -70.5 / -97.5
   * - detailed route violations, sign-off routing markers
     - 663, 668 (213 shorts)
   * - DRC markers in rules stock blocks keep
     - 159 in 12 rules
   * - LVS shorts
     - 99
   * - slew, capacitance misses (SS)
     - 769, 144
   * - top cells, cell area, power
     - 45,191 (41,126 synthesized), 6,560.8 um2, 166.6 mW
   * - wire length, vias
     - 1,121,566 um, 632,095
   * - SLVT share, channels (``targets-top``)
     - 24.8%, 4.308 to 11.880 um
   * - scan shift (``scan-shift``)
     - 35 chains, 51,316 scan flops, pass
   * - core insertion SS, core skew SS / FF (``trunk-report``)
     - 671.5 ps, 169.3 / 165.3 ps
   * - gate pin spread SS / FF, shift leaf spread SS / FF
     - 56.9 / 49.0 ps, 203.0 / 194.7 ps
   * - mc insertion, skew SS; gated share
     - 297.1 ps, 33.5 ps; 89.8%

The worst setup path at SS runs from ``u_arbiter/row_second`` to the west
landing register ``u_column_west/landed_row[81]``, through column mux pins
with slews up to 726 ps. The flow skips the repair on global route
parasitics, so the slew and capacitance misses of the routed wires are not
repaired, and 353 endpoints miss at SS. At TT and FF the worst path is the
east column copy into ``u_part0/cfg_range[159]``. Flat timing
(``make flat-timing``) agrees on setup (-436.9 ps) and shows no snoop hold
miss, since it sees the partitions' own registers. Its hold misses are the
top's own, up to -93.1 ps at FF (SRAM write data among them), because hold
is not repaired at the top.

Sign-off also found the supply pins of 225 trunk and scan clock buffers on
no net. The trunk script marked them do-not-touch before ``global_connect``,
which then skipped them (``ODB-0383``), and the drop analysis could not run.
``cts.tcl`` now joins the supply pins first. Its clock stage, rerun alone on
the placement of F9 in a scratch folder, leaves 2,214 supply pins open
against F9's 2,664 at the same stage, 450 fewer. The flow's later stages
join the rest. The equivalence, RTL,
structure and crossing checks failed only for want of configuration (the
inserted scan, the unread link word bits, the crossings by scheme). With it
they pass (``--only structure,crossings,equiv,rtl`` on F9).

Not run or not checked: no ECO was run on F9, and the top's hold is not
repaired. The flow repairs on estimated wires only.

Supply fix rebuilt (F10)
------------------------

F10 took the top from the clock tree to the merged GDS again at commit
33e75d4 (``clean_cts``, ``clean_route``, ``clean_finish``, then ``finish``
with ``TOP_FLOW``'s arguments on 8 threads, 1 hour 50 minutes), on F9's
placement and partition views. Only the supply connections changed, and the
detailed router repeated F9 round for round (25,322 violations after the
first, 663 after the twelfth). The whole sign-off run
(``signoff run signoff/wlr_top.toml --record``, 31 minutes) gives SIGNOFF
OPEN with 23 checks passed. Grid and IR drop now pass::

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD  1.183 % (at most 2), 8.28 mV at clock_sram_18 (107.514, 42.93)
    drop/VSS  1.1533 % (at most 2), 8.07 mV at u_tx_fifo/u_ram/u_regfile0 (92.945, 31.2)

The drop is static, with ideal supplies on the 84 VDD and 85 VSS pin shapes
on M7, and the SRAMs draw only what their Liberty states, so it is an
estimate. Every other figure of the sign-off run, of ``make flat-timing``,
``make trunk-report``, ``make scan-shift`` and ``make targets-top``
(``FLAT_OUT=build/flat_f10``) equals F9's in the table above, and
``runs/signoff.csv`` was rewritten with the same values.
