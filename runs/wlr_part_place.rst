Partition placement
===================

This run takes ``wlr_part`` at ``XFIFO_DEPTH`` 6 from RTL to detailed
placement, with scan flops, the RTL's ten clock gates and the ``func`` mode
file. It is the first partition run past the floorplan. The RTL is at commit
4771c73, the build folder is ``build/wlr_part`` (4 threads), and the figures
come from ``make place-part report-part``, ``make ci-flow`` and
``signoff run signoff/wlr_part.toml --early`` on the placed database.

.. image:: wlr_part_place.png
   :width: 240

Cells are coloured by unit. The snoop pins are on the east edge and the
``log_*`` pins at the south end of the west edge, so capture sits east and the
read side south-west, with the FIFO storage between them.

Floorplan failure and fix
-------------------------

Earlier runs stopped in ``2_2_floorplan_macro`` while reading the SDC that
OpenROAD had written after the floorplan::

    [WARNING STA-0101] object '889.0000' not found.
    [WARNING STA-0471] no valid objects specified for -from.
    [ERROR STA-0560] set_false_path -from missing value.

The SDC itself was sound. The scan swap rebuilt every DFFHQN as SDFH after the
constraints had been read, and destroying a flop also emptied each exception
that named it. ``write_sdc`` then wrote those crossing bounds with no ``-from``
objects, and the next stage read the bound as the object list. We moved the
swap to the synthesis stage (``POST_SYNTH_TCL``) and read the SDC again on the
scan netlist (``sta::clear_sta``, ``read_sdc``), so ``1_synth.sdc`` and every
later copy carry every exception (28 in the early sign-off's count).

Check_setup then reported the Gray drop count, ``wake`` and the scan ports as
missing port delays, and the first and last flop of each chain as
unconstrained. They now have port delays on their own clocks (the drop count
and ``wake`` keep their 300 ps bound), and the scan ports have a ``func``
budget in ``signoff/wlr_part.toml``.

Results
-------

Clocks are ideal at placement, so the slack leaves out skew and insertion.
Setup is at SS, hold at FF unless named.

.. list-table::
   :header-rows: 1

   * - path group
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - margin to the 5% goal
   * - ``core_clk`` (889 ps)
     - +83.6
     - 0
     - +14.0
     - met, 9.4% of the period to spare
   * - ``mc_clk`` (1,250 ps)
     - +375.9
     - 0
     - -0.5 (105 endpoints, -25.2 total)
     - met
   * - ``cken`` (clock gate enables)
     - +498.7
     - 0
     - +41.5
     - met
   * - path delay (crossings, resets, ``wake``)
     - +170.0
     - 0
     - not checked (false path for hold)
     - met

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - stage reached
     - ``2_1_floorplan``
     - ``3_place``
   * - exceptions in the flow's SDC
     - those naming flops written without objects
     - 28, all matched
   * - cells (placed, with port and repair buffers)
     - 17,559 after synthesis
     - 18,732
   * - flops (scan / reset synchronizer)
     - 5,503 / 8
     - 5,503 / 8
   * - cell area
     - 3,081 um2 with scan flops
     - 3,124 um2
   * - core, die
     - not drawn
     - 57.672 x 92.340 um (171 row pairs), 59.832 x 94.500 um
   * - utilization (cells and taps over the core)
     - 57.9% at the floorplan
     - 58.7%
   * - SLVT share
     -
     - 11.7%
   * - global placement overflow
     -
     - 0.0999 (target 0.1), final congestion 0.84
   * - scan chains
     - none
     - 1,701, 1,701 and 1,702 flops on ``mc_clk``, 399 on ``core_clk``

Worst paths
-----------

- ``core_clk``: ``ep_toggle`` (500 ps input delay) through seven gates of the
  epoch-pending and discard logic to ``u_read/ep_discard[4]``, 746 ps arrival
  against 829 ps required. If this closes below 5% once the tree is built, the
  fix is in ``rtl/part/wlr_part_read.v``: register ``ep_toggle`` on entry and
  form ``epoch_pending`` from the registered copy, at one core cycle of
  checkpoint latency.
- ``mc_clk``: ``snp_valid`` (560 ps input delay) through the credit count to
  ``u_write/controller_credits[1]``, 376 ps to spare.
- ``cken``: ``snp_valid`` straight to the capture gate's ``ENA``, 499 ps to
  spare. The storage entry enables come from the reset synchronizer and the
  one-hot write slot through four gates, 812 ps to spare.
- Hold: ``snp_data[51]`` reaches its capture flop through one port buffer
  (-0.5 ps with ideal clocks), as do the other snoop bits whose budget allows
  a minimum input delay of zero. Hold repair after the clock tree covers them,
  together with the chain hops (``wlr_part_cts.rst``).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make ci-flow`` (``check_placed.tcl`` on ``3_3_place_gp.odb``)
     - pass: SDC matches every object, check_setup clean, supplies connected
   * - ``scripts/check_floorplan.tcl`` on ``3_3_place_gp.odb``
     - FLOORPLAN PASS
   * - ``make floorplan-case`` (a snoop pin moved to the inner edge, chain 0
       cut before ``scan_out[0]``)
     - fails as it must, on ``pins/snoop`` and ``scan/chain0`` only
   * - ``make placed-case`` (one supply pin disconnected, one bound to a
       synchronizer that does not exist)
     - fails as it must, on both
   * - ``signoff --early`` on ``3_place.odb`` and on ``3_3_place_gp.odb``
     - SIGNOFF PARTIAL: lock, placement, sdc, constrained and exceptions pass

Not run or not checked: clock tree, routing, parasitics and every sign-off
check after placement. The ``shift`` mode was read by the early sign-off only
and has not been timed on the layout. The partition holds no macro, so the
macro part of ``check_placed.tcl`` has not yet been seen to fail.
