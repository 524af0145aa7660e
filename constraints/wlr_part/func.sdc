# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name mc_clk -period 1250 [get_ports mc_clk]
set_clock_uncertainty -setup 37 [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks mc_clk]

# MODE
# test_mode is low in functional operation, so the partition's own clock gates
# follow their enables. The constant is set on the port alone and reaches the
# gates' test pins by propagation. A direct value on a test pin would win over
# the propagated one and go stale when the mode changes (PrimeTime User Guide,
# "Case and Mode Analysis").
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low outside shift, so every scan flop captures its D input and
# the SI timing checks drop out.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SNOOP PORT
set mc_outside [at_mean_arrival mc_clk]
set snoop_inputs [get_ports {snp_valid snp_first snp_addr* snp_data*}]
set_input_delay {*}$mc_outside -max 560 $snoop_inputs
set_input_delay {*}$mc_outside -min 0 $snoop_inputs
set_output_delay {*}$mc_outside -max 500 [get_ports snp_credit]
set_output_delay {*}$mc_outside -min 0 [get_ports snp_credit]

# LOG, EPOCH AND CONFIGURATION PORTS
# The top's arbiter and landing registers sit up to 150 um from these pins, so
# the top takes 500 ps of each core cycle and the partition the rest. The
# configuration and epoch inputs come from core_clk registers at the top too,
# and their crossings into mc_clk are bounded further down.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {log_grant ep_toggle ep_epoch* cfg_enable cfg_range* cfg_toggle}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {log_avail log_valid log_row* ep_ack ep_discard*}]
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# TEST PORTS
# Scan outputs carry nothing while scan_en is low. Shift times them against
# scan_clk.
set_false_path -to [get_ports scan_out*]

# RESETS
# Raw resets are released through the synchronizers only. Each gets an arrival
# at its own clock edge so that the bound below has a start.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$mc_outside 0 [get_ports mc_rst_n]

# The bound is the partition's share of one core cycle from the top's port to
# every synchronizer, and the top holds the rest. The hold false path drops
# only the removal checks, so it never overlaps the setup bound.
set resets [get_ports {mc_rst_n core_rst_n}]
set_max_delay 400 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CONFIGURATION CROSSING
# cfg_toggle crosses into mc_clk through a two-flop synchronizer. Each path in
# this section is bounded by the destination period, the top's 500 ps input
# delay included.
set config_toggle_sync [get_cells u_config/u_toggle_sync/stage1*]
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_toggle] -to $config_toggle_sync
set_false_path -hold -from [get_ports cfg_toggle] -to $config_toggle_sync

# The enable and ranges are held while the toggle crosses.
set config_copy [get_cells {u_config/channel_enable* u_config/ranges*}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {cfg_enable cfg_range*}] -to $config_copy
set_false_path -hold -from [get_ports {cfg_enable cfg_range*}] -to $config_copy

# EPOCH CROSSING
# ep_toggle also feeds the read side on core_clk, where it is timed as an
# ordinary input. Only its path into the mc_clk synchronizer is bounded here.
set epoch_toggle_sync [get_cells u_write/u_epoch_sync/stage1*]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ep_toggle] -to $epoch_toggle_sync
set_false_path -hold -from [get_ports ep_toggle] -to $epoch_toggle_sync

# ep_epoch is held while the toggle crosses.
set epoch_copy [get_cells u_write/epoch*]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ep_epoch*] -to $epoch_copy
set_false_path -hold -from [get_ports ep_epoch*] -to $epoch_copy

# The switch toggle returns to core_clk through a two-flop synchronizer.
set switch_toggle [get_cells u_write/epoch_toggle_seen*]
set switch_toggle_sync [get_cells u_read/u_epoch_sync/stage1*]
set_max_delay 889 -ignore_clock_latency -from $switch_toggle -to $switch_toggle_sync
set_false_path -hold -from $switch_toggle -to $switch_toggle_sync

# The switch position is held from the switch until the next request.
set switch_pointer [get_cells u_write/switch_pointer*]
set switch_position [get_cells u_read/switch_position*]
set_max_delay 889 -ignore_clock_latency -from $switch_pointer -to $switch_position
set_false_path -hold -from $switch_pointer -to $switch_position

# CROSSING FIFO
# Gray pointers move once per record, so each takes its destination period.
# The bound keeps the bits of one step from arriving a cycle apart.
set write_gray [get_cells u_write/write_gray*]
set write_gray_sync [get_cells u_read/u_write_sync/stage1*]
set_max_delay 889 -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# The read pointer returns on mc_clk, whose period bounds it.
set read_gray [get_cells u_read/read_gray*]
set read_gray_sync [get_cells u_write/u_read_sync/stage1*]
set_max_delay 1250 -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# An entry is read at least three core cycles after its write pointer step, so
# one core period bounds the record path with margin.
set records [get_cells u_storage/g_entry*.record*]
set rows [get_cells u_read/log_row*]
set_max_delay 889 -ignore_clock_latency -from $records -to $rows
set_false_path -hold -from $records -to $rows

# PARTITION OUTPUTS TO CORE
# wake and the Gray drop count are synchronized at the top on core_clk. The
# partition keeps 300 ps of the core period from register to pin.
set mc_to_core_outputs [get_ports {wake cfg_drop*}]
set_max_delay 300 -ignore_clock_latency -to $mc_to_core_outputs
set_false_path -hold -to $mc_to_core_outputs
