Top bench at a release
======================

At a release ``signoff`` counts only the level's own bench, so the
partition's extra bench (``tb/wlr_part_tb.sv``) no longer helps its mutant
figure. We ran the mutant check on both levels at commit e4d3bf5 as a release
would see it, and changed how the ``latency`` run finds the bank write.

Mutants
-------

``signoff run --release`` refuses ``--only``, so we ran
``signoff run CONFIG --only mutants`` with its own ``--out``. The top has no
extra bench and its run is the release figure as it stands. For the
partition we ran once with ``signoff/wlr_part.toml`` and once with a copy in
the build folder that leaves out the ``[[extra_bench]]`` table. Both draw the
same mutants, since the draw depends on the RTL and the seed only.

.. list-table::
   :header-rows: 1

   * - level
     - benches
     - all (bar 85%)
     - control (bar 70%)
   * - ``wlr_top``
     - top bench
     - 29 of 30 (96.7%), 2 proved equivalent
     - 20 of 20
   * - ``wlr_part``
     - top bench and ``wlr_part_tb``
     - 28 of 30 (93.3%), 1 proved equivalent
     - 20 of 20
   * - ``wlr_part``
     - top bench only, as at a release
     - 26 of 30 (86.7%), 1 proved equivalent
     - 19 of 20 (95.0%)

Both levels meet the release bars with the top bench alone. The survivors
at a release are these:

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - mutant
     - level
     - change
     - why no port of the top shows it
   * - 29
     - top
     - ``wlr_packer.v:459``, the reset and flush of ``term_valid`` lost
     - equivalent. Every flush (``lnk_down``) and packer reset lasts at least
       two ``packer_clk`` edges, and the gate stays open for them because
       ``term_valid`` holds ``busy``. The first edge clears ``flit_valid``
       and ``wr_valid``, so ``advance`` is 1 and the second edge loads the
       cleared ``flit_valid`` into ``term_valid``, while the flush still
       holds ``wr_valid`` at 0. A stale term can update ``crc_state``, but
       every frame after a flush starts from ``term_init``.
   * - 1
     - partition
     - ``wlr_part_read.v:133``, ``log_valid`` inverted
     - not visible. ``wlr_top`` connects ``log_valid`` of each partition to
       nothing, and the arbiter times rows from its own grant.
       ``wlr_part_tb`` catches it at the partition's port.
   * - 5
     - partition
     - ``wlr_part_capture.v`` beat gate enable stuck at 1
     - equivalent. ``beat_address`` and ``beat_data`` then load in idle
       cycles too. They are read only through ``beat_0``, ``beat_1`` and
       ``keep``, which need ``beat_valid``, and ``beat_valid`` is 1 only
       after an edge on which both designs loaded the same beat. The CRC
       register loads every cycle in both designs, and the value written
       with a record comes from beat 1 of that record.
   * - 9
     - partition
     - ``wlr_part_config.v:36``, ``!mc_reset_n`` inverted in ``load``
     - allowed by the interface. The copy follows ``cfg_range`` on every
       cycle out of reset and takes a new set two ``mc_clk`` edges before
       the synchronized toggle would. The top changes the bus only at a
       toggle, as one set, so each line is still filtered by the old or the
       new set, and the interface leaves that choice free while a write
       crosses. After an ``mc`` reset the copy loads on the first edge, the
       same edge on which the first beat is captured.
   * - 24
     - partition
     - ``wlr_part_write.v:80``, ``mc_reset_n`` lost from ``write_enable``
     - equivalent for a controller that keeps to its credits. A line that is
       complete as the ``mc`` reset starts is written into the FIFO entry
       under ``write_slot``, but the reset branch still returns the pointer
       and ``write_gray`` to the first entry. Credits reserve that entry for
       the line, so it holds no unread record, and the core side flushes
       and writes it again before it is read.
   * - 107
     - partition
     - ``wlr_part_config.v:36``, ``toggle_seen`` stuck at 1 in ``load``
     - allowed by the interface. With the synchronized toggle at 0 the copy
       follows the bus, and at 1 it loads only in a reset. A set published
       with the toggle rising is taken two edges early, and one published
       with the toggle falling on time, so again only the free choice of
       the old or the new set is affected.

Mutants 9 and 107 could be caught by a case that fixes the ``mc_clk`` edge
on which a new set applies, counted from the link packet. Such a case would
also fail a correct design that applies the set one edge earlier, which the
interface allows, so we did not write it. ``wlr_part_tb`` keeps catching both
at the partition's ports, where ``cfg_range`` can change without a toggle.
Mutants 29, 5 and 24 are argued by reading the RTL only. Sign-off's prover
did not settle them within its time.

First beat latency
------------------

The bench may not reach inside the design, so it cannot watch the bank
write itself. It finds the bank write from the ``lnk_clk`` edge that takes
the record's first data flit, nine core cycles and then five link cycles
later. Two of every nine ``core_clk`` edges share their link window with a
neighbour, and the bench then took the later edge. In the run at e4d3bf5 the
figure of 13.06 came from such a probe on channel 5::

    channel 5: beat 0 at 2081.382 ns, first data flit taken at 2106.012 ns, bank write at 2092.994 ns, 13.06 core cycles
    channel 5: two core_clk edges fit the link window, so the bank write may be one cycle earlier
    6 of 8 probes have a single possible transmit FIFO write edge

The ``latency`` case now sends an ambiguous probe again, after 250 ns and a
random part of the 8 ns over which the link and core edges repeat their
pattern, and counts only probes with a single possible bank write edge. It
fails a channel that stays ambiguous for eight probes. The largest first
probe estimate, with the later edge, is printed as a cross-check, and
``FIGURE first_beat_latency_cycles`` carries the exact worst case, so
sign-off's bench item and the goal read it as before.

.. list-table::
   :header-rows: 1

   * - figure
     - before (e4d3bf5)
     - after (b7aa5c3)
   * - ``first_beat_latency_cycles``, seed 1
     - 13.06
     - 12.16
   * - worst over seeds 1 to 12
     - 12.21 to 13.18
     - 12.07 to 12.22
   * - exact probes, seeds 1 to 12
     - 53 of 96, 11.24 to 12.21
     - 96 of 96 after 23 repeats, 11.25 to 12.22
   * - mutant 12 (``cfg_hold`` inverted), lowest probe
     - 10.28
     - 10.36, fails the 11.0 floor
   * - mutant 15 (``packer_reset`` stuck on), lowest probe
     - 10.42
     - 10.29, fails the 11.0 floor

The before column comes from the ``latency`` run of the unmutated build in
the mutant check at e4d3bf5, with ``+seed`` 1 to 12. The old runs were
ambiguous on 43 of 96 probes, since each probe followed the last by the same
250 ns. Their exact probes never went above 12.21, and the latency spans one
core cycle by the phase of ``mc_clkN`` against ``core_clk``, so the new
figure is the path's worst case and not a lucky sample. A first version
that sent the probe again after exactly 250 ns stayed ambiguous for eight
probes on seeds 7 and 8 and failed there, which is why the delay is random.

With the new bench, ``signoff run --only lock,design,bench,coverage,mutants``
passes on both levels at b7aa5c3:

.. list-table::
   :header-rows: 1

   * - level
     - design
     - bench
     - coverage
     - mutants, all and control
   * - ``wlr_top``
     - 14 of 14
     - 24 of 24, latency 12.16
     - 3 of 3
     - 29 of 30, 20 of 20
   * - ``wlr_part``
     - 14 of 14
     - 15 of 15
     - 3 of 3, 100% of lines and branches by the top bench alone
     - 28 of 30, 20 of 20 (26 of 30 and 19 of 20 by the top bench alone)

``runs/signoff.csv`` takes the new latency figure from a ``--record`` run of
the bench on each level.

What was not run
----------------

- No mutant was killed by a new test. Every release survivor stands on the
  arguments above, checked by reading the RTL and not by a proof.
- ``lock`` gave N/A in the worktree, which has no ``../shared/lock``.
- The bank write is still inferred from the link through the nine-cycle
  path of the specification. The 11.0 floor catches a path that is shorter,
  as with an open packer gate. A longer path would make the figure read high.
- Gate-level simulation of the changed bench was not run.
