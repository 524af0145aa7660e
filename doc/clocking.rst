Clocking
========

The top's core clock is a trunk that we draw by script, not by the tree
builder. ``core_clk`` enters at the middle of the south edge and passes its
root mux. Three trunk stages take it north, round the west side of the
keep-out, to a distribution point level with the middle of the partition
columns. From there, branches of equal length and three stages each reach the
ten regional gates and the roots of the ungated registers. The tree builder
works only below the gates and those roots, and on the link clock.

The scripts are ``flow/wlr_top/trunk.tcl`` (trunk, gates and roots),
``flow/wlr_top/clock_scan.tcl`` (shift clock) and ``flow/wlr_top/cts.tcl``,
which sources both before the flow's clock tree step and hands the tree
builder its nets. ``flow/wlr_top/clock_post.tcl`` runs after the tree, and
``flow/wlr_top/clock_report.tcl`` reports the arrivals. Every object is found
by query: the root mux from the ``core_clk`` port, the gates from the root
mux's loads, the keep-out from the placement blockage on the trunk's line,
the partition pins, the bank macros and the packer's registers from the
database.

Trunk
-----

All trunk and branch stages are ``BUFx12f`` in the first threshold voltage of
``ASAP7_USE_VT`` (LVT). We tried ``BUFx16f`` and ``BUFx24``, and both gave
later gate pins. Each stage stands at a corner of its path, so no wire
between two stages can take a path across the keep-out, and no drawn wire is
much longer than 100 um. The tree builder's clock net repair runs over every
clock net and stops on a longer one, since it cannot buffer a net that is
kept from change. Each instance drives a net of its own name with ``_net``
appended. Positions are from the top's placement with 11.88 um side channels,
where the keep-out is (102.58, 119.28) to (132.59, 149.28) um.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - position (um)
     - drives
   * - root mux
     - ``u_clock_ctrl/u_core_mux/*`` (output net ``core_root``)
     - 116.6, 1.5
     - ``core_trunk_root``
   * - trunk 1
     - ``core_trunk_root``
     - 117.6, 2.8
     - 131 um north and west to the keep-out's south-west corner
   * - trunk 2
     - ``core_trunk_corner``
     - 100.4, 117.1
     - 101 um north along the keep-out and east to the point
   * - trunk 3
     - ``core_trunk_point``
     - 116.6, 201.6
     - the six arms at the distribution point

The trunk is 234.2 um long.

Branches
--------

Every branch has an arm at the distribution point, a leg and a tap, and is
201.9 um long, the length of the partition branches. These form an H: an arm
to each column, a leg to the middle of each pair of partitions and a tap
there for each partition. The other branches are folded or widened to the
same length.

.. list-table::
   :header-rows: 1

   * - region
     - arm, leg, tap
     - gate or root and its position
     - lengths (um)
   * - ``u_part0`` to ``u_part7``
     - ``core_arm_{east,west}``, ``core_leg_{east,west}_{north,south}``,
       ``core_tap_partN``
     - ``g_part_gate[N]``, 1 um from the partition's ``core_clk`` pin on the
       spine side
     - 52.1, 99.9, 49.9
   * - log banks
     - ``core_arm_bank``, ``core_leg_bank``, ``core_tap_bank``
     - ``u_bank_gate`` at the centre of the bank columns (117.7, 293.6); the
       arm and leg run north past it and the tap drives back
     - 73.5, 73.5, 55.0
   * - packer
     - ``core_arm_packer``, ``core_leg_packer``, ``core_tap_packer``
     - ``u_packer_gate`` at the centre of the packer's registers, moved just
       south of the keep-out where that centre falls inside it
       (117.8, 117.3); leg and tap stand east of the keep-out and move east
       until the length matches
     - 108.9, 34.3, 58.7
   * - ungated, north of the keep-out's middle
     - ``core_arm_ungated_north``, ``core_leg_ungated_north``,
       ``core_tap_ungated_north``
     - root ``core_ungated_north`` at the distribution point, folded
     - 50.5, 50.5, 100.9
   * - ungated, south
     - ``core_arm_ungated_south``, ``core_leg_ungated_south``,
       ``core_tap_ungated_south``
     - root ``core_ungated_south`` at the centre of those registers; leg and
       tap pass the keep-out on the west
     - 109.9, 34.3, 57.7

Three more kinds of root split the regions whose single tree spread too far:

- Each partition's own ungated registers (enable, reset hold, wake and drop
  count synchronizers, 15 to 61 of them) stand round its gate at the die's
  edge. Registers within 30 um of the gate hang on a local root
  ``core_local_partN`` beside it, fed from the partition's tap. One ungated
  tree reaching all of them spread its leaves over 104 ps.
- The bank gate's loads are split at the gate's height into
  ``core_bank_south`` and ``core_bank_north``, both beside the gate. Most
  bank registers stand at the foot of the bank columns and the upper macros
  reach far north, and one tree over both spread its leaves over 149 ps.
  The landing registers in the side channels, outside the bank columns, hang
  on ``core_bank_west`` and ``core_bank_east``. In the southern tree the
  eastern channel came up to 94 ps after the rest.
- The ungated registers are split at the keep-out's middle, because one tree
  round the keep-out spread its leaves over 136 ps.

The partition gates are ``ICGx1`` and the bank and packer gates ``ICGx2``,
all in LVT. The single drive took about 90 ps into the root of a large tree
at SS, and a partition gate drives one pin only.

The trunk, arms, legs and taps carry the rule ``clock_trunk``: double width
and double spacing on M4 to M7. The delay chains, whose nets are a few
microns long, keep the default rule. All drawn buffers and nets are
``dont_touch``, and their cells, the root mux and the gates are ``FIRM``.
``route_layers.tcl`` limits every clock net that drives no register to M6
and M7 in global route, because below M6 the partitions and SRAMs block
every track and the router detoured the legs through the side channels on
M4 and M5. The global router still drops the rule from a few nets where
overflow is left (``GRT-0273``), and the detailed router applies it to
every segment.

Delay chains
------------

The packer tree spans the whole die and sets the latest leaf. Chains of
``BUFx2`` bring the other regions up to it:

.. list-table::
   :header-rows: 1

   * - region
     - stages
     - where
   * - each partition
     - 7 (``core_delay_partN_*``)
     - between its gate and its ``core_clk`` pin
   * - partition's own ungated registers
     - 9 (``core_delay_local_partN_*``)
     - between the tap and the local root
   * - bank gate
     - 1 (``core_delay_bank_gate_1``)
     - between the bank tap and the gate
   * - banks, south, north, west, east and SRAMs
     - 3, 4, 7, 7 and 4 (``core_delay_bank_{south,north,west,east,sram}_*``)
     - between the gate and each root
   * - ungated north and south
     - 8 and 8 (``core_delay_ungated_{north,south}_*``)
     - ahead of each root

The counts are set in ``trunk.tcl`` from the arrivals of trunk run T4 and
of the global route runs in ``wlr_top_trunk_route.rst``. A changed placement
can move the regions' tree latencies, so the counts must be checked after
each new placement with ``clock_report.tcl`` on the flow's ``5_1_grt.odb``
(``CLOCK_ROUTES=flow``). Read with the clock nets routed alone, the gate pins
of F9 came up to 57 ps earlier than routed.

Trees and SRAMs
---------------

The tree builder gets the two ungated roots, the eight local roots, the bank
roots that have loads, ``packer_clk`` and ``lnk_root`` through ``CTS_ARGS``, which
``cts.tcl`` sets. Each ``part_clk[N]`` drives one partition pin through its
chain and gets no tree, and ``mc_root[N]`` drives one partition pin from its
mux.

The bank SRAMs have a tree of their own (``core_bank_sram``), and after the
tree each of their clock pins gets a buffer beside it. The clock pins of the
other SRAMs are taken off before the tree is built. Afterwards each
SRAM gets a buffer of its own (``clock_sram_0`` to ``_19``), driven from the
same net as the leaf buffer of the nearest register of its clock. Hanging the
25 fF pins on the leaf nets directly spread the bank leaves over 115 ps,
against 68 ps this way.

Shift
-----

In shift, ``test_mode`` selects ``scan_clk`` at the ten root muxes and holds
every gate open. ``scan_clk`` enters beside the core mux and gets a tree of
its own (``clock_scan.tcl``):

- ``scan_root`` at the port drives the core mux's scan input directly.
- The link mux is reached through 17 ``BUFx2`` (``scan_delay_link_*``),
  since the link tree is short.
- Each column of controller muxes is reached along the south edge, through
  two ``BUFx2`` (``scan_delay_{east,west}_*``) at the corner of its edge
  channel, ``scan_column_{east,west}``, a leg to the column's middle and an H
  to the four muxes (``scan_tap_partN``), much as the core trunk does.

The buffers that synthesis and placement had put on ``scan_clk`` are removed.

Figures
-------

The top's placement with 11.88 um side channels (``3_place.odb`` of 03:23)
went through ``cts.tcl``, the tree builder and the SRAM step, and
``clock_report.tcl`` read it one corner at a time with the clock nets routed
by the global router (trunk run T4). The partition enters through its
committed views, whose own tree is 84.8 to 95.4 ps (``core_clk``) and 181.3
to 229.0 ps (``mc_clk``) at SS, and 54.6 to 64.1 and 114.6 to 149.9 ps at FF.
The partition is not routed and the SRAMs have typical views only, so every
figure is an estimate. Arrivals are late rising arrivals in ps. The flow's
own clock stage with these hooks, timing repair included, gives the gate and
core figures within 0.5 ps and the shift figures within 3.3 ps, and its
repair raises the ``cken`` setup slack at SS to +253.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - SS
     - FF
   * - gate pins (ten)
     - within 30
     - 243.1 to 253.0 (9.9)
     - 155.7 to 163.1 (7.4)
   * - core leaves, partitions included
     - insertion 600, skew 100
     - 503.6 to 582.3 (78.7)
     - 310.9 to 390.7 (79.8)
   * - partition ``core_clk`` leaves
     -
     - 509.2 to 526.3
     - 310.9 to 323.5
   * - bank registers (south, north) and SRAMs
     -
     - 503.6 to 571.7, 507.8 to 534.7, 532.2 to 582.3
     - 318.0 to 382.8, 314.7 to 336.8, 333.7 to 390.7
   * - packer registers and SRAM write clocks
     -
     - 547.1 to 581.6
     - 342.8 to 371.5
   * - ungated (local, north, south)
     -
     - 516.3 to 542.0, 512.8 to 537.4, 514.3 to 568.7
     - 312.7 to 331.2, 316.4 to 340.9, 318.5 to 368.1
   * - ``mc_clk`` leaves (all eight)
     - insertion 350, skew 80
     - 224.9 to 272.5
     - 139.2 to 174.5
   * - ``lnk_clk`` leaves
     -
     - 169.8 to 196.1
     - 104.4 to 129.8
   * - shift, leaves of every domain
     - within 100
     - 566.6 to 645.3 (78.7)
     - 332.6 to 425.8 (93.2)
   * - ``cken`` setup / hold slack
     - met at both corners
     - +159.5 / +304.1
     - +462.2 / +167.3

The ``mc_clk`` spread at the top is the partition's own (47.6 ps at SS). The
``cken`` slack is read with every net estimated from placement, at the
platform's clock wire resistance of about 51 ohm/um, which is more than
twice that of the M4 and M5 routes that the global router gave the trunk.

With every net routed by the global router, the router detours the arms
and legs where the bank band and the east channel are crowded. On the
placement of T4 (overflow 11,343) the gate pins then spread over 55.1 ps at
SS and the core leaves over 146.1 ps, and on placement run 6 (overflow
99,763) the gate pins spread over 85.8 ps. The balance above therefore holds
only where the top's routing leaves the trunk its planned paths, which the
routed and extracted trunk must confirm.
