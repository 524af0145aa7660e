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

# SCAN
# The flow swaps every flop for its scan twin and stitches the chains after
# synthesis, so equivalence compares the functional mode with the enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["snp_addr[0]", "snp_addr[1]", "snp_addr[2]", "snp_addr[3]", "snp_addr[4]", "snp_addr[5]"]
reason = "a record holds the line address (bits 39:6), so the offset within the 64-byte line is not read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ep_toggle"]
to = ["u_write.u_epoch_sync.stage1"]
reason = "the epoch switch request toggles on the top's core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_toggle"]
to = ["u_config.u_toggle_sync.stage1"]
reason = "the configuration update request toggles on the top's core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_read.read_gray", "u_read.head_pointer[3]", "u_write.write_gray", "u_write.epoch_toggle_seen"]
reason = "Gray FIFO pointers, and the toggle that reports an epoch switch; head_pointer[3] is the read pointer bit that synthesis merged with the equal Gray bit"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "core_rst_n"]
reason = "each raw reset reaches only its domains' reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["ep_epoch"]
to = ["u_write.epoch"]
reason = "held at the top while ep_toggle crosses, and loaded once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["cfg_range", "cfg_enable"]
to = ["u_config.ranges", "u_config.channel_enable"]
reason = "held at the top while cfg_toggle crosses, and copied once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_write.switch_pointer"]
to = ["u_read.switch_position"]
reason = "held from the switch until the next request, and loaded once the switch toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_storage.g_entry[*].record"]
to = ["u_read.log_row"]
reason = "an entry is read only after the write pointer step that covers it is synchronized"

# PARTITION BENCH
# The top's ports do not show log_valid or the grant timing at the partition
# boundary, so a short bench at the partition's own ports adds them.
[[extra_bench]]
top = "wlr_part_tb"
files = ["tb/wlr_tb_pkg.sv", "tb/wlr_part_tb.sv"]
plusargs = ["+test=rows"]
