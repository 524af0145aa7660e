include = "signoff/wlr_part.limits.toml"
design = "designs/wlr_part.json"

[files]
synth = "build/wlr_part/results/asap7/wlr_part/base/1_2_yosys.v"
odb = "build/wlr_part/results/asap7/wlr_part/base/6_final.odb"
gds = "build/wlr_part/results/asap7/wlr_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wlr_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wlr_part/shift.sdc"]

# PORT BUDGETS
# Every pin faces the top, which drives it from a buffer and loads it with a
# buffer and a short wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "log_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ep_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

# Outside shift the scan ports are held still or unread, and are timed as
# ordinary ports on the clock of their own chain.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# PARTITION BENCH
# The top's ports do not show log_valid or the grant timing at the partition
# boundary, so a short bench at the partition's own ports adds them.
[[extra_bench]]
top = "wlr_part_tb"
files = ["tb/wlr_tb_pkg.sv", "tb/wlr_part_tb.sv"]
plusargs = ["+test=rows"]
