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

Scan order
----------

The stitch then ordered each clock's flops only by location, so a chain
crossed from one gate's branch to another's at almost every row. We now group
the flops by the clock net at their CLK pin first and order each group along
the rows. The same trial, run again from synthesis in a fresh work folder::

    [INFO RSZ-0046] Found 1138 endpoints with hold violations.
        final |  0 |  1225 |  0 |  +2.7% |   5.005 |   0.000 | u_storage/g_entry[3].record[159]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1225 hold buffers.

Results after the tree
----------------------

Parasitics are estimated from placement, clocks are propagated.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree, chains by location
     - tree, chains by clock net
   * - setup WNS ``core_clk`` (ps)
     - +83.6
     - +66.1
     - +40.3
   * - setup WNS ``mc_clk`` (ps)
     - +376.2
     - +322.9
     - +317.7
   * - setup WNS ``cken`` (ps)
     - +499.1
     - +286.2
     - +282.4
   * - setup WNS crossings (ps)
     - +141.3
     - +82.2
     - +78.9
   * - hold WNS at FF (ps)
     - -6.2
     - +4.4
     - +5.0
   * - hold buffers
     -
     - 2,876
     - 1,225
   * - cell area (um2)
     - 3,123
     - 3,324 (62% of the core)
     - 3,330 (63%)
   * - ``core_clk`` setup skew (ps)
     -
     - 43.3
     - 40.2
   * - ``mc_clk`` setup skew (ps)
     -
     - 224.2
     - 224.8
   * - ``core_clk`` register latency at SS (ps)
     -
     -
     - 110.6 to 117.0
   * - ``mc_clk`` register latency at SS (ps)
     -
     -
     - 231.2 to 270.4

Register latencies are the mean of early and late arrival at each register's
clock pin (``at_mean_arrival``'s measure), over all 403 ``core_clk`` and 5,108
``mc_clk`` registers.

The worst ``core_clk`` path after the tree is the ``ep_toggle`` path of
``wlr_part_place.rst`` again, now to ``u_read/discard_count[1]``. It starts
500 ps after the mean core clock arrival (123 ps) and carries a hold buffer
that the same input needed toward another flop.

Open points
-----------

- The tree builder puts the ten clock gates on one ``mc_clk`` tree and the 91
  ungated flops on another, then gives each gated net its own tree. The
  registers stay within 39 ps of each other (the specification allows 80 ps
  and 350 ps of insertion). The 224.8 ps of ``report_clock_skew`` is the
  enable path from a reset synchronizer at 273 ps into a gate's clock pin at
  86 ps, which the ``cken`` group still meets by 282 ps.
- ``core_clk`` keeps 4.5% of its period after the tree. Registering
  ``ep_toggle`` on entry to ``rtl/part/wlr_part_read.v`` would take the input
  and its hold buffer off the discard logic.
- This database was not routed, not checked by sign-off and not used for the
  views, which still come from placement.
