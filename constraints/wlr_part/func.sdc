# CLOCKS
# core_clk and mc_clk are asynchronous. They get no clock group, because a
# group would also remove the bounds that every crossing below keeps.
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name mc_clk -period 1250 [get_ports mc_clk]
set_clock_uncertainty -setup 37 [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks mc_clk]

# MODE
# test_mode and scan_en are low in functional operation. Both constants are set
# on the ports alone and reach the clock gates' SE pins and the scan flops' SE
# pins by propagation. A value set directly on one of those inner pins would win
# over the propagated one and would go stale when the mode changes (PrimeTime
# User Guide, "Case and Mode Analysis"), so no inner pin carries one.
set_case_analysis 0 [get_ports test_mode]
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
set mc_outside [at_mean_arrival mc_clk]
set core_outside [at_mean_arrival core_clk]

# MC_CLK: SNOOP PORT
set snoop_inputs [get_ports {snp_valid snp_first snp_addr* snp_data*}]
set_input_delay {*}$mc_outside -max 560 $snoop_inputs
set_input_delay {*}$mc_outside -min 0 $snoop_inputs
set_output_delay {*}$mc_outside -max 500 [get_ports snp_credit]
set_output_delay {*}$mc_outside -min 0 [get_ports snp_credit]

# MC_CLK: WAKE AND DROP COUNT
# wake and the Gray-coded drop count are read at the top only through two-flop
# synchronizers on core_clk, so no hold check against mc_clk applies to them.
# Each gets an arrival at the mc_clk edge so that it is constrained, and the
# bound replaces the setup check. The partition keeps 300 ps from register to
# pin and the top has the rest of the core period.
set mc_to_core_outputs [get_ports {wake cfg_drop*}]
set_output_delay {*}$mc_outside 0 $mc_to_core_outputs
set_max_delay 300 -ignore_clock_latency -to $mc_to_core_outputs
set_false_path -hold -to $mc_to_core_outputs

# CORE_CLK: LOG AND EPOCH PORTS
# The top's landing registers sit up to 150 um from these pins, so the top
# takes 500 ps of each core cycle and the partition the rest.
set core_inputs [get_ports {log_grant ep_toggle ep_epoch* cfg_enable cfg_range* cfg_toggle}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {log_avail log_valid log_row* ep_ack ep_discard*}]
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CLOCK GATE ENABLES
# The enable paths of the ten gates are reported and closed as their own
# group at both corners.
group_path -name cken -to [get_pins */u_icg/ENA]

# TEST PORTS
# Outside shift the tester holds scan_in still and nothing samples scan_out.
# They are still timed as ordinary ports on the clock of their own chain
# (three on mc_clk, one on core_clk), because a false path would leave the
# first and last flop of every chain unconstrained.
set mc_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$mc_outside -max 500 $mc_scan_in
set_input_delay {*}$mc_outside -min 0 $mc_scan_in
set mc_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$mc_outside -max 500 $mc_scan_out
set_output_delay {*}$mc_outside -min 0 $mc_scan_out
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[3]}]

# RESETS
# Each raw reset goes only to the asynchronous pins of its reset
# synchronizers, which assert at once and release two flops later, so the
# removal check of the raw edge is dropped. It gets an arrival at its own clock
# edge so that the bound has a start, and the bound is the partition's share
# of one core cycle from the top's port.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$mc_outside 0 [get_ports mc_rst_n]
set resets [get_ports {mc_rst_n core_rst_n}]
set_max_delay 400 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Each crossing below has a set_max_delay bound for setup and a false path for
# hold on exactly the same objects. A false path outranks a max delay only
# where both apply to the same check, and -hold keeps it off the setup check
# (PrimeTime User Guide, "Exception Order of Precedence"), so the bound stays
# in force. Bounds from a core_clk input include the top's 500 ps input delay.

# CORE_CLK TO MC_CLK: CONFIGURATION
# cfg_toggle crosses through a two-flop synchronizer, and the destination
# period bounds it.
set config_toggle_sync [get_cells u_config/u_toggle_sync/stage1*]
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_toggle] -to $config_toggle_sync
set_false_path -hold -from [get_ports cfg_toggle] -to $config_toggle_sync

# The enable and ranges are held at the top while the toggle crosses, and the
# copy loads two mc_clk cycles after the toggle arrives.
set config_copy [get_cells {u_config/channel_enable* u_config/ranges*}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {cfg_enable cfg_range*}] -to $config_copy
set_false_path -hold -from [get_ports {cfg_enable cfg_range*}] -to $config_copy

# CORE_CLK TO MC_CLK: EPOCH
# ep_toggle also feeds the read side on core_clk, where it is an ordinary
# input. Only its path into the mc_clk synchronizer is bounded here.
set epoch_toggle_sync [get_cells u_write/u_epoch_sync/stage1*]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ep_toggle] -to $epoch_toggle_sync
set_false_path -hold -from [get_ports ep_toggle] -to $epoch_toggle_sync

# ep_epoch is held at the top while the toggle crosses.
set epoch_copy [get_cells {u_write/epoch[*}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports ep_epoch*] -to $epoch_copy
set_false_path -hold -from [get_ports ep_epoch*] -to $epoch_copy

# CORE_CLK TO MC_CLK: READ POINTER
# The Gray read pointer steps once per record, so it takes the destination
# period. The bound keeps the bits of one step from arriving a cycle apart.
# Gray bit 3 equals binary bit 3, and synthesis keeps head_pointer[3] for both.
set read_gray [get_cells {u_read/read_gray* u_read/head_pointer[3]*}]
set read_gray_sync [get_cells u_write/u_read_sync/stage1*]
set_max_delay 1250 -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# MC_CLK TO CORE_CLK: WRITE POINTER
# The Gray write pointer also steps once per record and takes the core period.
set write_gray [get_cells u_write/write_gray*]
set write_gray_sync [get_cells u_read/u_write_sync/stage1*]
set_max_delay 889 -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# MC_CLK TO CORE_CLK: RECORDS
# An entry changes on the same mc_clk edge as the write pointer step that
# announces it, and log_row takes it at least three core cycles after that
# step is synchronized. One core period bounds the record path with margin.
set records [get_cells u_storage/g_entry*.record*]
set rows [get_cells u_read/log_row*]
set_max_delay 889 -ignore_clock_latency -from $records -to $rows
set_false_path -hold -from $records -to $rows

# MC_CLK TO CORE_CLK: EPOCH SWITCH
# The switch toggle returns through a two-flop synchronizer.
set switch_toggle [get_cells u_write/epoch_toggle_seen*]
set switch_toggle_sync [get_cells u_read/u_epoch_sync/stage1*]
set_max_delay 889 -ignore_clock_latency -from $switch_toggle -to $switch_toggle_sync
set_false_path -hold -from $switch_toggle -to $switch_toggle_sync

# The switch position is held from the switch until the next request, and is
# loaded two core cycles after the toggle arrives.
set switch_pointer [get_cells u_write/switch_pointer*]
set switch_position [get_cells u_read/switch_position*]
set_max_delay 889 -ignore_clock_latency -from $switch_pointer -to $switch_position
set_false_path -hold -from $switch_pointer -to $switch_position
