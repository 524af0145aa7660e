Top clock trunk after routing
=============================

The routed top of run F9 missed every core trunk target that the clock
stage had met (``wlr_top_trunk.rst``). We read the same arrivals at three
points of the flow and traced the loss to the branches below the
distribution point and to two trees below the bank and packer gates.
Arrivals are late rising arrivals in ps with the mode file ``func.sdc``. The
SRAMs have typical views only, so every figure is an estimate.

Readings
--------

We read F9's ``5_1_grt.odb`` on its own global routes and its ``6_final.odb``
with ``6_final.spef``, one corner per session, and listed the arrival at the
input of every drawn stage, gate and leaf. Run B0 is this commit's flow,
rebuilt in a scratch folder from synthesis to the clock tree with
``NUM_CORES=2`` (the copied results were older than the worktree's scripts, so
make redid every stage), and read by ``clock_report.tcl`` with the clock nets
routed alone.

.. list-table::
   :header-rows: 1

   * - stage input (SS)
     - B0, clock nets alone
     - F9, global route
     - F9, extracted
   * - ``core_trunk_point``
     - 113.9
     - 116.0
     - 113.9
   * - ``core_leg_east_*`` / ``core_leg_west_*``
     - 177.0 / 177.4
     - 189.1 / 184.4
     - 190.8 / 183.3
   * - ``core_tap_part0`` to ``part3``
     - 217.6 to 217.9
     - 247.1 to 248.0
     - 252.5 to 259.8
   * - ``core_tap_part4`` to ``part7``
     - 218.5 to 218.7
     - 231.2 to 235.6
     - 232.0 to 241.6
   * - gate pins
     - 243.8 to 252.8
     - 252.2 to 292.8
     - 251.9 to 308.8

The trunk itself is not the problem. Up to the arms' outputs the three
readings agree within 5 ps, although the trunk ran on M5 (``core_trunk_root``
114 um of 132 um, ``core_trunk_corner`` 84 of 102 um). The loss is in the
partition legs and taps, whose buffers stand in the side channels beside the
landing registers. The detailed router took the legs, drawn 99.9 um, over
140.5 to 173.8 um (M7 down the channel and 40 to 60 um of M6 and M4 across
it) and the taps, drawn 49.9 um, over 65 to 87 um on M4 and M5. A leg then
took 30 to 38 ps instead of 13 ps. The detailed router kept the double width
rule on every trunk segment, also on the nets where global route had
dropped it.

Global route (run F9) put the gate pins within 16.3 ps of the extracted ones,
while the clock nets routed alone put them up to 57 ps early. The clock nets
alone have no congestion to detour round, so the balance of run T4 could not
show the routed result.

The second cause was already there at the clock stage. In B0 the southern bank
tree spread its leaves from 499.7 to 610.6 ps. The eastern channel's landing
registers hung on a level-two tree net of 125 um and 14 loads, which crossed
the banks from the spine (96 ps of wire, against 35 ps for the western
channel's 61 um net). Routed, these registers (``u_column_east/landed_row``)
were the latest core leaves at 671.5 ps. The packer tree's latest leaves are
the configuration copies in the western channel (``u_range_west``, 639.2 ps in
F9). The sideband registers hang on the northern ungated tree, which came
earliest, so ``u_checkpoint/sb_ckpt_ack`` missed the port skew.

Global route drops the rule
---------------------------

The global router restarts its rip-up rounds whenever overflow is left after
the last round or grows for several rounds. It then lists the nets with a
non-default rule that cross an overflowed edge, routes the one with the most
such edges at default cost and warns (``GRT-0273``). Overflow is counted over
all layers of an edge, so a trunk net on an uncrowded layer is still taken
once it crosses a crowded edge. The arms run at the height of the
distribution point (y 201.4 um), through the mouths of the side channels
where F9's overflow lay, and were dropped first. With overflow left at any
route, the warning cannot be avoided from the trunk script.

Fix
---

- ``route_layers.tcl`` limits the clock nets that drive no register
  (trunk, arms, legs, chains and the trees' inner nets) to M6 and M7. Below
  M6 the partitions and SRAMs block every track, so this keeps the branches
  off the crowded side-channel layers. Leaf nets keep M2 to M7.
- ``trunk.tcl`` gives the landing registers in each side channel a bank
  tree of their own (``core_bank_west``, ``core_bank_east``), beside the gate
  like the southern and northern ones.
- With the layers above, global route put the bank gate pin 20 to 33 ps ahead
  of the partition gates, so one ``BUFx2`` stands ahead of it
  (``core_delay_bank_gate_1``). In B1 every bank chain lost one stage, which
  left the southern and eastern trees earliest on global routes, so run B2
  gives those two their stage back (chains of 3, 4, 2 and 3 for south, north,
  west and east).
- The northern ungated chain grows from 6 to 8 stages, to bring the
  sideband registers up to the mean arrival.
- ``clock_report.tcl`` reads a database after global route on the flow's own
  routes (``CLOCK_ROUTES=flow``).

Results
-------

Runs L1, B1 and B2 took B0's placement further. L1 is B0's clock tree with
the new clock layers, B1 and B2 add the bank trees and chains, and each ran the flow's
global route (``grt`` target, ``NUM_CORES=2``). The global route rows read the
database on its own routes, the clock stage rows route the clock nets alone.
Core leaves include the partitions, counted as their pin's arrival plus
their own tree (84.7 to 96.2 ps SS, 54.2 to 64.2 ps FF). The port offset is
the farthest sideband register from the mean of the top's core registers.

.. list-table::
   :header-rows: 1

   * - run, reading
     - gate pins SS / FF
     - core leaves SS
     - core leaves FF
     - port offset SS / FF
   * - target
     - within 30
     - insertion 600, skew 100
     - skew 100
     - 44.5
   * - B0, clock stage
     - 243.8-252.8 (9.0) / 156.1-163.2 (7.2)
     - 499.7-610.6 (111.0)
     - 310.1-422.5 (112.5)
     - 50.0 / 41.8
   * - F9, global route
     - 252.2-292.8 (40.6) / 163.2-196.9 (33.7)
     - 508.5-656.6 (148.1)
     - 312.6-463.9 (151.3)
     - 80.4 / 66.6
   * - F9, extracted (trunk report)
     - 251.9-308.8 (56.9) / 173.5-222.5 (49.0)
     - 502.2-671.5 (169.3)
     - 324.0-489.3 (165.3)
     - 70.5 / not read
   * - L1, global route
     - 230.8-263.8 (33.0) / 145.2-170.5 (25.3)
     - 482.4-583.8 (101.4)
     - 291.7-398.6 (106.9)
     - 61.9 / 49.4
   * - B1, clock stage
     - 243.8-270.5 (26.7) / 156.8-170.7 (13.9)
     - 496.9-596.8 (99.9)
     - 310.1-388.2 (78.1)
     - not read
   * - B1, global route
     - 231.3-259.8 (28.5) / 144.7-167.0 (22.3)
     - 471.2-581.6 (110.4)
     - 291.2-373.0 (81.8)
     - 20.6 / 24.6
   * - B2, clock stage
     - 243.8-270.0 (26.2) / 156.8-170.4 (13.6)
     - 507.6-596.8 (89.2)
     - 310.1-388.2 (78.1)
     - not read
   * - B2, global route
     - 231.0-265.3 (34.3) / 144.5-171.1 (26.6)
     - 488.1-581.8 (93.7)
     - 300.0-372.6 (72.6)
     - 22.9 / 25.8

.. list-table::
   :header-rows: 1

   * - global route
     - F9
     - L1
     - B1
     - B2
   * - overflow
     - 1,629
     - 1,805
     - 2,032
     - 2,162
   * - wire length (um)
     - 1,252,506
     - 1,254,081
     - 1,263,922
     - 1,245,143
   * - nets whose rule was dropped
     - 3
     - 4
     - 10
     - 7

In B1 the earliest core leaves were those of the southern and eastern bank
trees (471.2 and 478.7 ps SS), which came 25 ps earlier on global routes
than at the clock stage, where the clock nets alone are routed on M4 to M7.
B2 meets core insertion, core skew and the port offset at both corners on
global routes. The gate pins still miss at SS. The packer gate is the
earliest in every run (231.0 ps in B2), and the partition gates moved by up
to 6 ps between B1 and B2 with the router's detours of their legs
(``g_part_gate[6]`` 259.8 and 265.3 ps), although their branches did not
change. One stage ahead of the packer gate would close the spread, but it
would also move the packer's leaves, the latest of the core, to about 600 ps.
The overflow grew from 1,629 in F9 to 2,162, most of it on M6.

Not run or not checked
----------------------

- No detailed route, extraction or sign-off run was made with the changes.
  The ``clocks`` check and the trunk report on routed parasitics are still
  to be run, and F9's extracted gate pins came up to 16.3 ps later than its
  global route reading.
- The port skew figures here are our own, from the late arrival of the
  sideband registers (``sb_ckpt_ack``, ``sb_epoch``) against the mean late
  arrival of the top's core registers. Sign-off read 64.8 ps at SS on F9 where
  this reading gives 70.5 ps.
- The global route rows were read by a scratch script that lists every
  stage with the same parasitics as ``CLOCK_ROUTES=flow``. The option itself
  was not run, and ``clock_report.tcl`` read B1 and B2 at the clock stage
  only.
- Shift arrivals, ``mc_clk``, ``lnk_clk`` and the ``cken`` paths were not read
  on global route parasitics.
- The effect of the M6 and M7 clock layers on data path timing and on the
  detailed router's violations was not checked.

Routed check of the clock layers (F11)
--------------------------------------

Run F11 took the top from the clock tree to the merged GDS at commit b0148fc
(the trunk change of run B2, without the landing band) on F10's placement,
8 threads, 2 hours 3 minutes. Global route gave B2's overflow exactly
(2,162), and the detailed router ended at 921 violations after 12 rounds,
against 663 in F10. We read it with ``make trunk-report``
(``FLAT_OUT=build/flat_f11``) and with sign-off's timing checks alone
(``signoff run --only parasitics,slack,clocks,electrical``), which read the
mode file of commit 3109c0a with the controller clocks.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - F10 routed
     - B2 global route
     - F11 routed
   * - core insertion SS
     - 671.5
     - 581.8
     - 578.0
   * - core skew SS / FF
     - 169.3 / 165.3
     - 93.7 / 72.6
     - 85.0 / 68.4
   * - gate pin spread SS / FF
     - 56.9 / 49.0
     - 34.3 / 26.6
     - 45.0 / 39.5
   * - shift leaf spread SS / FF
     - 203.0 / 194.7
     - not read
     - 127.5 / 92.7
   * - ``core_clk`` port skew SS (sign-off)
     - 64.8
     - not read
     - passes

Insertion and core skew now meet once routed, and the port registers pass
sign-off's port skew at every corner. The gate pin spread still misses, with
the packer gate earliest (240.4 ps SS) and the gate of ``u_part6`` latest
(285.4 ps). Routing added 11 to 13 ps to B2's spread, less than the 16 ps
that F9 lost between global route and extraction. The shift leaf spread
misses at SS. Setup (-449.8 ps SS on the west landing mux) and the slew
misses (764 at SS) are F10's, since F11 keeps the old landing placement.
With the controller clocks, hold at the snoop pins passes, and the worst
``func`` hold is the top's own (-52.7 ps SS, -41.0 ps FF, retention
registers' scan hops). F11 was not checked for DRC, LVS or IR drop, and
the combined flow of run L7 was not routed.
