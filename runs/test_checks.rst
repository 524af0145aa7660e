Gray bench, four-state checks and coverage in CI
================================================

Three of the project's own checks could pass on a faulty design. The DR-11
Gray bench passed at bounds that break the rule it was written for, the
four-state run could not see an unknown that Icarus hides in an ``if``, and
CI's coverage had not been shown to fail. Every figure below comes from runs
of ``tests/gray``, ``make xprop xprop-case`` and ``signoff run --only
coverage`` at the head of this branch. No flow stage was run.

Gray bench
----------

Cause
~~~~~

DR-11 bounds each transmit FIFO pointer by the smaller of its two periods
less the source clock skew (750 ps), so that one step of a Gray pointer has
landed before the next one launches. The write pointer can step every
``core_clk`` cycle (889 ps) and the read pointer every ``lnk_clk`` cycle
(1,000 ps). The bench gave every bit change a uniform random delay up to the
bound and judged only the flits read. That missed the rule in two ways:

- The order of two steps flips only when the first takes nearly the whole
  bound and the second nearly none. Uniform draws rarely give that pair, and
  the source flops' clock skew was not modelled at all.
- A flipped pair shows the far side a word that the pointer never held, for
  less than one destination cycle at 1.0 ns. The FIFO's logic rides over
  that in almost every case, so the flits stayed correct. The old bench read
  every flit right at 1,000 and 1,500 ps and first failed at 2,000 ps (2
  errors, seed 1), where one bit's two changes can swap and the pointer
  stays wrong.

Fix
~~~

``tests/gray/wlr_sync.v`` now delays each change by a launch offset within
the clock skew (``SKEW_PS``, the 100 ps ``core_clk`` skew target) and a path
delay within the bound. Each is drawn at one end of its range, or in one
draw of three anywhere between, since only the ends decide the order. The
model fails the run on two things:

- a step that launches while an earlier step of the same bus has not landed
  (the rule itself), with the least margin from a landing to the next launch
  printed for each pointer
- a word taken by the first stage that the source never held, or one older
  than the word taken before (what the rule protects)

The flit check stays, and the bench ends with ``$fatal`` on a failure, so the
exit status carries the verdict. ``make -C tests/gray case`` runs the 1.0 ns
bound that DR-11 replaced and must fail with write pointer steps in flight
and foreign words. CI runs ``run`` and ``case``.

Results
~~~~~~~

Seeds 1 to 3 at each bound, 7,875 flits and 7,875 steps of each pointer a
run. The margin is the least time from a landing to the next launch (write
pointer, read pointer), the same at every seed. The counts are given as the
range over the seeds.

.. list-table::
   :header-rows: 1

   * - bound (ps)
     - old bench
     - new bench
     - margin (ps)
     - steps in flight, write pointer
     - foreign words, write pointer
   * - 700
     - not run
     - pass
     - 89, 200
     - 0
     - 0
   * - 750 (DR-11)
     - pass
     - pass
     - 39, 150
     - 0
     - 0
   * - 788
     - not run
     - pass
     - 1, 112
     - 0
     - 0
   * - 789
     - not run
     - fail
     - 0, 111
     - 32 to 35
     - 0
   * - 800
     - not run
     - fail
     - -11, 100
     - 197 to 204
     - 0 to 1
   * - 850
     - not run
     - fail
     - -61, 50
     - 423 to 444
     - 4 to 6
   * - 889
     - not run
     - fail
     - -100, 11
     - 620 to 651
     - 12 to 22
   * - 1,000 (the case)
     - pass
     - fail
     - -211, -100
     - 1,663 to 1,687
     - 72 to 79
   * - 1,500
     - pass
     - fail
     - -711, -600
     - 2,128 to 2,172
     - 383 to 429
   * - 2,000
     - fail (2 flit errors, seed 1)
     - fail (flits stop, watchdog)
     -
     -
     -

The bench now passes exactly while the bound and the skew add up to less than
889 ps. At 789 ps the last change lands at the instant the next one
launches, which counts as in flight. With the bound at 750 ps the bench also
fails at a skew of 139 ps and above. No flit was read wrong below 2,000 ps,
even with 429 foreign words at 1,500 ps, which is why the flit check alone could not tell
the bounds apart. The case's report reads::

    GRAY FAIL: a step launches while an earlier one is in flight at 46.006 ns in wlr_tx_fifo_tb.dut.u_write_gray_sync
    bound 1000 ps, seed 1: write pointer, 7875 steps, 1687 launched in flight, 72 foreign words, margin -211 ps
    bound 1000 ps, seed 1: read pointer, 7875 steps, 466 launched in flight, 12 foreign words, margin -100 ps

Note that the skew between the first-stage flops of one synchronizer adds
to the spread in the same way, and DR-11 leaves it out. The bench does not
model it, so it must stay under the 39 ps margin of the write pointer.

We read both skews from the routed top of run F11 at SS (``sta`` on its
netlist and SPEF, the partition as its slow view, with only ``core_clk`` and
``lnk_clk`` defined on their ports so that the minimum paths, which the mode
file cuts from hold, are reported). The spread is the latest maximum arrival
less the earliest minimum one, each taken against its own first-stage clock.

.. list-table::
   :header-rows: 1

   * - pointer
     - source clock at the launching flops (ps)
     - first-stage clock (ps)
     - data arrival after the source edge (ps)
     - spread (ps)
   * - write, ``core_clk`` to ``lnk_clk``
     - 514.7 to 519.1
     - 142.4 to 151.0
     - 567.5 to 623.7
     - 64.9, against 889
   * - read, ``lnk_clk`` to ``core_clk``
     - 155.6 to 160.7
     - 493.1 to 495.9
     - 223.0 to 267.6
     - 67.3, against 1,000

The launching flops of each pointer are clocked within 4.4 ps (write) and
5.1 ps (read) of each other, and its first-stage flops within 8.6 and
2.8 ps, so the routed spread is far inside the rule. These figures rest on one run at one corner, without OCV.

Four-state checks
-----------------

Cause
~~~~~

The reset run judged only the top's outputs. Icarus takes the else branch of
an ``if`` on an unknown condition, and a ``case`` on an unknown select takes
no item, so an unknown register that feeds only conditions stays out of
sight. A configuration change flag (``u_registers.changed``) set unknown
after reset holds itself unknown for the whole run, and the old bench still
passed::

    XPROP PASS: 11778 samples of every top output, none unknown, over 1000 ns after reset

Fix
~~~

``make xprop`` now runs the bench on copies of the RTL in the build folder,
written by ``scripts/xprop_conditions.tcl``. Each ``if`` condition is passed
through a function that returns it unchanged, and each ``case`` gets a call
in front of it. Both report an unknown value from the release on, with file,
line and instance. The RTL itself is not changed. The script fails on a
condition written in a form it does not handle, which we saw once on a
one-line ``if`` in a scratch file.

- 145 ``if`` conditions and 7 ``case`` selects in 33 files are checked.
  Functions are left out, because the RTL uses them as constant functions.
- Three selects are judged only under their qualifier: the register read
  decode (``read_register``) while ``lookup`` is 1, and the packer's
  ``front_kind`` and ``front_phase`` while ``front_valid`` is 1. The fields
  have no reset and are unknown while their entry is empty, and every use of
  the decodes' results is gated by the same qualifier. Without it the design
  reports 7 unknown evaluations in the first 1,000 ns, at ``wlr_registers.v:145``
  and ``wlr_packer.v:311``.
- The run fails when no condition was evaluated, so the bench fails on the
  plain RTL.

``xprop-case`` keeps the partition 0 case and adds
``tests/cases/xprop_unknown_flag.v``, which sets ``changed`` unknown once the
core reset of ``u_registers`` has ended. It must report a condition in
``u_registers`` and no unknown output.

.. list-table::
   :header-rows: 1

   * - run
     - output samples unknown
     - condition evaluations unknown
     - verdict
   * - ``make xprop``
     - 0 of 11,778
     - 0 of 182,249
     - pass
   * - ``xprop_no_reset.v``
     - ``snp0_credit`` only
     - reported
     - fail, as expected
   * - ``xprop_unknown_flag.v``, old bench
     - 0 of 11,778
     - not checked
     - pass
   * - ``xprop_unknown_flag.v``
     - 0 of 11,778
     - 586 of 282,853, first at ``wlr_registers.v:98``
     - fail, as expected

Coverage in CI
--------------

``make ci`` runs ``signoff run --only lock,design,bench,coverage,mutants`` on
both levels (``ci-part``, ``ci-top``), so coverage is in CI. The locked
limits of both levels name no coverage bar, so sign-off's own bars apply,
90% of lines and of branches. ``signoff/pending`` has no coverage row, so a
coverage miss gives SIGNOFF FAIL. The ``ci`` target runs its steps with
``-k``, and make exits non-zero when any step fails.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run
   * - ``wlr_part``
     - 100% (191 of 191)
     - 100% (66 of 66)
     - ``--only coverage``, 171 s, by the top bench alone
   * - ``wlr_top``
     - 100% (792 of 792)
     - 100% (350 of 350)
     - ``--only coverage``, 240 s

To see a drop fail, we ran the partition once with a scratch copy of its
configuration in the build folder, whose design file keeps only the
``latency`` run and no extra bench. It gave
``fail branches: 87.879 % (at least 90), 58 of 66 covered``, SIGNOFF FAIL and
exit status 1. That copy is not committed, since the project writes no test
of sign-off's checks.

Not run
-------

- ``make ci`` was not run as a whole. Its coverage steps, ``ci-gray`` and
  ``ci-xprop`` were run on their own. The bench and mutant checks, the
  partition flow and the top's synthesis were not.
- The Gray bench covers the transmit FIFO only. The receive FIFO's pointers
  carry the same 750 ps bound and were not simulated.
- The four-state checks do not cover ``?:`` selects, which Icarus already
  merges to unknown, or functions. They were run with the bench's one
  sequence of resets only.
- The Gray crossings' skews were read on F11 at SS only, not at FF and not
  on the flow at the head of the branch, which has not been routed.

Surviving mutants after the mended faults
-----------------------------------------

After the four functional faults were mended (381df34, 3657d9e) and their
cases added, ``signoff run --only lock,design,bench,coverage,mutants``
passed on both levels with these survivors. Two more cases
(``mc_reset_across_switch`` in ``mcreset`` and
``switch_after_short_reset`` in ``corereset``, with the partition bench's
two-and-two switch case) killed the mutants of ``discard_ended`` and
``ack_held`` in ``wlr_part_read.v``. Each of these ran against a copy of
the RTL with the mutation applied by hand. The four that still survive
were read against the RTL and judged equivalent at the ports. No proof
settled them (sign-off's proofs stopped at 8 timeframes without a result).

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port sees it
   * - top 8, ``wlr_clock_ctrl.v:121``, bit 0 of ``hold - 1`` held at 0
     - the partition gate's hold lasts 8 cycles instead of 15; with an empty
       FIFO the partition needs its clock up to the 11th edge after the
       reset, which the reset itself keeps open, and with lines to discard
       the wake request or a pending switch keeps the gate open
   * - top 31, ``wlr_packer.v:466``, flush clear of ``term_valid`` held at 0
     - the flush is seen on at least two ``packer_clk`` edges whenever
       ``term_valid`` can be 1, and the second reloads it as 0; the CRC
       state that it touches is seeded again before it is read
   * - partition 5, a capture clock gate's enable held at 1
     - the beat registers are read only while a beat is valid, when both
       versions hold the same beat
   * - partition 25, ``write_enable`` without the mc reset term
     - the pointer steps the same way, and the record written falls in a
       slot that is discarded and rewritten before it is read

Runs: ``signoff run signoff/wlr_top.toml`` and ``signoff/wlr_part.toml
--only lock,design,bench,coverage,mutants`` at 2145336, every check PASS
(top bench 24 of 24, partition bench 15 of 15, partition own-bench mutant
score 86.7%).

One-line faults at the top's ports
----------------------------------

Two one-line faults in the top's RTL passed every CI test at f6c35fb. Each
now has a bench case that fails on it, and ``make ci-bench-fault-case``
(in CI) applies each fault to a copy of the RTL (``tests/cases/fault_*.sed``),
runs the top bench at seed 1, and requires a failure in that case and in no
other. No RTL changed.

.. list-table::
   :header-rows: 1

   * - fault
     - why no test saw it
     - case that fails on it
   * - ``wlr_registers.v`` line 63, ``range_limit[3] <= 34'd0`` left out
       of the reset
     - every core reset case configures the ranges again before it reads
       them, so range 3's limit was never read between a reset and a write
     - ``registers_reset_to_zero`` (``config``): every read-write register
       holds ones in its fields, a core reset follows, and each must read
       zero before the ranges are written again. On the fault
       ``RANGE3_LIMIT_LO`` reads ``ffffffff`` and ``RANGE3_LIMIT_HI`` reads 3
   * - ``wlr_arbiter.v`` line 42, ``choice_index[1]`` reads ``choice[7]``
       for ``choice[6]``
     - a grant to partition 6 records 4 as the last one granted. In
       streaming traffic the next grant comes two cycles later, while
       partition 6's row 0 is on the bus and it is skipped, so the order
       is the same; only a grant after a stall differs
     - ``round_robin_behind_full_log`` (``logfull``): with the log full and
       every crossing FIFO holding records, 24 ACKs of one record each let
       one grant through after each stall, and each record must come from
       the partition after the one before it. On the fault channel 5
       follows channel 6

The interface document now states that the read-write registers reset to
zero, which the RTL does and which only ``CONTROL``'s row said before.

Runs at 8c86a79 (the bench and RTL of that commit):

- the top bench, ``config`` and ``logfull`` at seeds 1 to 7 on the RTL:
  every case passes; at seeds 1 to 4 on each fault: the bench fails in
  the case above (Verilator, built as sign-off's bench check builds it)
- ``signoff run signoff/wlr_top.toml`` and ``signoff/wlr_part.toml --only
  lock,design,bench,coverage,mutants``: every check PASS (top bench 24 of
  24, partition bench 15 of 15, mutants 28 of 30 caught on each level with
  the four survivors of the section above)
- ``make ci-bench-fault-case``: passes (5 min 39 s at ``-j 2`` with the C++
  at -O1, 52 s for each fault alone at -O0, as CI now builds it); with a
  fault script that changes nothing in its file it fails at the comparison
