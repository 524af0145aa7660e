Integration notes
=================

Opotiki-WLR is delivered as the top ``wlr_top`` with eight copies of the
hardened partition ``wlr_part`` inside it. Chip integration sees the top's
ports only (``interface.rst``).

Placement at the chip
---------------------

- The block is tall, 235.170 by 402.840 um (94,736 um2), and must be placed with its east
  edge facing controllers 0 to 3 and its west edge facing controllers 4 to 7,
  since each snoop port sits beside its partition.
- The link PHY connects at the south edge, with ``core_clk``, ``lnk_clk``,
  ``scan_clk``, ``core_rst_n`` and ``lnk_rst_n``. The checkpoint sideband and
  the test ports are on the north edge.
- The 30 by 30 um keep-out on the spine's centre line, a third of the way up,
  is reserved for the chipset's thermal sensor and process monitor. The block
  puts no cell and no wire in it on any layer.

Clocks and resets
-----------------

- ``core_clk`` comes from the chipset PLL, ``mc_clkN`` from controller N and
  ``lnk_clk`` from the link PHY. They are asynchronous to each other, and the
  block synchronizes every crossing itself.
- Each reset may be asserted alone at any time. Its effects are in the
  specification (``spec.rst``, Resets). Asserting ``core_rst_n`` and
  ``lnk_rst_n`` together also clears the generation.
- ``test_mode`` is static. With it at 1, every root mux takes ``scan_clk``.
- The controller budgets count from the mean ``mc_clkN`` arrival at the
  registers of ``u_partN``. With the partition read as its view, the
  functional mode file times controller N's snoop, credit and scan ports
  against the virtual clock ``mc_clkN_controller``. Its source latency is the
  clock's arrival at ``u_partN/mc_clk`` plus the middle of the view's own
  tree, derated as the rest of the design. Read flat, the same file takes
  the mean from the registers themselves.

Power
-----

- The top's grid uses M6 and M7 over the whole die and is fed from above on
  M7. The partition's supply pins are M5 straps, reached from the top in a
  macro grid.
- The static IR-drop budget of 3% per rail is shared as 1.0% inside the
  partition and 2.0% at the top.

Status
------

``make handoff`` collects the hand-off views in ``build/handoff``: the
partition's LEF and its slow, typical and fast Liberty views (each written in
a session of its own corner), both levels' GDS, netlists and SPEF, the mode
files (``func``, ``shift``) and the trunk report. The partition signs off and
the top does not yet. The state of each level is in the README and
``signoff/pending``.
