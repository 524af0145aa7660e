# CLOCKS
# In shift the top's root muxes drive scan_clk into both clock ports, so one
# clock is defined on the two of them and every chain shifts on it.
create_clock -name scan_clk -period 10000 [get_ports {mc_clk core_clk}]
set_clock_uncertainty -setup 37 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# The tester holds test_mode and scan_en high through the whole shift, which
# holds every clock gate open through its SE pin and sends SI through every
# scan flop. Both values are set on the ports alone and reach the inner SE
# pins by propagation, where no direct value on an inner pin can override them
# (PrimeTime User Guide, "Case and Mode Analysis").
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# SCAN PORTS
# The tester drives and strobes at 40% of the scan period.
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Functional ports still toggle during shift, from top registers that shift
# with their own chains and into flops that take SI while scan_en is high, so
# no D pin on either side captures them. They are timed like the resets, from
# the clock edge under a bound of one mc_clk period, with no hold check, and
# no endpoint is left unconstrained.
set functional_inputs [get_ports {snp_valid snp_first snp_addr* snp_data* log_grant cfg_enable cfg_range* cfg_toggle ep_toggle ep_epoch*}]
set_input_delay {*}$scan_outside 0 $functional_inputs
# Bound on every functional input in shift
set_max_delay 1250 -ignore_clock_latency -from $functional_inputs
# No D pin captures a functional input in shift
set_false_path -hold -from $functional_inputs

set functional_outputs [get_ports {snp_credit log_avail log_valid log_row* cfg_drop* ep_ack ep_discard* wake}]
set_output_delay {*}$scan_outside 0 $functional_outputs
# Bound on every functional output in shift
set_max_delay 1250 -ignore_clock_latency -to $functional_outputs
# No D pin at the top captures a functional output in shift
set_false_path -hold -to $functional_outputs

# RESETS
# The tester holds the resets released through the shift. They keep the
# functional bound, and the arrival at the clock edge only gives it a start.
set resets [get_ports {mc_rst_n core_rst_n}]
set_input_delay {*}$scan_outside 0 $resets
set_max_delay 400 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# CORE_CLK TO MC_CLK: READ POINTER
# One scan clock reaches both clock ports, so the read pointer crossing is
# timed from the short core_clk tree into the long mc_clk tree. Its hold check
# is dropped on the same objects as in the functional mode file, because every
# flop takes SI while scan_en is high at its SE pin and no D pin is captured.
# The scan shift simulation (make scan-shift) shows it on the netlist: every
# chain, the synchronizer's flops among them, delivers its pattern with its
# exact length while scan_en is high.
set read_gray [get_cells {u_read/read_gray* u_read/head_pointer[3]*}]
set read_gray_sync [get_cells u_write/u_read_sync/stage1*]
set_false_path -hold -from $read_gray -to $read_gray_sync

# MC_CLK TO CORE_CLK: WRITE POINTER, RECORDS AND EPOCH SWITCH
# Read flat at the top, the partitions' mc_clk leaves come up to 80 ps ahead
# of their core_clk leaves in shift, and these crossings missed hold at their
# D pins (run M6, make flat-timing: -25.6 ps SS at u_read/u_epoch_sync/stage1).
# For the same reason as the read pointer, no D pin is captured in shift, so
# the hold checks are dropped on the same objects as in the functional mode
# file, and the SI pins that the chains use keep theirs.
set_false_path -hold -from [get_cells u_write/write_gray*] -to [get_cells u_read/u_write_sync/stage1*]
set_false_path -hold -from [get_cells u_storage/g_entry*.record*] -to [get_cells u_read/log_row*]
set_false_path -hold -from [get_cells u_write/epoch_toggle_seen*] -to [get_cells u_read/u_epoch_sync/stage1*]
set_false_path -hold -from [get_cells u_write/switch_pointer*] -to [get_cells u_read/switch_position*]
