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

![Routed top, run M17](runs/wlr_top_route.png)

The routed top (run M17 of `runs/wlr_top_closure.rst`, drawn after its fix stage, whose wires the swap and clock stages kept): the eight partitions in
two columns, the four log bank columns above the keep-out and the packer and
transmit FIFO macros below it.

## State

Figures in this README come from commit 6c6ca31, which records run M17
after its swap and clock stages, unless they name another run. Run M17 is
the top's layout, with its fix, swap and clock stages; the partition's
figures are run M16's, whose partition the top reads unchanged.

The partition signs off on the mended RTL. In run M16 (`make views-part`
at 59d9621 on an empty build folder, `runs/wlr_top_closure.rst`, run M16)
its sign-off at 4edda69 gives SIGNOFF PASS (28 checks: setup +89.4 ps SS,
hold +6.2 ps, 17,592 synthesized cells, 3.07 mW, IR drop 0.16%). Its
first layout of the mended RTL missed hold by 133.3 ps on one crossing endpoint, since
synthesis had kept `head_pointer[3]` for the equal Gray bit that the mode
files named; the mode files and the crossing entry now name it.

The top gives SIGNOFF PASS. Run M17's top (the flow from synthesis to its global
route at 14e8424 and 19d38c7, the ECO on the global route's parasitics and
one detailed route, which ended at 0 violations, the threshold-voltage
stage at 5dcd410, the fix stage at 328ca39, the threshold-voltage stage
again at e5788e8, the swap stage at 7d6e44c, the clock stage at 3b6e594
and the flow's finishing stages) has a die of 235.170 x 402.840 um
(94,736 um2). The fix stage copied the drivers of the pins over the slew
limit, gave the clock sinks behind the keep-out from their leaf buffer a
buffer of their own, put delay cells in front of the top's synchronizers
that flat timing read under the hold floor, and routed the whole top again
from its guides (12 rounds, 0 violations). The swap stage took seven data
cells in front of endpoints under 5 ps of flat hold to their RVT twins, and
the clock stage 36 cells of the clock network to a twin of their size
(`flow/wlr_top/clock_swaps.txt`), which brought the core leaves within the
insertion and skew limits; neither changed a wire. Its sign-off
(`signoff run signoff/wlr_top.toml --record` at 3b6e594) gives SIGNOFF
PASS with 29 checks: setup +3.9 ps at SS, hold +10.1 ps at FF, LVS, DRC,
grid, IR drop, electrical, clocks, crossings, levels, power and the die
area. Every part of `make checks` passes (flat timing, trunk report,
enable report, the scan shift simulation of all 35 chains, the four-state
simulation and both levels' targets): flat func setup +3.9 ps and hold at FF +5.8 ps (shift), core
insertion 576.7 ps and skew 68.4 ps at SS and 98.7 ps at FF, shift leaf
spread 75.4 ps at SS and 98.7 ps at FF. The FF skew meets its limit by
1.3 ps and setup by 3.9 ps (`runs/wlr_top_closure.rst`). `signoff/pending`
is empty, and `signoff run --release` passes on both levels (the top at
6c6ca31 on run M17's database, the partition on run M16's).

These are the built databases of stages run one at a time at the commits
named above. The design is signed off, as the requirements define it, by
one `make signoff` from a clean checkout; that run has not been made on
this flow, whose stages together take longer than a working session here,
and whether it reproduces run M17 cell for cell (which the clock stage's
list of cell names needs) has not been checked.

Of the tops before the mends, run M7's is the best with a whole sign-off
(25 checks passed, setup +18.9 ps SS, hold +11.0 ps, LVS and DRC clean, one
router marker at the keep-out's north-west corner, slew on 3 pins of one
net), and run M11's, with its swaps applied in a session of their own, had
func setup +12.0 ps and hold +15.0 ps but shorts at that corner
(`runs/wlr_top_closure.rst`). Since M15 the M5 straps stand 1.5 um from
the keep-out, and M16's ECO route left that corner clean.

Release 1.0 is not named, since the clean-checkout `make signoff` run has
not been made.

RTL freeze: the RTL (`rtl/`) and the design files (`designs/`) were frozen at
commit 6f41415, and have since changed only to mend four functional faults
(381df34 and 3657d9e), each with a bench case that fails on the RTL before
it: an mc reset now counts every line that it discards (crossing FIFO and
the capture and SEC-DED stages) in the close notice, the drop count crosses
to the core only in single Gray steps, the packer reads the two rows of a
record within three cycles, and the checkpoint judges replay against the
barrier over 1,024 records. The layouts of this RTL are runs M16 and M17
(`runs/wlr_top_closure.rst`).

## Targets

Partition figures come from run M16: the layout of the mended RTL that
`make views-part` built from an empty build folder at 59d9621, its whole
sign-off at 4edda69, and `scripts/targets.tcl` on its placed and final
databases, except where the row names another run. Top figures come from
run M17's top after its clock stage (`runs/wlr_top_closure.rst`): the flow
at 14e8424 and 19d38c7 up to its ECO route, the threshold-voltage stage at
5dcd410, the fix stage at 328ca39, the threshold-voltage stage again at
e5788e8, the swap stage at 7d6e44c, the clock stage and the flow's
finishing stages, and its sign-off and `make checks` at 3b6e594. The SRAM models are typical only and derated by 10% each way,
so every figure at the top that rests on them is an estimate.

| target | specification | partition | top | run |
|---|---|---|---|---|
| `core_clk` period at SS | 889 ps | met, +89.4 ps (M16) | met, +3.9 ps in sign-off and in flat timing | M17 clock stage |
| `mc_clk` period at SS | 1,250 ps | met (M16) | met in flat timing (+265.7 ps) | M17 clock stage, `make flat-timing` |
| `lnk_clk` period at SS | 1,000 ps | | met in sign-off and flat timing (+109.8 ps) | M17 clock stage |
| hold, both modes | 0 ps | met, +6.2 ps (M16) | met, +10.1 ps at FF in sign-off, +5.8 ps in flat timing (shift, FF) | M17 clock stage |
| sustained rate, `link_cycles_per_8_records` | at most 21 | | 21.00 | bench `workload`, M17 clock stage sign-off |
| first beat to log, `first_beat_latency_cycles` | at most 18 | | 12.16 (exact probes only, 11.25 to 12.22 over seeds 1 to 12) | bench `latency` at b7aa5c3, 12.16 in M17's clock stage sign-off |
| core insertion, skew, gate pin spread | 600, 100, 30 ps | | 576.7, 68.4, 27.1 ps at SS; 398.5, 98.7, 22.6 ps at FF (met) | M17 clock stage, `make trunk-report` |
| mc insertion, skew | 350, 80 ps | 252.3, 49.0 ps at SS (partition alone, partition route run 4, RTL before the mends) | 302.4 to 302.8, 35.8 ps at SS (flat) | partition route run 4, M17 clock stage |
| gated share of core flops and SRAM clock pins | at least 85% | | 89.6% | M17 clock stage, `make trunk-report` |
| shift leaf spread | 100 ps | | 75.4 ps at SS, 98.7 ps at FF (met) | M17 clock stage, `make trunk-report` |
| partition utilization | 58% | 58.8% placed, 66.8% routed | | `scripts/targets.tcl`, M16 |
| top channel width | at most 12 um | | 0.100 to 11.904 um over all 54 channels (met) | `make targets-top`, M17 clock stage |
| SLVT share | at most 32% of cells | 11.2% (routed, M16) | 19.4% | `scripts/targets.tcl`, M17 clock stage |
| static IR drop | 1.0% partition, 2.0% top | 0.16% (M16) | 1.23% worst (estimate, ideal supplies at the M7 pins) | sign-off, M17 clock stage |
| power | | 3.07 mW (M16) | 166.8 mW (estimate) | sign-off, M17 clock stage |
| cells | about 21,000 a partition, 18,000 top | 20,816 in the layout (17,592 synthesized, M16) | 57,500 in the layout (41,271 synthesized) | `make targets-top`, sign-off, M17 clock stage |
| partition outline | from 58% utilization | 59.832 x 94.500 um (5,654.1 um2) | | `flow/wlr_part/floorplan.tcl` |
| die outline | about 1:2, at most 94,800 um2 | | 235.170 x 402.840 um (94,736 um2, met) | `flow/wlr_top/floorplan.tcl`, M17 sign-off |

The top holds 57,500 cells of its own in run M17 after its clock stage (the
swap and clock stages add none) and
8 x 20,816 in the partitions, 224,028 placed cells in all against the
186,000 planned. The
packer's landing queue, which the sustained rate needs, takes most of the
top's logic, and hold repair added 3,794 buffers after the tree and 5,293
in the ECO's shift repair (M17).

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

It runs, side by side (`.ci/run` in a clean clone with an empty HOME took
20 minutes 13 seconds on 15 cores at f33c156, installs included):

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
- `ci-bench-fault-case`, the top bench (Verilator, seed 1) on copies of the
  RTL with a one-line fault from `tests/cases/fault_*.sed`: range 3's limit
  left out of the core reset, and bit 1 of the arbiter's granted index read
  from partition 7 in place of partition 6. Each must fail its case, and no
  other: `registers_reset_to_zero` of the `config` test (every read-write
  register read back as zero after a core reset) and
  `round_robin_behind_full_log` of the `logfull` test (behind a full log,
  ACKs of one record each let one grant through at a time, and the records
  must come from partitions in round robin order).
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

- `make signoff` builds both levels from a clean checkout to GDS (about 35
  minutes for the partition on 4 threads and 2 hours for the top on 8, run
  M5; the fix stage's route of the whole top adds about 1 hour 15 minutes
  on twelve threads, run M17), runs
  `signoff run` on each level and then `make checks`. `SIGNOFF_ARGS=--record`
  passes `--record` to both sign-off runs; the command refuses `--release`
  together with `--record`, so a release run follows a recorded one
  (run M9 took 3 hours 9 minutes in all, M8 3 hours 45 minutes).
- `make checks` runs the project's own checks on the final databases:
  `flat-timing`, `trunk-report` and `cken-report` (`scripts/flat_timing.tcl`,
  `scripts/trunk_report.tcl`, `scripts/cken_report.tcl`, both netlists and
  SPEF read flat, one session for each mode and corner), `scan-shift`
  (Verilator, every one of the 35 chains, with every functional input toggling at random), `xprop`, and `targets-part` and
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

- Both levels give SIGNOFF PASS on the mended RTL: the partition in run
  M16 and the top in run M17 after its clock stage. The top's margins are
  thin:
  setup +3.9 ps at SS and the FF core skew 1.3 ps inside its limit
  (98.7 ps), since the faster packer root that the FF skew needs also
  clocks the landing queue's capture registers earlier; hold has +10.1 ps
  in sign-off and +5.8 ps flat.
- No `make signoff` from a clean checkout has run on this flow (above), so
  the design is not signed off in the requirements' sense, and Release 1.0
  is not named.
- The fix stage on the routed top (`eco_fix.tcl`) copies drivers of pins
  over the slew limit, gives clock sinks behind the keep-out from their
  leaf buffer a buffer of their own, and puts delay cells in front of the
  top's endpoints that the flat hold lists (`make flat-hold-lists`) name.
  Routing only the nets that it touched stopped three times on run M17's
  top with DRT-1231 on pins of nets that it had not touched, so it routes
  the whole top again from its guides (`ECO_REROUTE = all`, about 1 hour
  15 minutes on twelve threads), and the threshold-voltage stage then runs
  again on its database. The swap stage (`eco_swap.tcl`) then takes the
  cell in front of each endpoint that the flat hold lists of that routed
  top put under 5 ps to its RVT twin, and the clock stage applies the
  committed list `flow/wlr_top/clock_swaps.txt` (`ECO_FINAL = clock`, the
  default); neither routes. The clock list was chosen on run M17's top
  read flat and names cells of that layout's tree, so a new layout needs a
  list of its own. The hold stage (`eco_hold.tcl`, `ECO_FINAL = hold`) has
  not run through.
- After an mc reset the partition takes the write pointer eight `core_clk`
  cycles after it sees the reset, which rests on timing: the pointer steps
  over the lost lines within three `mc_clk` edges and crosses in two more
  `core_clk` cycles, while a line sent after the release reaches the FIFO
  no sooner than 7.5 ns after the release, and the interface holds every
  reset for at least 4 ns. The bench
  exercises resets of 1.5 to 7 ns; the margins are reasoned from the cycle
  counts, not measured on the layout.
- Four mutants of the mended RTL survive and are judged equivalent at the
  ports by reading the RTL (top 8 and 31, partition 5 and 25,
  `runs/test_checks.rst`); no proof settled them.
- The bench's one-channel rate case (`dr9_one_channel`) prints 21.00 link
  cycles per eight records, because it measures right after the
  eight-channel run and times the backlog in the log, not one channel
  alone. The specification's 21.34 at depth 6 for one busy channel comes
  from the partition's offer rate (a record at most every third
  `core_clk` cycle), not from a run.
- Top routing (runs M1 to M9, `runs/wlr_top_closure.rst`): with the
  trunk rule at default width and double spacing on M6 and M7, and the bank
  macros 0.27 um apart, the detailed router reaches 0 violations before the
  ECO and 0 or 1 after it in M6 and M7 (M7: an M4 spacing marker against
  the keep-out's obstruction at its north-west corner). In M8 it ended the
  ECO's 20 rounds at 13 markers: 8 along the keep-out's north edge, where
  that run's 1 um placement band let wires run beside the obstruction (the
  band is taken out since), and one short to VSS at (166.3, 170.6) um that
  fails LVS and gives two judged DRC markers. In M7 LVS passes, and the DRC
  deck finds nothing it judges. In M9 the ECO's router ended at 9 markers,
  all within 1.2 um of the keep-out's north-west corner, one of them an M2
  short that fails LVS; the deck judged none.
- Top timing: hold is repaired at the top after the tree, in shift and
  then in func (9,557 buffers in M7, 4,524 in M10). The ECO stage repairs on the parasitics
  of the first global route (since M17; on OpenRCX parasitics of a first
  detailed route before, `ECO_SOURCE`), and turns hold buffers on
  setup-critical paths into `BUFx2`; in M17 it read func setup -47.2 ps on
  its estimate, and the routed top -16.8 ps before the threshold-voltage
  stage, which took it to +15.5 ps. Its database is then routed globally
  again as a whole (`eco_global.tcl`) and every signal wire is drawn again:
  in run M16 the incremental global route that kept the first route's
  guides gave the ECO's new nets detours of up to 491 um and took func
  setup to -686.0 ps on the routed top. In M7 it
  took setup from -117.7 to +18.9 ps SS and shift hold from -78.9 ps to a
  met +11.0 ps, and left slew on one net that its route lengthened
  (hold27799, 388.7 ps SS). M8 aims slew 35% below the limit (20% before)
  and meets slew, but its ECO changed 9,478 cells against M7's 6,439, and
  shift hold from `lnk_tx_ready` came out at -11.3 ps SS after the ECO had
  read +20.0 ps on its estimate. A second ECO stage that repairs the last
  violations on the routed database by `repair_design` was tried on M6
  and in M7 and is not in the flow: routing only the touched nets broke
  thousands of untouched ones in the detailed router, drawing every wire
  again from the guides moved setup by 4 ps the wrong way, and in M7 it
  stopped in `repair_design` (ORD-2018). The slew and hold stages (above)
  take its place with fixed edits. In M9 the top's shift mode file drops hold
  from the functional inputs (bounded at 1,250 ps like asynchronous ones,
  as in the partition's file) and the ECO repairs shift hold again after
  its functional repairs: hold meets (+10.5 ps) with 4,856 buffers after
  the tree, but func setup misses by 35.2 ps at SS in the retention cone,
  which the ECO's repairs read as met on estimated wires.
- Clock trunk (M7): every target is met at SS and FF in both modes, the
  shift leaf spread included (87.5 ps SS, 73.0 ps FF), with 20 stages in
  the link's scan clock chain. Flat timing meets setup and hold in both
  modes; the partition's shift mode file drops hold on the D pins of its
  mc_clk to core_clk crossings, as for the read pointer, since no D pin is
  captured while `scan_en` is high (the scan shift simulation shows every
  chain shifting its exact length).
- Every enable reaches its gate through one cell in M4 to M7 (limit two),
  since a register more than 60 um from its gate is moved beside it.
- The six sinks of one leaf net, `clknet_leaf_86_packer_clk`, reach 88.2 ps
  of clock slew at TT in M7 (limit 60): the tree builder gave two packer
  flops 104 um from the net's BUFx24 and four `u_range_east` flops 32 um
  from it the same net. Since M8 the stage after the tree gives sinks more
  than 60 um from their leaf buffer a buffer of their own on the leaf's
  level, and M8's clock pin slew meets the limit. M8's make checks show the
  shift leaf spread at 102.5 ps SS (limit 100), and flat timing missing
  func setup by 6.1 ps and shift hold by 5.1 ps at SS.
- A restarted `make signoff` wrote the partition's views again, and those
  are prerequisites of the top's synthesis, so the top was then rebuilt
  from the start (runs M5 and M11). Since e8a2aad the views target writes
  them to a folder of its own and copies each one into the results only
  where its content changed; a restart in run M11 then went on from the
  ECO. The flow merges the GDS again on every call, with a new time stamp
  (its `check-klayout` step is always out of date), and the top's sign-off
  needs the partition's own sign-off on the same GDS (run M16's top failed
  `levels` so), so `final-part` now merges only when the final database is
  newer than the GDS.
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
- The ten enables meet at both corners in both modes on M4 to M7, each one
  cell from its register (`make cken-report`).
- Sign-off's DRC deck runs on a sample of windows: 36 of the partition's 60
  and 197 of the top's 984, so the top's clean result (run M7) covers a sample.
- The crossings into the partitions at the top are listed as `other` and
  rest on the partition's own crossing check.
- The root clock mux wrapper maps to ordinary gates.
- `make handoff` collects the hand-off views in `build/handoff`. The mode
  files source the sign-off command's own `sdc.tcl` for the mean clock
  arrival at the port registers, so the hand-off adds a copy of each with
  that arrival resolved to numbers. Its steps (`handoff-files`,
  `handoff-reports`) ran on run M7 (`runs/handoff.rst`) and on run M17
  after its clock stage, where every resolved mode file timed its ports
  within 0.001 ps of the mode file and the trunk and enable reports passed
  in both modes at both corners. The `handoff` target itself was not
  called, since its `final-top` prerequisite would rebuild the top by date
  after a run built stage by stage.
