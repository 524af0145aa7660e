Hand-off views
==============

``make handoff`` collects what chip integration reads, in ``build/handoff``.
We built it on the signed-off partition and on a copy of run F11 of the top
(the trunk change routed on F10's placement). The final run rebuilds the
top and replaces every top file below.

What the hand-off holds
-----------------------

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - checked by
   * - ``wlr_part/wlr_part.lef``, ``wlr_part_{slow,typical,fast}.lib``
     - ``make views-part`` (``flow/common/views.tcl``), one corner a session
     - sign-off of the partition
   * - ``wlr_top/wlr_top.lef``, ``wlr_top_{slow,typical,fast}.lib``
     - the same script and target on the top's final database
     - not checked against flat timing
   * - ``wlr_*/6_final.{gds,v,spef}``
     - the flow's final stage
     - ``scripts/gds_merged.py`` on the top's GDS
   * - ``wlr_*/func.sdc``, ``shift.sdc``
     - the committed mode files
     - sign-off
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - ``scripts/mode_sdc.tcl``
     - a second session of the same script
   * - ``trunk/``, ``cken/``
     - ``make trunk-report``, ``make cken-report``
     - their own bad cases

The top's views come from the partition's own recipe. The top's config now
has a typical library list, and the views script reports the latency of
every clock with a port instead of the partition's two. It wrote the three
Liberty files and the LEF from F11 in 2.5 minutes on two threads. The top's
GDS of F11 holds 8 copies of ``wlr_part``, each with 256,178 cell instances
and 195,501 shapes of its own, so the partition's GDS is merged.

Resolved mode files
-------------------

The mode files take each port budget's reference from ``at_mean_arrival``
in the sign-off command's ``sdc.tcl``, which an integration flow does not
have. ``scripts/mode_sdc.tcl`` loads a level's final netlist and SPEF in
``sta`` with one corner's libraries, reads the mode file and runs
``write_sdc``. Every ``-reference_pin`` in the result is then replaced by the
reference's rising clock arrival on the delay's own side. A second session
reads the resolved file, refuses it if it still names ``sdc.tcl``,
``at_mean_arrival``, ``mean_clock_arrival``, ``clock_arrival`` or
``reference_pin``, and compares the worst setup and hold slack of the design
and of every port with the first session's. More than 1 ps apart fails.

Three things came out of the comparison while we wrote the script:

- OpenSTA takes an output delay's reference from the same side as the data,
  the late arrival for setup and the early one for hold. A register would
  get the opposite. Our first version used the register's side and missed
  by 16.6 ps (``core_clk``) and 41.6 ps (``mc_clk``) at the partition's
  outputs at SS. The required time in ``report_checks`` shows it, with
  the same ``core_clk (in)`` delay in launch and capture::

     889.00  889.00   clock core_clk (rise edge)
      10.36  899.36 ^ core_clk (in)
       2.21 1000.89 ^ u_read/log_row[200]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -500.00  473.89   output external delay

- A bound that ignores clock latency (``set_max_delay -ignore_clock_latency``)
  at an output takes no reference arrival, so ``wake`` and ``cfg_drop``
  came out 255.3 ps apart at SS. An output whose worst path on a side is
  such a bound, or that has no check on that side, now keeps its plain
  value (18 delays in the partition's functional mode, 682 in its shift
  mode). At inputs the bound subtracts the launch clock's arrival, so the
  resolved value gives the same slack there.
- In shift the kit's clock gates pass no rising edge while ``SE`` is 1, so
  the mean arrival left out every gated register, and the partition's shift
  hold read -36.8 ps at FF against sign-off's pass. Both sessions now set
  each gate's ``SE`` to 0 for the analysis, as the flat timing does, and the
  setting stays out of the file. The partition's shift reference at FF is
  then ``u_storage/g_entry[3].record[510]``, the register that sign-off's
  own session chose, and hold reads +5.3 ps there, as in sign-off.

Results
-------

Slacks in ps from ``sta`` with each level's ORFS SPEF and the kit's
Liberty. They serve the comparison only and are not sign-off's figures. The
top's slacks are from F11 and rest on typical-only SRAM models, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - resolved delays
     - worst setup / hold, mode file
     - worst setup / hold, resolved
     - slacks compared, largest difference
   * - ``wlr_part`` func SS
     - 1,886
     - 38.9 / 28.8
     - 38.9 / 28.8
     - 1,593, 0.000
   * - ``wlr_part`` func TT
     - 1,886
     - 137.5 / 14.2
     - 137.5 / 14.2
     - 1,593, 0.000
   * - ``wlr_part`` func FF
     - 1,886
     - 187.6 / 5.3
     - 187.6 / 5.3
     - 1,593, 0.000
   * - ``wlr_part`` shift SS
     - 1,886
     - 119.3 / 28.8
     - 119.3 / 28.8
     - 961, 0.000
   * - ``wlr_part`` shift TT
     - 1,886
     - 192.6 / 14.2
     - 192.6 / 14.2
     - 961, 0.000
   * - ``wlr_part`` shift FF
     - 1,886
     - 233.0 / 5.3
     - 233.0 / 5.3
     - 961, 0.001
   * - ``wlr_top`` func SS (F11)
     - 730
     - -449.8 / -52.7
     - -449.8 / -52.7
     - 5,550, 0.000
   * - ``wlr_top`` func TT (F11)
     - 730
     - -194.4 / -46.2
     - -194.4 / -46.2
     - 5,550, 0.000
   * - ``wlr_top`` func FF (F11)
     - 730
     - -125.3 / -41.0
     - -125.3 / -41.0
     - 5,550, 0.000
   * - ``wlr_top`` shift SS (F11)
     - 5,610
     - 91.6 / -63.5
     - 91.6 / -63.5
     - 5,532, 0.000
   * - ``wlr_top`` shift TT (F11)
     - 5,610
     - 193.7 / -51.4
     - 193.7 / -51.4
     - 5,532, 0.001
   * - ``wlr_top`` shift FF (F11)
     - 5,610
     - 246.0 / -62.6
     - 246.0 / -62.6
     - 5,532, 0.001

Each session picks its own reference, so the numbers differ by corner. At
SS the partition's functional ports count from ``u_read/log_row[200]``
(``core_clk``, 95.3 ps early, 111.9 ps late) and
``u_storage/g_entry[5].record[427]`` (``mc_clk``, 213.7 and 255.3 ps). The
top's count from ``u_packer/entry_data[2][265]`` (``core_clk``, 467.1 and
538.9 ps, F11) and ``u_rx_fifo/entry[2][15]`` (``lnk_clk``, 148.6 and
174.9 ps, F11). The controller clocks of the top's functional mode are
virtual and already plain numbers.

``make handoff-case`` shows the checks failing on bad inputs. With the
reference dropped and its arrival with it
(``tests/cases/sdc_dropped_reference.tcl``), the partition's functional
mode at SS reads a worst hold of -183.9 ps against 28.8 ps, and 1,577 slacks
differ. A file that still sources the helper
(``tests/cases/sdc_helper_left.sdc``) is refused, and so is a top GDS whose
``wlr_part`` is an empty cell (``tests/cases/gds_empty_part.py``).

Top LEF
-------

The tool's LEF of the top obstructed M1 to M9 and Pad over the whole die.
``write_abstract_lef -bloat_occupied_layers`` covers every layer that holds
a shape of the block, and it counts the block's own obstructions, among them
the keep-out's 30 by 30 um obstruction on every routing layer of the kit.
With the keep-out's obstructions on M8, M9 and Pad deleted from a copy of
the floorplan, the tool's LEF obstructs only up to M7.

``make handoff-lef`` now writes the hand-off LEF without the obstructions
above ``MAX_ROUTING_LAYER`` (M7), after ``scripts/handoff_lef.tcl`` has found
no wire, via, special wire, pin, fill shape or obstruction of the top above
M7 and no master pin or obstruction there. ``handoff-files`` runs it in
place of copying the tool's LEF. We ran it on copies of the top's
``2_floorplan.odb`` and ``3_place.odb`` from a sign-off build that had not
yet routed the top, with a LEF written from each by the same command as the
views script. Neither database is routed, so the wire part read no wires
there. It was also run on a copy of that build's routed partition
(``6_final.odb``, 21,183 nets with wires, in 2.5 s). With the partition's
own limit of M5 it passed, and with M4 it failed on the M5 wires and
straps, as it must.

.. list-table:: Top, placement copy
   :header-rows: 1

   * - item
     - result
   * - special wires read
     - 153,063 shapes, none above M7
   * - keep-out obstructions left out
     - M8, M9, Pad
   * - highest layer of the masters
     - ``wlr_part`` M5, the three SRAMs M4, 165 cell masters M2
   * - hand-off LEF obstructions
     - M1 to M7 (and the implant layers), over the whole die
   * - read back
     - 235.170 by 402.840 um, 2,830 pins, 3,382 shapes, as written

``make handoff-lef-case`` ran on the floorplan copy and passed. With an M8
``VDD`` strap across the die and a wire that leaves M7 through a ``VIA78``
(``tests/cases/lef_m8_route.tcl``), the step reports::

   FAIL wires: 1 on M8, first lef_case_m8
   FAIL vias: 1 on M8, first VIA78 in lef_case_m8
   FAIL vias: 1 on V7, first VIA78 in lef_case_m8
   FAIL swires: 1 on M8, first VDD (0.000 201.420) (235.170 201.964)

With every M4 pin moved to a layer that the kit lacks
(``tests/cases/lef_unknown_layer.sed``), the LEF reader only warns, and the
step fails on ``FAIL lef/shapes: 974 shapes read, 3382 written``. Neither
case leaves a LEF behind.

Not run
-------

- ``make handoff`` itself, since it rebuilds both levels. We ran its first
  part, ``handoff-files``, on the partition and the copy of F11, where it
  passed in 8.5 minutes on two threads. ``handoff-reports`` was not run, because the
  four flat sessions of the trunk report need more than our two threads and
  8 GB. The cken report's target is not on this branch, so its line was
  seen only to skip.
- The top's views were not compared with flat timing, and no sign-off check
  reads them.
- ``make handoff-lef`` has not run on a routed top, because none of the
  current flow was at hand. Its wire and via part has read only the
  partition's routed database and the bad case.
- The resolved files were read only in OpenSTA. Another tool may treat an
  output delay's reference differently, which is why the files give plain
  numbers.

Run M6
------

``make handoff-files HANDOFF_JOBS=4`` and ``make handoff-reports`` ran on
the final databases of run M6 in its clone. The target ``make handoff``
itself was not called, because its prerequisite ``final-top`` would write
the partition's views again and rebuild the top (README, Status). The LEF
step passed (nothing of the top above M7), the merged GDS holds eight
``wlr_part`` copies with 256,178 cell instances each::

    gds: 8 wlr_part copies, each with 256178 cell instances and 195501 shapes of its own
    PASS gds

Every mode and corner of both levels was resolved and compared within
0.001 ps of the mode file (limit 1 ps), and the trunk and cken reports were
written into the hand-off. The top in the hand-off is not signed off.

Run M7
------

``make handoff-files`` and ``make handoff-reports`` ran on the final
databases of run M7 in its clone at 744a639, after the top had been
finished from the first ECO stage's database (``runs/wlr_top_closure.rst``).
``make handoff`` itself was not called, for the reason given under M6. The
LEF step passed (nothing of the top above M7; 2,830 pins and 3,382 shapes
read and written, M8, M9 and Pad open), and the merged GDS holds eight
``wlr_part`` copies::

    gds: 8 wlr_part copies, each with 256178 cell instances and 195501 shapes of its own
    PASS gds

Every mode and corner of both levels was resolved and compared within
0.001 ps of the mode file (limit 1 ps). The top's views give the clock tree
paths of ``doc/integration.rst`` (core_clk 433.8 / 574.9 ps at SS). The top
in the hand-off is not signed off.
