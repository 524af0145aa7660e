# Opotiki-WLR

Opotiki-WLR is the write-log replication engine of a memory-mirroring server
chipset. Eight partitions (`wlr_part`), one on each DDR5 controller's
write-snoop port, keep the writes that fall in mirrored ranges, add SEC-DED and
a CRC-16, and cross them into the 1.125 GHz core clock. The top (`wlr_top`)
logs them in four single-port banks until the standby node acknowledges them,
and streams them over one link in CRC-32 framed flits, with replay on a
negative acknowledgment and epoch checkpoints from a sideband. It is built in
ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks.

No layout picture yet: neither level has been placed.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| `core_clk` period at SS | 889 ps | not measured | |
| `mc_clk` period at SS | 1,250 ps | not measured | |
| `lnk_clk` period at SS | 1,000 ps | not measured | |
| sustained rate, `link_cycles_per_8_records` | at most 21 | not measured | |
| first beat to log, `first_beat_latency_cycles` | at most 18 | not measured | |
| core insertion, skew, gate pin spread | 600 ps, 100 ps, 30 ps | not measured | |
| mc insertion, skew | 350 ps, 80 ps | not measured | |
| partition utilization | 58% | not measured | |
| top channel width | at most 12 um | not measured | |
| SLVT share | at most 32% of cells | not measured | |
| static IR drop | 1.0% partition, 2.0% top | not measured | |
| cells | about 21,000 per partition, 18,000 top | not measured | |

Figures in this table come from the commit that last changed it. None has been
measured yet.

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

## Status

This is work in progress toward the trial netlist. The sign-off state is in
`signoff/pending`. Nothing is signed off.
