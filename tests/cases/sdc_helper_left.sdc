create_clock -name mc_clk -period 1250 [get_ports mc_clk]
source /opt/signoff/sdc.tcl
set mc_outside [at_mean_arrival mc_clk]
set_input_delay {*}$mc_outside -max 560 [get_ports snp_valid]
