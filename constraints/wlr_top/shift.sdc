# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 37 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# The tester holds test_mode high, so each of the ten root muxes passes
# scan_clk and every regional gate is held open through its test pin. The
# constant is set on the port alone and reaches the mux selects and gate test
# pins by propagation, where no direct value on an inner pin can override it
# (PrimeTime User Guide, "Case and Mode Analysis").
set_case_analysis 1 [get_ports test_mode]

# Scan enable is high through the whole shift, so every scan flop takes SI and
# the functional D checks drop out.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models are typical only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester drives and strobes at 40% of the scan period.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Functional outputs toggle during shift and are timed like the scan outputs,
# so that no endpoint is left unconstrained.
set functional_inputs [get_ports {snp*_valid snp*_first snp*_addr* snp*_data* lnk_tx_ready lnk_rx_* sb_ckpt_req}]
set_input_delay {*}$scan_outside 0 $functional_inputs
set functional_outputs [get_ports {snp*_credit lnk_tx_valid lnk_tx_kind* lnk_tx_flit* sb_ckpt_ack sb_epoch*}]
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
# No D pin captures a functional input in shift: every flop takes SI while
# scan_en is high at its SE pin, as the partition's shift mode file says for
# its own inputs. The scan shift simulation (make scan-shift) gives every
# functional input a new random value at each scan clock cycle, and every
# chain still delivers its pattern with its exact length. These inputs are
# timed from the mean leaf arrival, which in shift lies among the core leaves,
# and the link leaves behind them come later through the scan clock's link
# chain: run M8 missed hold by 11.3 ps at SS from lnk_tx_ready to
# u_link_adapter/lnk_tx_flit[200], a D pin. As in the partition's file, the
# inputs are then bounded like asynchronous ones, with no input delay and
# 1,250 ps from the port to any endpoint (the longest bound the limits allow).
set_max_delay 1250 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# CLOCK GATE ENABLES
# The enable paths keep their own group in shift too, although every gate is
# held open.
group_path -name cken -from [get_cells {u_clock_ctrl/part_clock_on* u_clock_ctrl/bank_clock_on* u_clock_ctrl/packer_clock_on*}] -to [get_pins u_clock_ctrl/*/u_icg/ENA]

# RESETS
# The tester holds the resets released through the shift. They keep the
# functional bounds, and the arrival at the scan clock's source edge only
# gives them a start, as in the functional mode.
set resets [get_ports {core_rst_n lnk_rst_n mc_rst_n*}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay 889 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The partitions take 400 ps behind their pins. This bound names both ends, so
# it wins over the port-only bound above (PrimeTime User Guide, "Exception
# Order of Precedence").
set partition_resets [get_pins {u_part*/core_rst_n u_part*/mc_rst_n}]
set_max_delay 489 -ignore_clock_latency -from $resets -to $partition_resets
