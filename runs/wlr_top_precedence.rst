Exception precedence and mode constants
=======================================

The top's mode files cover some paths with two exceptions and rely on
``test_mode`` and ``scan_en`` reaching the root muxes, the regional gates and
the scan flops by propagation. We read the routed top of run F11 with
``scripts/precedence.tcl`` (``make precedence``) and took the binding
exception and the logic values from the tool's own reports. The rules are
those of the PrimeTime User Guide, sections "Exception Order of Precedence"
and "Case and Mode Analysis". The installed ``sta`` (OpenSTA 3.1.0, also in
``openroad`` 26Q2) has no ``report_exceptions``, so each overlap is shown by
``report_checks -format full_clock_expanded`` on a path that both exceptions
cover, and each constant by ``sta::pin_sim_logic_value`` and
``sta::pin_case_logic_value`` (the values that ``report_constant`` prints).

The script reads the top twice for each mode:

- view: the top's ``6_final.odb`` in ``openroad`` with the partition's
  Liberty view and the top's ``6_final.spef``, as sign-off reads the top.
- flat: both levels' netlists and SPEF in ``sta`` through
  ``scripts/flat_load.tcl``, as the flat timing and the trunk report read
  them. There the CROSSINGS bounds of the partition's mode file are read
  once more for each copy, with each ``-from`` port turned into ``-through``
  the copy's pin.

The SRAM models are typical only, so the slacks below are estimates. Only
the binding bound matters here.

Overlapping exceptions
----------------------

The guide ranks the path specifications as ``-from`` pin, ``-to`` pin,
``-through``, ``-from`` clock and ``-to`` clock, and an exception that has a
higher one wins on the paths that both cover. The installed timer uses the
same ranking, and the write order of the commands plays no part in either.

.. list-table::
   :header-rows: 1

   * - paths
     - exceptions that cover them
     - read
     - binding, from the tool
     - slack (ps, SS)
   * - ``core_rst_n`` to ``u_part0/core_rst_n``
     - 889 ps ``-from`` ports, 489 ps ``-from`` ports ``-to`` partition pins
     - view
     - 489 (the ``-to`` pin decides)
     - +91.6
   * - ``mc_rst_n3`` to ``u_part3/mc_rst_n``
     - same
     - view
     - 489
     - +495.8
   * - ``core_rst_n`` to ``u_core_reset_sync``
     - 889 ps only
     - view and flat
     - 889
     - +608.4
   * - ``core_rst_n`` through ``u_part0/core_rst_n`` to its synchronizer
     - 889 ps ``-from`` ports, partition's 400 ps ``-through`` the pin
     - flat
     - 889 (the ``-from`` port decides)
     - +375.5
   * - ``ep_toggle`` through ``u_part0/ep_toggle`` to ``mc_clk0``
     - 500 ps ``-through`` pin ``-to`` clocks ``mc_clk*``
     - view
     - 500
     - +203.3
   * - same, hold
     - false path ``-hold -through`` pin ``-to`` clocks ``mc_clk*``
     - view and flat
     - false path ("No paths found")
     -
   * - ``ep_toggle`` through ``u_part0/ep_toggle`` to ``core_clk``
     - none (the bound names ``mc_clk*`` only)
     - view and flat
     - setup at 889 ps and hold
     - +106.8 view, +44.6 flat, hold +378.5 view
   * - ``ep_toggle`` through ``u_part0/ep_toggle`` to ``u_epoch_sync``
     - 500 ps ``-through -to`` clocks, partition's 1250 ps ``-through -to``
       cells
     - flat
     - 1250 (the ``-to`` cells decide)
     - +680.1
   * - ``cfg_toggle`` through ``u_part0/cfg_toggle``
     - 500 ps ``-to`` partition pins, partition's 1250 ps ``-through -to``
       cells
     - view: 500, flat: 1250
     - as read
     - +387.7 view, +880.8 flat

From the view read of func::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by core_clk)
    489.0  489.0   max_delay
     85.7  574.7   library setup time
            91.6   slack (MET)

   Startpoint: u_checkpoint/ep_toggle$_SDFFE_PN0P_
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by mc_clk0)
    500.0  500.0   max_delay
    140.4  640.4   library setup time
           203.3   slack (MET)

   Startpoint: u_checkpoint/ep_toggle$_SDFFE_PN0P_
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by core_clk)
      0.0    0.0   clock core_clk (rise edge)
    889.0  889.0   clock core_clk (rise edge)
   -177.5 1085.6   library setup time
           106.8   slack (MET)

From the flat read of func::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_part0/u_core_reset_on_mc/stage2$_DFF_PN0_
    889.0  889.0   max_delay
     22.7  911.7   library recovery time
           375.5   slack (MET)

   Startpoint: u_checkpoint/ep_toggle$_SDFFE_PN0P_
   Endpoint: u_part0/u_write/u_epoch_sync/stage1$_DFF_P_
   1250.0 1250.0   max_delay
    -25.5 1224.5   library setup time
           680.1   slack (MET)

Every overlap binds as the comments in the mode files say. The two reads
check different shares of the same budget:

- In the view read the top's shares bind at the partition pins (489 ps for
  the resets, 500 ps for ``ep_toggle`` and the configuration pins).
- Read flat, a partition pin ends no path, so the top's ``-to`` bounds at
  those pins match nothing. The whole crossing then takes the larger bound
  from the top's register or port, which includes the top's share (889 ps
  for a reset, 1250 ps for ``ep_toggle`` and ``cfg_toggle``). The
  partition's 400 ps reset share loses to the top's port bound, as the guide
  ranks them. Had it bound, the reset path through ``u_part0`` (536.2 ps
  from the port) would have failed by 113.5 ps against a budget that is not
  its own.

In shift only the reset overlap exists, and the view read gives the same
489 ps binding (+220.8 ps SS at ``u_part0/core_rst_n``, +624.5 ps at
``u_part3/mc_rst_n``).

Mode constants
--------------

The script walks from each port through buffers and inverters to every pin
it reaches and reads the value there and whether a constant was set on that
pin itself. With the mode files alone (view read) every pin takes its value
from the port by propagation, and no pin carries a direct constant:

.. list-table::
   :header-rows: 1

   * - port
     - pins reached
     - func
     - shift
     - direct constants
   * - ``test_mode``
     - gate ``SE`` (10)
     - 0
     - 1
     - none
   * - ``test_mode``
     - root mux ``B`` of the AND (10), ``A2`` of the AO21 behind the inverter (10)
     - 0, 1
     - 1, 0
     - none
   * - ``test_mode``
     - partition pins (8)
     - 0
     - 1
     - none
   * - ``scan_en``
     - scan flop ``SE`` at the top (7,292)
     - 0
     - 1
     - none
   * - ``scan_en``
     - partition pins (8)
     - 0
     - 1
     - none

Read flat in shift, the ten gates' ``SE`` pins show 0 with a direct 0
(``case=0``) against ``test_mode`` at 1. That is ``flat_load.tcl``, which sets
them so that the rising edge of ``scan_clk`` passes the gates in the flat
analysis. The walk stops at the partition pins, so the partitions' own gates
and scan flops are not listed in the flat read.

The guide's rules for case values were checked as follows:

- A direct value wins over a propagated one. ``make precedence-case`` reads
  ``func.sdc`` with a constant of 1 left on ``u_packer_gate/u_icg/SE``. The
  tool takes the 1 against ``test_mode`` at 0 and gives no warning there,
  which is the hazard the guide describes. The flat shift sessions of the
  trunk and ``cken`` reports do warn (``Warning 1521: propagated logic value
  1 differs from constraint value of 0``) on each of the 90 ICG ``SE`` pins
  that ``flat_load.tcl`` sets, so the warning cannot be relied on. The script
  fails on the case::

     FAIL precedence: test_mode: direct constant on gate SE u_clock_ctrl/u_packer_gate/u_icg/SE=1 overrides the propagated value
     FAIL precedence: test_mode: 1 gate SE pins at 1 against the port's 0

- The later of two values on one object wins, and a case value wins over a
  tie cell's constant. At the end of each session the script sets
  ``test_mode`` to the other value and a tied ``SETN`` pin to 0, and reads
  both back. The tool warns only in the second case::

     case order: test_mode set 0 by the mode file, then 1, reads 1
     [WARNING STA-1521] propagated logic value 1 differs from constraint value of 0 on pin u_clock_ctrl/g_mc_reset[0].u_sync/stage1$_DFF_PN0_/SETN.
     case order: u_clock_ctrl/g_mc_reset[0].u_sync/stage1$_DFF_PN0_/SETN tied to 1, case 0, reads 0

The installed timer ordered every case as the guide does, so the mode files
are unchanged, and sign-off's ``sdc``, ``constrained``, ``exceptions`` and
``crossings`` checks were not rerun.

The gates in shift
------------------

One behaviour of the timer falls outside the guide's rules. The kit's ICG
views give the ``CLK`` to ``GCLK`` arc in three parts: a falling arc when
``ENA + !ENA*SE`` holds, a falling arc when ``!ENA*!SE`` holds, and a rising
arc with no condition. Once ``SE`` is 1 by propagation, the first condition is
known true, and the tool then takes the unconditional arc for a default arc
and disables it, so no rising edge passes the gate. The script lists the
clock arrivals at each gate's output. In the view read of shift, which takes
``shift.sdc`` alone as sign-off does, every gate has the falling edge only::

   gate output u_clock_ctrl/g_part_gate[0].u_gate/u_icg/GCLK SE 1  clock rise none fall 5364.6
   gate output u_clock_ctrl/u_packer_gate/u_icg/GCLK        SE 1  clock rise none fall 5361.2

In func, with ``SE`` at 0, the same gates pass both edges (``u_packer_gate``
rise 290.4 ps SS), and so they do read flat in shift, where ``SE`` is
released (``g_part_gate[0]`` rise 337.6 ps SS). A probe session on the same read found no path to the
packer's ``D`` pins in shift.

No mode file change can fix this without a direct constant on the gates'
``SE`` pins, which the guide warns against and which would misstate the
tester's setup. We keep the mode files as they are and the analysis-only
override in ``flat_load.tcl``. Note that sign-off's shift sessions then time
no rising-edge path into the 8,551 gated core leaves, and only the flat
trunk report and flat timing cover them.

Not run or not checked
----------------------

- ``make precedence`` ran on F11 only. The final run reruns it.
- The precedence sessions read SS only. Neither the binding exception nor
  the constants depend on the corner.
- The partitions' own overlaps (each crossing's bound against its hold
  false path) were not reported. Their bounds and false paths name exactly
  the same objects and differ in the check, so they do not overlap.
- The propagated-value order of the guide (0 before static before 1) applies
  only where two constants meet on one net, which no net here has, and was
  not exercised.
- Sign-off's shift coverage of the gated leaves was read from this script
  and a probe session in the same read, not from sign-off's own reports.
