kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "mc_clk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "lnk_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.port]]
name = "snp*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_link_cycles_per_8_records"
max = 21.0

[[goal]]
figure = "bench_first_beat_latency_cycles"
max = 18.0

[[goal]]
figure = "die_area_um2"
max = 94800.0
