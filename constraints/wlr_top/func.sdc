# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach index {0 1 2 3 4 5 6 7} {
  create_clock -name mc_clk$index -period 1250 [get_ports mc_clk$index]
}
set_clock_uncertainty -setup 37 [get_clocks mc_clk*]
set_clock_uncertainty -hold 8 [get_clocks mc_clk*]

create_clock -name lnk_clk -period 1000 [get_ports lnk_clk]
set_clock_uncertainty -setup 30 [get_clocks lnk_clk]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk]

# MODE
# test_mode is low in functional operation, so the ten root muxes pass the
# functional clocks and every regional gate follows its enable. The constant
# is set on the port alone. A direct value on a mux select or a gate's test pin
# would override the propagated one and go stale when the mode changes
# (PrimeTime User Guide, "Case and Mode Analysis").
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low outside shift, so every scan flop captures its D input and
# the SI timing checks drop out.
set_case_analysis 0 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SNOOP PORTS
foreach index {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival mc_clk$index]
  set snoop_inputs [get_ports "snp${index}_valid snp${index}_first snp${index}_addr* snp${index}_data*"]
  set_input_delay {*}$outside -max 560 $snoop_inputs
  set_input_delay {*}$outside -min 0 $snoop_inputs
  set_output_delay {*}$outside -max 500 [get_ports snp${index}_credit]
  set_output_delay {*}$outside -min 0 [get_ports snp${index}_credit]
}

# LINK
set link_outside [at_mean_arrival lnk_clk]
set link_inputs [get_ports {lnk_tx_ready lnk_rx_valid lnk_rx_kind* lnk_rx_data*}]
set_input_delay {*}$link_outside -max 450 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set link_outputs [get_ports {lnk_tx_valid lnk_tx_kind* lnk_tx_flit*}]
set_output_delay {*}$link_outside -max 450 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# SIDEBAND
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports sb_ckpt_req]
set_input_delay {*}$core_outside -min 0 [get_ports sb_ckpt_req]
set sideband_outputs [get_ports {sb_ckpt_ack sb_epoch*}]
set_output_delay {*}$core_outside -max 400 $sideband_outputs
set_output_delay {*}$core_outside -min 0 $sideband_outputs
