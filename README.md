# Opotiki-WLR

Opotiki-WLR is the write-log replication engine of a memory-mirroring server
chipset. Eight partitions (`wlr_part`), one on each DDR5 controller's
write-snoop port, keep the writes that fall in mirrored ranges, add SEC-DED and
a CRC-16, and cross them into the 1.125 GHz core clock. The top (`wlr_top`)
logs them in four single-port banks until the standby node acknowledges them,
and streams them over one link in CRC-32 framed flits, with replay on a
negative acknowledgment and epoch checkpoints from a sideband. It is built in
ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, as a
partition hardened once and placed eight times, and a top around it.

![Routed top, run M2](runs/wlr_top_route.png)

The routed top (run M2 of `runs/wlr_top_closure.rst`): the eight partitions in
two columns, the four log bank columns above the keep-out and the packer and
transmit FIFO macros below it.

## State

The partition signs off: its whole `signoff run` gives SIGNOFF PASS
(28 checks, the die area goal among them). The top is routed to GDS but not
signed off. Its whole run on run M2 gives SIGNOFF OPEN with 25 checks
passing, LVS, clocks, grid, IR drop and every hold check among them, and
routing (8 markers), DRC (64 width markers on the trunk), setup (-74.5 ps)
and slew (88 pins) open. The project's trunk report meets every functional
clock target and misses the shift leaf spread at SS by 1.8 ps; flat timing
misses setup and shift hold inside the partitions, and the cken report
finds one enable behind three cells. Every miss stands in `signoff/pending`
with its figure, and the records in `runs/` give causes.

RTL freeze: the RTL (`rtl/`) and the design files (`designs/`) are frozen at
commit 6f41415. The last RTL change (c361966) put one `packer_clk` register
stage of the configuration bus in front of each partition column, since the
top's global route overflowed under the bus's 276 eight-sink trees
(`runs/wlr_top_route_trial.rst`). From here on the RTL changes only for a
functional fault or a timing miss that a run names, each with its reason.

## Targets

Partition figures come from its whole sign-off run at commit 6d086bc on the
layout that `make views-part` built from a clean build folder at commit
fc3f64d (partition route run 4). Top figures come from run M2: the stages of
`make final-top` at commit c04d4f2, of which placement, clock tree and route
ran from a clean top build folder as run M1 (flow of 236b359, the same
commands) and the ECO stage and finishing stages ran on M1's route. They are
judged by the whole sign-off run and `make checks` at commit 323929c. The
SRAM models are typical only and derated by 10% each way, so every figure at
the top that rests on them is an estimate.

| target | specification | partition | top | run |
|---|---|---|---|---|
| `core_clk` period at SS | 889 ps | met, +38.9 ps | missed, -74.5 ps (33 endpoints) | partition route run 4, top M2 |
| `mc_clk` period at SS | 1,250 ps | met | met in flat timing | M2, `make flat-timing` |
| `lnk_clk` period at SS | 1,000 ps | | met in flat timing | M2, `make flat-timing` |
| hold, both modes | 0 ps | met, +5.3 ps FF | met in sign-off, +7.2 ps; shift hold -47.8 ps FF inside the partitions in flat timing | M2 |
| sustained rate, `link_cycles_per_8_records` | at most 21 | | 21.00 | bench `workload` |
| first beat to log, `first_beat_latency_cycles` | at most 18 | | 12.16 (exact probes only, 11.25 to 12.22 over seeds 1 to 12) | bench `latency` at b7aa5c3 |
| core insertion, skew, gate pin spread | 600, 100, 30 ps | | 572.9, 61.6, 24.0 ps at SS (met) | M2, `make trunk-report` |
| mc insertion, skew | 350, 80 ps | 252.3, 49.0 ps at SS (partition alone) | 296.6, 33.5 ps at SS (flat, M1) | partition route run 4, M1 |
| gated share of core flops and SRAM clock pins | at least 85% | | 89.8% | M2, `make trunk-report` |
| shift leaf spread | 100 ps | | 101.8 ps at SS (missed), met at FF | M2, `make trunk-report` |
| partition utilization | 58% | 58.7% placed, 66.9% routed | | `make targets-part` |
| top channel width | at most 12 um | | 4.308 to 11.880 um | `make targets-top` on M2 |
| SLVT share | at most 32% of cells | 10.8% | 21.3% | `make targets-part`, `targets-top` on M2 |
| static IR drop | 1.0% partition, 2.0% top | 0.21% | 1.83% worst (estimate, ideal supplies at the M7 pins) | sign-off, M2 |
| power | | 3.08 mW | 167.3 mW (estimate) | sign-off, M2 |
| cells | about 21,000 a partition, 18,000 top | 20,887 placed (17,559 synthesized) | 56,822 in the layout, 8,519 of them hold buffers after the tree (41,126 synthesized) | sign-off, M2 |
| partition outline | from 58% utilization | 59.832 x 94.500 um (5,654.1 um2) | | `flow/wlr_part/floorplan.tcl` |
| die outline | about 1:2 | | 235.170 x 402.840 um (94,736 um2) | `flow/wlr_top/floorplan.tcl` |

The top holds 56,822 cells of its own in run M2 and 8 x 20,887 in the
partitions, 223,918 placed cells in all against the 186,000 planned. The
packer's landing queue, which the sustained rate needs, takes most of the
top's logic, and shift hold repair added 8,519 buffers.

## Layout

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), clocking (`clocking.rst`), design review, integration notes, models |
| `rtl/` | RTL: `common/` wrappers, `part/` partition, `top/` top, `macros/` simulation models of the kit's macros |
| `tb/` | benches: top (`wlr_tb.sv`), partition (`wlr_part_tb.sv`), four-state reset (`wlr_xprop_tb.v`) |
| `model/` | protocol models (Murphi) and the reference model |
| `tests/cases/` | vectors and bad inputs that the project writes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks by level, and the make files of the project's checks |
| `scripts/` | the project's own checks: flat timing, trunk report, scan shift, targets, floorplan |
| `signoff/` | sign-off configuration, locked limits and `pending` |
| `runs/` | table of runs and run records, with pictures |

## Tools

Required on PATH: `signoff` (the project's sign-off command; only SIGNOFF PASS
is signed off), OpenROAD with `sta` and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, `tclsh`, KLayout for the GDS, ImageMagick `convert`
for the run pictures, and `rumur` for `make model`.

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, side by side (about 10 minutes on 15 cores):

- `signoff run --only lock,design,bench,coverage,mutants` on both levels. The
  partition is tested where it stands in the top bench, and by its own short
  bench (`tb/wlr_part_tb.sv`, an extra bench). Both levels cover 100% of
  their lines and branches, and a level under sign-off's bar of 90% fails
  CI (`runs/test_checks.rst`).
- `tests/test_ref.py`, the reference model's self-test, and the DR-11 Gray
  bench (`make -C tests/gray run case`). The bench fails a pointer step that
  launches while another is in flight, and its case, the 1.0 ns bound, must
  fail.
- `ci-successor-case`, which expects the retention assertions to fire on a bad
  input.
- The four-state reset run (`make xprop`, Icarus, `tb/wlr_xprop_tb.v`): no
  top output, `if` condition or `case` select may be unknown after reset.
  It runs on copies of the RTL that `scripts/xprop_conditions.tcl` writes.
  Its bad cases must fail, `tests/cases/xprop_no_reset.v` on `snp0_credit`
  and `tests/cases/xprop_unknown_flag.v` on a condition alone.
- The partition flow through global placement, with
  `flow/common/check_placed.tcl` and its two bad cases, then
  `signoff run --early` on the placed partition and
  `scripts/check_floorplan.tcl` on it.
- The rest of the partition placement, its views, the top's synthesis and
  `signoff run --early` on the top's netlist.
- `scripts/targets.tcl` on the placed partition (SLVT share, utilization) and
  its bad case.

Outside CI, since they need the routed levels:

- `make signoff` builds both levels from a clean checkout to GDS (about 45
  minutes for the partition on 4 threads and 2 hours 15 minutes for the top on 8), runs
  `signoff run` on each level and then `make checks`.
- `make checks` runs the project's own checks on the final databases:
  `flat-timing`, `trunk-report` and `cken-report` (`scripts/flat_timing.tcl`,
  `scripts/trunk_report.tcl`, `scripts/cken_report.tcl`, both netlists and
  SPEF read flat, one session for each mode and corner), `scan-shift`
  (Verilator, every one of the 35 chains), `xprop`, and `targets-part` and
  `targets-top` (`scripts/targets.tcl`). Each has a bad case that it must
  fail on: `flat-case`, `trunk-case`, `cken-case`, `scan-shift-case`,
  `xprop-case`, `targets-part-case`, `targets-top-case`.
- `make precedence` writes the excerpts of `runs/wlr_top_precedence.rst`:
  the binding exception where two overlap and the mode constants at the
  root muxes, gates and scan flops (`scripts/precedence.tcl`). Its bad case
  is `precedence-case`.
- `make handoff` collects in `build/handoff` the abstracts of both levels
  (LEF and Liberty at SS, TT and FF), both levels' GDS, netlists and SPEF,
  the mode files, the trunk report and the cken report. It also writes each
  mode file with its port delays resolved to numbers, for every mode and
  corner of each level (`scripts/mode_sdc.tcl`), and a second session must
  time every port within 1 ps of the mode file. `make handoff-case` is its
  bad case (`runs/handoff.rst`). The top's LEF leaves M8, M9 and Pad open
  once the final database shows nothing of the top above M7
  (`make handoff-lef`, bad case `make handoff-lef-case`).
- `make model` runs the two Murphi models (about 8 GB and 6 minutes).

## Status

What is open, from the runs and from reading the results:

- Top routing (runs M1 and M2, `runs/wlr_top_closure.rst`): the landing
  band, the trunk on M6 and M7 and the bank trees together brought the
  router from 663 violations (F10) to 223 in M1, 213 of them Rect Only on
  the trunk's double-width wires. The ECO stage of M2 kept that rule on M6
  and M7 only and routed the top again: 8 Metal Spacing markers remain on M4
  at the bank SRAM pins, LVS passes, and the deck finds 64 width markers on
  the trunk's M6 and M7 wires, since ASAP7 forbids a width that is an even
  multiple of the minimum. The rule at 4ddcf8c doubles the spacing only;
  with it global route overflows by 136 (run M3), against 200 in M1.
- Top timing: hold is repaired at the top after the tree, in shift and
  then in func, with the kit's delay cells (8,519 buffers), and in M2 every
  hold check passes in sign-off. Setup misses by 74.5 ps at SS on the west
  landing mux (33 endpoints) and 88 pins miss the slew limit: the ECO
  repaired on M1's extracted wires (+15.5 ps read there), and the full
  route that followed moved those nets. The ECO's incremental route of the
  changed nets alone crashed the detailed router, so it routes every
  signal wire again (about 90 minutes).
- Clock trunk (M2): every functional target is met at SS and FF (core
  insertion 572.9 ps, skew 61.6 ps, gate pins within 24.0 ps). The shift
  leaf spread misses at SS (101.8 ps), because in shift the partitions'
  mc_clk leaves come about 45 ps ahead of the core leaves. The same offset
  makes the partitions' mc-to-core synchronizer paths miss shift hold in
  flat timing (-47.8 ps FF). Two more stages in the scan clock's controller
  chains (4ddcf8c) centre them; not yet routed.
- The bank gate's enable passes three cells (limit two) in M1 and M2: the
  repair put two wire repeaters on the 133.6 um from its register to the
  gate. At 4ddcf8c a register more than 60 um from its gate is moved beside
  it, which gives one cell at the clock stage (run M3, not routed).
- Both levels estimate clock wires with the platform's values (about
  51 ohm/um). A clock wire setting (`flow/common/wire_rc.tcl`) was named by
  `SET_RC_TCL`, which the platform sets again, so it never ran; it has been
  removed rather than applied, since both levels were built and balanced
  without it.
- At a release only the top bench counts. Alone it catches 29 of 30 top
  mutants and 20 of 20 in control logic, and 26 of 30 and 19 of 20 of the
  partition's, so both levels meet the bars (`runs/bench_release.rst`). Top
  survivor 29 and partition survivors 5 and 24 are argued equivalent, 1 does
  not reach a top port, and 9 and 107 change only which set filters a line
  while a configuration write crosses, which the interface leaves free. All
  six rest on reading the RTL, not on a proof.
- The Gray bench passes at 750 ps with 39 ps to spare on the write pointer
  and fails from 789 ps, with the 100 ps `core_clk` skew target at the
  source (`runs/test_checks.rst`). The skew between the first-stage flops
  of a synchronizer is not modelled. On the routed top of run F11 the bits
  of each pointer land within 64.9 ps (write) and 67.3 ps (read) of each
  other at SS.
- The bench may not look inside the design, so the latency figure still
  infers the bank write from the link ports through the specification's
  nine-cycle path. Ambiguous probes are sent again, so it no longer reads
  one cycle high.
- The four-state run checks every `if` condition and `case` select, but
  judges three selects of data fields only under their valid qualifiers
  (`runs/test_checks.rst`).
- The scan shift check runs without delays, so it shows the chains' order
  and connection, not their timing. Shift timing is sign-off's.
- In shift, `test_mode` holds every gate's `SE` at 1, and the installed
  timer then passes no rising edge through the kit's ICG views. Sign-off's
  shift sessions, which read the mode file alone, therefore time no
  rising-edge path into the 8,551 gated core leaves. The flat reports
  release `SE` for the analysis (`runs/wlr_top_precedence.rst`).
- The ten enables meet at both corners in both modes on F11, each at most
  two cells and 138.8 um from its register (`runs/wlr_top_gate_report.rst`).
  The bank enable is at the two-cell limit.
- Sign-off's DRC deck runs on a sample of windows: 36 of the partition's 60
  and 197 of the top's 984, so the top's 64 markers (run M2) are a lower bound.
- The crossings into the partitions at the top are listed as `other` and
  rest on the partition's own crossing check.
- The root clock mux wrapper maps to ordinary gates.
- `make handoff` collects the hand-off views in `build/handoff`, but the top
  among them is not signed off. The mode files source the sign-off command's
  own `sdc.tcl` for the mean clock arrival at the port registers, so the
  hand-off adds a copy of each with that arrival resolved to numbers. It was
  built on the partition and on run F11 (`runs/handoff.rst`), but not run
  whole, and its top files must be written again from the final run.
