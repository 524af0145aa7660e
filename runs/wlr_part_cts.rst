Partition clock tree trial
==========================

This trial took the partition of ``wlr_part_place.rst`` (RTL commit 4771c73)
one stage further, to see whether the clock tree settings hold before the
partition's routing milestone. It ran ``make cts`` in a scratch work folder,
with clock wires estimated on M5, the tree's own repair skipped and the mode
file read again with the tree built (``flow/common/post_cts.tcl``), as the
port budgets count from the mean clock arrival.

Hold margin
-----------

The first try asked for 15 ps of hold margin and stopped in the resizer::

    [INFO RSZ-0046] Found 3948 endpoints with hold violations.
        final |  0 |  3883 |  0 |  +8.5% |  -5.341 | -325.922 | u_capture/beat_data[243]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Most misses are scan hops from one flop's QN straight to the next SI, between
branches of different clock gates, and the snoop inputs, whose budget allows a
minimum input delay of zero. With 5 ps of margin the repair closed::

    [INFO RSZ-0046] Found 2184 endpoints with hold violations.
        final |  0 |  2876 |  0 |  +6.3% |   5.000 |   0.000 | u_storage/g_entry[3].record[505]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 2876 hold buffers.

Of the hold buffers, 1,788 drive an SI pin and 265 a D pin. The rest drive
other hold buffers.

Results after the tree
----------------------

Parasitics are estimated from placement, clocks are propagated.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree and repair
   * - setup WNS ``core_clk`` (ps)
     - +83.6
     - +66.1
   * - setup WNS ``mc_clk`` (ps)
     - +376.2
     - +322.9
   * - setup WNS ``cken`` (ps)
     - +499.1
     - +286.2
   * - setup WNS crossings (ps)
     - +141.3
     - +82.2
   * - hold WNS at FF (ps)
     - -6.2
     - +4.4
   * - cell area (um2)
     - 3,123
     - 3,324 (62% of the core)
   * - ``core_clk`` setup skew (ps)
     -
     - 43.3
   * - ``mc_clk`` setup skew (ps)
     -
     - 224.2

Open points
-----------

- The tree builder puts the ten clock gates on one ``mc_clk`` tree and the 91
  ungated flops on another, then gives each gated net its own tree. The worst
  ``mc_clk`` pair in ``report_clock_skew`` is a reset synchronizer at 273 ps
  of latency launching into a gate's enable at 86 ps. The specification allows
  80 ps of skew, so the gated and free branches need balancing before
  routing.
- The scan stitch orders flops by location only. Ordering each chain by clock
  gate first would cut most of the SI hold buffers.
- This database was not routed, not checked by sign-off and not used for the
  views, which still come from placement.
