# Opotiki-WLR

Opotiki-WLR is the write-log replication engine of a memory-mirroring server
chipset. Eight partitions (`wlr_part`), one on each DDR5 controller's
write-snoop port, keep the writes that fall in mirrored ranges, add SEC-DED and
a CRC-16, and cross them into the 1.125 GHz core clock. The top (`wlr_top`)
logs them in four single-port banks until the standby node acknowledges them,
and streams them over one link in CRC-32 framed flits, with replay on a
negative acknowledgment and epoch checkpoints from a sideband. It is built in
ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed top, run 6](runs/wlr_top_place.png)

The placed top (run 6 of `runs/wlr_top_place.rst`): the eight partitions in
two columns, the four log banks above the keep-out and the transmit FIFO
macros at the south edge.

## Targets

Figures come from commit 9e55485 and the runs named beside them. Every timing
figure is at placement with ideal clocks and estimated wires, on unrouted
partition views and typical-only SRAM models, so all are estimates. Nothing is
signed off.

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` period at SS | 889 ps | met at placement: partition +83.6 ps, top +4.9 ps worst slack | `runs/wlr_part_place.rst`, top run 6 |
| `mc_clk` period at SS | 1,250 ps | met at placement: partition +376.2 ps, top +351.3 ps | same |
| `lnk_clk` period at SS | 1,000 ps | met at placement: +159.3 ps | top run 6 |
| sustained rate, `link_cycles_per_8_records` | at most 21 | 21.00 (eight channels, and one alone) | bench `workload` |
| first beat to log, `first_beat_latency_cycles` | at most 18 | 13.06 (from ports, may read one cycle high) | bench `latency` |
| core insertion, skew, gate pin spread | 600 ps, 100 ps, 30 ps | not measured: no clock tree at the top | |
| mc insertion, skew | 350 ps, 80 ps | not measured: the partition tree was a trial only | `runs/wlr_part_cts.rst` |
| partition utilization | 58% | 58.7% placed | `runs/wlr_part_place.rst` |
| top channel width | at most 12 um | 4.32 to 7.56 um | top run 6 |
| SLVT share | at most 32% of cells | partition 11.7%, top 24.4% (one-off count, no script yet) | placement runs |
| static IR drop | 1.0% partition, 2.0% top | not measured | |
| cells | about 21,000 per partition, 18,000 top | partition 17,559 synthesized at `XFIFO_DEPTH` 6; top 39,402 synthesized | `runs/wlr_part_depth.rst`, top run 6 |

The top is more than twice the plan's 18,000 cells. The packer takes 17,284
of them, mostly the five-row landing queue that the sustained rate needs.

## Layout

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | RTL: `common/` wrappers, `part/` partition, `top/` top, `macros/` simulation models of kit macros |
| `tb/` | top testbench |
| `model/` | protocol models (Murphi) and the reference model |
| `tests/cases/` | vectors that the project writes |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks by level |
| `signoff/` | sign-off configuration, locked limits and `pending` |
| `runs/` | table of runs and run records |

## Tools

Required on PATH: `signoff` (the project's sign-off command; only SIGNOFF PASS
is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, and `rumur` for `make model`.

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, in parallel:

- `signoff run --only lock,design,bench,mutants` on both levels. The partition
  is tested where it stands in the top bench, and by its own short bench
  (`tb/wlr_part_tb.sv`, an extra bench).
- `tests/test_ref.py`, the reference model's self-test, and the DR-11 Gray
  bench (`make -C tests/gray run`).
- `ci-successor-case`, which expects the retention assertions to fire on a bad
  input.
- The partition flow through global placement, with `flow/common/check_placed.tcl`
  (unmatched constraints, unconstrained endpoints, illegal macros, open
  supplies) and its two bad cases, then `signoff run --early` on the placed
  partition and `scripts/check_floorplan.tcl` on it.
- The rest of the partition placement, its views, the top's synthesis and
  `signoff run --early` on the top's netlist.

`make model` runs the two Murphi models outside CI (about 8 GB and 6 minutes).
`make place-part`, `make views-part` and `make place-top` build the layouts.

## Status

This is the trial netlist: both levels are placed at full size on the
designed floorplan with the real clocks. Nothing is routed, and nothing is
signed off. The sign-off state is in `signoff/pending`.

Known weaknesses, from the runs and from reading the results:

- Partition mutants pass only with the partition's own bench: the top bench
  alone catches 25 of 30 (83.3%, bar 85%), and an extra bench does not count
  at a release. The unused partition output `log_valid` is one of the
  survivors that no top port can show.
- The Gray bench passes at 1.0 and 1.5 ns as well as at 0.75 ns, so it does
  not tell the DR-11 bound from the faulty one. It fails at 2.0 ns.
- The latency figure is derived from the link ports and can read one core
  cycle high.
- The top does not route as placed: a bounded global route of run 6 leaves an
  overflow of 97,073 over the bank band, the middle partitions and the
  keep-out, mostly from the `cfg_range` broadcast and the buses that cross
  the banks (`runs/wlr_top_route_trial.rst`).
- After the partition's clock tree trial, its worst `core_clk` path
  (`ep_toggle` into the discard logic) keeps 4.5% of the period.
- The top's worst `core_clk` path at placement (the east landing mux) keeps
  only 4.9 ps.
- The root clock mux wrapper maps to ordinary gates.
- Shift mode is not timed on a layout, and the scan chains are not simulated.
