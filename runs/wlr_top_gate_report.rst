Regional gates and enables on the routed top
============================================

The trunk report named only the earliest and latest gate pin and the latest
leaf of each domain, so a gate pin spread or a core skew could not be traced
to the gate behind it. The enable paths had their own path group, ``cken``,
but only its worst slack appeared in the flat timing. We extended
``scripts/trunk_report.tcl`` with a table for each regional gate and wrote
``scripts/cken_report.tcl`` (``make cken-report``), and ran both on run F11
(both levels' ``6_final.v`` and ``6_final.spef`` read flat, one session at a
time, func and shift at SS and FF). An excerpt is in
``runs/wlr_top_trunk_report.txt``. The SRAM models are typical only, so
every figure is an estimate.

Gates and their leaves
----------------------

For each gate the report gives the late arrival at its clock pin, the
earliest and latest register behind it, and the SRAM clock pins apart. The
transmit FIFO's write clocks launch nothing, so the trunk walk did not count
them as leaves. They are now listed under the packer gate and stay out of the
insertion, skew and gated share figures, which are unchanged.

.. list-table::
   :header-rows: 1

   * - gate (F11, func, SS)
     - gate pin (ps)
     - registers behind it (ps)
     - SRAM clock pins (ps)
   * - ``g_part_gate[0]`` to ``[5]``
     - 262.9 to 267.2
     - 537.7 to 552.2, 7.5 within each partition
     -
   * - ``g_part_gate[6]``, ``[7]``
     - 285.4, 279.7
     - 564.7 to 572.2, 556.1 to 563.6
     -
   * - ``u_bank_gate``
     - 262.2
     - 493.0 to 534.2 (984)
     - 513.7 to 537.8 (12 bank macros)
   * - ``u_packer_gate``
     - 240.4
     - 527.8 to 578.0 (4,331)
     - 550.4 to 554.8 (4 write clocks)
   * - ungated
     -
     - 496.9 to 565.1 (973)
     -

The gate pin spread (45.0 ps SS) lies between the packer gate, earliest in
every run since B2, and the gates of ``u_part6`` and ``u_part7``, the
southern two of the west column, which come 12 to 18 ps after the other six partition gates. Behind the gates
the partitions add only their own 7.5 ps. The core skew (85.0 ps SS) runs
from the bank gate's earliest register to the packer's latest, and the packer
tree alone spreads over 50.2 ps. In shift the same gates come 53.7 ps later
at SS and the table keeps its shape.

Enables
-------

Each enable register sits on the ungated root, and its output reaches the
gate's ``ENA`` through the inverter that follows the flop's ``QN``. The bank
enable also passes a ``BUFx12f`` that the flow inserted
(``u_bank_gate/wire18436``), so it stands at the limit of two cells.

.. list-table::
   :header-rows: 1

   * - figure (F11)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup slack, worst (ps)
     - +280.4 packer
     - +534.9 bank
     - +9,381.4 packer
     - +9,635.9 bank
   * - hold slack, worst (ps)
     - +305.2 ``g_part_gate[0]``
     - +166.6 ``g_part_gate[4]``
     - +305.2
     - +166.6
   * - launch at the register, setup (ps)
     - 522.8 to 560.6
     - 328.7 to 358.1
     - 576.6 to 614.3
     - 359.1 to 388.5
   * - capture at the gate, setup (ps)
     - 207.8 to 245.5
     - 138.8 to 172.3
     - 254.1 to 291.8
     - 164.9 to 198.4
   * - cells between register and ``ENA``
     - 1, bank 2
     -
     -
     -
   * - distance register to gate (um)
     - 2.1 to 43.7, bank 138.8
     -
     -
     -

The launch comes about 300 ps after the capture edge at SS, as the plan
expects of a leaf against a tap, and still leaves 280 ps. The bank's enable
register stands at (107.2, 165.4) um, south of the bank gate at (117.7,
293.6) um, 138.8 um away by Manhattan distance, within the 180 um the plan
allows. The hold slack is the same in both modes at each corner. We take this to
be the clock reconvergence pessimism removal, which leaves only the
branches below the shared trunk, and those are the same in shift.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (run, source)
     - after (F11, this commit)
   * - core insertion, skew, gate pin spread SS
     - 578.0, 85.0, 45.0 (F11, ``wlr_top_trunk_route.rst``)
     - 578.0, 85.0, 45.0 (unchanged)
   * - shift leaf spread SS / FF
     - 127.5 / 92.7 (F11)
     - 127.5 / 92.7 (unchanged)
   * - ``cken`` setup SS / hold FF
     - +312.3 / +166.4 (F9, ``make flat-timing``)
     - +280.4 / +166.6
   * - enable depth and distance
     - not checked
     - 2 cells and 138.8 um at most

Checks and bad cases
--------------------

``make cken-report`` fails on a negative slack, an enable more than two cells
from its register or reached from anything but an enable register, an
enable register behind a gate, a distance above 180 um, or a ``cken`` group
of other than ten endpoints. It is in ``make checks`` and in ``make
handoff``. ``make cken-case`` puts three buffers ahead of the ``ENA`` of
``g_part_gate[3]`` and moves the bank gate 400 um in the places file, and the
report must name exactly those two::

   FAIL cken depth: u_clock_ctrl/g_part_gate[3].u_gate/u_icg ENA is 4 cells from its enable register, limit 2
   FAIL cken distance: u_clock_ctrl/u_bank_gate/u_icg 538.8 um from u_clock_ctrl/bank_clock_on$_DFF_P_, limit 180

Not run or not checked
----------------------

- ``make checks`` and ``make handoff`` were not run as a whole. Each report
  ran through its own target with ``FLAT_RUNS`` set to one mode and corner.
- The distance is between cell centres and by Manhattan distance, not
  along the routed net.
- The flat sessions read the shift gates with ``SE`` held at 0 by
  ``flat_load.tcl`` (``wlr_top_precedence.rst``), so the shift ``cken``
  slack is that of an analysis with the gates' test pins released.
- The L7 flow and the final run were not read.
