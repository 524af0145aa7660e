# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name mc_clk -period 1250 [get_ports mc_clk]
set_clock_uncertainty -setup 37 [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks mc_clk]

# MODE
# The top holds test_mode low in functional operation. The constant is set on
# the port only and reaches the reset bypass muxes by propagation, so no inner
# pin carries a direct value that would override it (PrimeTime User Guide,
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SNOOP PORT
set mc_outside [at_mean_arrival mc_clk]
set snoop_inputs [get_ports {snp_valid snp_first snp_addr* snp_data*}]
set_input_delay {*}$mc_outside -max 560 $snoop_inputs
set_input_delay {*}$mc_outside -min 0 $snoop_inputs
set_output_delay {*}$mc_outside -max 500 [get_ports snp_credit]
set_output_delay {*}$mc_outside -min 0 [get_ports snp_credit]

# LOG AND EPOCH PORTS
# The top's arbiter and landing registers sit up to 150 um from these pins, so
# the top takes 500 ps of each core cycle and the partition the rest.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {log_grant}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {log_avail log_valid log_row* ep_ack ep_discard*}]
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
