Snoop port budget at the top
============================

Sign-off of run F9 found every snoop pin of the partitions short of hold,
-120.8 ps at FF and -172.0 ps at SS (``snp0_addr[27]`` to ``u_part0``), while
flat timing of the same netlists met it. We read the F9 netlist and SPEF with
the committed mode file and the partition's committed views, one corner per
session, in ``openroad`` with the database as sign-off reads it and in ``sta``
from the netlist, and compared both with the two levels read flat
(``scripts/flat_load.tcl``).

Cause
-----

The port budgets count from the mean ``mc_clkN`` arrival at the registers,
and every register of ``mc_clkN`` sits inside ``u_partN``. Read with the
partition as its Liberty view, ``at_mean_arrival`` finds none of them:

- In ``openroad`` with the database, which sign-off and the flow use, the
  procedure at_mean_arrival leaves block masters out, so ``mc_clkN`` has no register and the
  ports get the ideal edge, 0 ps.
- In ``sta`` from the netlist the partition's ``mc_clk`` pin counts as the
  register, and the reference is the clock at that pin, 24.1 ps at FF and
  42.0 ps at SS. The snoop hold there is -98.0 ps FF and -132.2 ps SS.
- Read flat, the reference is a register inside the partition, at a mean of
  159.8 ps FF and 264.1 ps SS.

The view's hold arcs are taken from the partition's ``mc_clk`` pin and
include its own tree. For ``snp_addr[27]`` falling at FF the arc is 98.5 ps,
the clock latency of ``u_capture/beat_address[21]`` (130.8 ps) plus its
library hold time (3.2 ps) less the data path from the pin (35.5 ps), both
paths without derates and from an ideal slew at the clock pin. The
top then launched at 0 ps, 11.0 ps to the pin, against the pin's clock at
25.3 ps, 8 ps of uncertainty and the 98.5 ps arc::

    0.0000    0.0000 v input external delay
    0.0104    0.0110 v input423/Y (BUFx2_ASAP7_75t_L)
    0.0017    0.0253 ^ u_part0/mc_clk (wlr_part)
    0.0985    0.1318   library hold time
             -0.1208   slack (VIOLATED)

Fix
---

``constraints/wlr_top/func.sdc`` now times each controller's ports (the
snoop inputs, ``snpN_credit`` and the ports of its three scan chains)
against ``mc_clkN_controller``, a virtual clock with the same period and
uncertainty. Its source latency is the arrival at ``u_partN/mc_clk`` plus the
middle of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``,
derated by 0.95 for the early and 1.05 for the late value, which is what a
register at the mean gets read flat. Both figures come from
``report_clock_latency -include_internal_latency`` in the session's own
corner. At FF that is 148.3 ps early and 164.0 ps late for ``mc_clk0``.
Read flat, and before the tree, the file keeps the reference of at_mean_arrival, and
the flat results are the same as before to the last digit.

We did not take the other route, where the partition meets hold at its pins
against its own clock pin. Read alone from the ideal edge, its snoop pins
miss hold by up to 114.8 ps at FF and 166.3 ps at SS, and the 298 pins
would need up to that much more delay in front of a budget of 653 ps at SS.
That is more than the specification asks, since it counts from the mean, and
the top would still leave its own 24 to 44 ps of clock mux uncovered.

Results
-------

Slack in ps on F9. The hierarchical figures are sign-off's own sessions
(``signoff run signoff/wlr_top.toml --only sdc,constrained,exceptions --out
build/so_snoop``) against run F9's sign-off. The flat figures are the worst
over the ports, from the flat sessions with either mode file.

.. list-table::
   :header-rows: 1

   * - check
     - F9 sign-off
     - this fix, hierarchical
     - flat
   * - snoop hold FF / SS
     - -120.8 / -172.0 (2,336 pins)
     - +27.5 / +62.1
     - +15.0 / +44.1
   * - snoop setup FF / SS
     - +619.6 / +564.9
     - +455.9 / +306.2
     - +446.3 / +273.0
   * - credit hold FF / SS
     - +259.5 / +460.3
     - +95.9 / +201.8
     - +105.0 / +208.3
   * - credit setup FF / SS
     - +415.8 / +184.8
     - +564.1 / +418.9
     - +590.0 / +468.6
   * - controller scan inputs, hold FF / SS
     - -88.6 / -109.8 (16 pins)
     - +59.3 / +123.9
     - +53.4 / +119.2
   * - controller scan outputs, hold FF / SS
     - +253.9 / +439.0
     - +90.3 / +180.5
     - +94.2 / +179.1
   * - worst func hold FF / SS
     - -120.8 / -172.0
     - -93.1 / -65.9
     - -93.1 / -65.9

Of the 40,336 setup and hold checks that sign-off lists at each corner, only
those at the controller ports changed (4,784). All others are the same, and
so is every other port's slack. The worst hold is now the top's own, as flat
timing has it (``u_write_path/write_row[37]`` into ``g_bank[3].u_bank`` at
FF, ``u_checkpoint/discards`` at SS), because the top's hold is still
unrepaired. The snoop setup slack drops by 164 ps at FF and 259 ps at SS,
since the old reference let the controller launch that much early. The
``sdc``, ``constrained`` and ``exceptions`` checks of the same run pass, and
so does ``crossings`` in a second run (``--only crossings,clocks,slack --out
build/so_snoop2``), whose ``slack`` and ``clocks`` checks fail only in the items of
the pending rows. There the func hold is -65.9 ps at SS and -93.1 ps at FF, with 135 and
1,223 endpoints missing, where F9's sign-off had 2,485 at SS.

The hierarchical figures stay 12 to 18 ps above flat for snoop hold and 10
to 33 ps above for snoop setup, and below it for the credit. That comes from
the view, not from the reference. ``write_timing_model`` leaves out the
derates (a model written with them set to 1.0 is the same file) and works
from the ideal slew at the clock pin, while the top gives it 33 ps at FF and
60 ps at SS. Written with 33 ps at the pin, the FF view's tree becomes 120.3
to 156.3 ps (114.5 to 149.7 now) and the ``snp_addr[27]`` hold arc 94.2 and
104.1 ps (88.5 and 98.5 now).

Other ports at partition pins
-----------------------------

Besides the snoop inputs, ``snpN_credit`` and the ports of the three
``mc_clk`` scan chains of each partition meet a partition pin directly, and
they had the same fault. The credit and scan outputs were optimistic by 160
to 260 ps in hold, and the scan inputs missed hold at 16 pins at FF. All of
them now take the controller clock (table above). The ``core_clk`` chain of
each partition (``scan_in`` and ``scan_out`` bits 3, 7 and so on to 31)
meets a partition pin too. Its reference is a top register, because
``core_clk`` has registers at the top, but the mean leaves out the
partitions' own ``core_clk`` registers. Those ports read 5.6 ps (FF) and
6.4 ps (SS) above flat in hold (+17.7 against +12.1 and +49.0 against +42.6)
and 0.9 to 4.8 ps above in setup, so we left them as they are. The reset and
configuration pins carry bounds without clock latency and no budget.

Not run
-------

No flow stage was run and no view was rewritten, so the top's hold is still
unrepaired (``HOLD_SLACK_MARGIN = -1000``), and the mode file has not been
read by the flow's own clock stage. The shift mode, which times the same
pins with the functional views, was not examined. The sign-off checks other
than those named above were not run on this mode file. The top's figures
rest on typical-only SRAM models and are estimates.
