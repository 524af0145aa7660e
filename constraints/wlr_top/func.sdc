# CLOCKS
# The functional clocks are asynchronous to one another. No clock group is
# declared, since it would remove the bounds. Each crossing is bounded further
# down instead.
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
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -early -net_delay $early_derate
set_timing_derate -late -net_delay $late_derate

# The SRAM models are typical only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CONTROLLER CLOCK ARRIVAL
# The controller budgets count from the mean mc_clkN arrival at the registers,
# and all of those sit inside u_partN. With the partition read as its Liberty
# view, at_mean_arrival finds none of them. It stops at the partition's clock
# pin, or at the ideal edge where it can see the database, 150 to 270 ps ahead
# of the registers. The view's hold arcs at the snoop pins do count the
# partition's own tree, so every snoop pin missed hold at the top by up to
# 172 ps while flat timing met it.
# Read with the view, each controller's ports are therefore timed against a
# virtual copy of its clock. Its source latency is the arrival at the
# partition's clock pin plus the middle of the view's min_clock_tree_path and
# max_clock_tree_path, with the derates above, early for hold and late for
# setup, as a register at the mean would get them read flat. The view's tree
# comes from the session's own corner. Read flat, or before the tree, the
# reference of at_mean_arrival is kept.
proc controller_outside {index early_derate late_derate} {
  set clock mc_clk$index
  if {[get_property [get_cells u_part$index] is_hierarchical]
      || !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    return [at_mean_arrival $clock]
  }
  mean_clock_arrival $clock
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  set number {(-?[0-9]+\.[0-9]+)}
  if {![regexp {rise -> rise(.*)fall -> fall} $report -> rising]
      || ![regexp "$number +$number internal clock latency" $rising -> tree_early tree_late]
      || ![regexp "\n *$number +$number latency\n" $rising -> early late]} {
    error "controller_outside: no rising latency through the view for $clock"
  }
  set tree [expr {($tree_early + $tree_late) / 2.0}]
  set controller mc_clk${index}_controller
  create_clock -name $controller -period 1250
  set_clock_uncertainty -setup 37 [get_clocks $controller]
  set_clock_uncertainty -hold 8 [get_clocks $controller]
  set_clock_latency -source -early [expr {$early - $tree_early + $early_derate * $tree}] [get_clocks $controller]
  set_clock_latency -source -late [expr {$late - $tree_late + $late_derate * $tree}] [get_clocks $controller]
  return [list -clock $controller]
}

# SNOOP PORTS
foreach index {0 1 2 3 4 5 6 7} {
  set outside [controller_outside $index $early_derate $late_derate]
  set controller_reference($index) $outside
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

# TEST PORTS
# The scan ports are held still outside shift and carry nothing while scan_en
# is low. Each gets 100 ps against its own chain's clock, so that every port
# has a start and no chain is timed across clocks: three mc_clk chains and one
# core_clk chain in each partition, then two core_clk chains and one lnk_clk
# chain at the top.
set core_chains {}
for {set index 0} {$index < 8} {incr index} {
  set mc_outside $controller_reference($index)
  set first [expr {4 * $index}]
  set mc_bits [list $first [expr {$first + 1}] [expr {$first + 2}]]
  set mc_inputs [get_ports [lmap bit $mc_bits {format "scan_in\[%d\]" $bit}]]
  set mc_outputs [get_ports [lmap bit $mc_bits {format "scan_out\[%d\]" $bit}]]
  set_input_delay {*}$mc_outside -max 100 $mc_inputs
  set_input_delay {*}$mc_outside -min 0 $mc_inputs
  set_output_delay {*}$mc_outside -max 100 $mc_outputs
  set_output_delay {*}$mc_outside -min 0 $mc_outputs
  lappend core_chains [expr {$first + 3}]
}
lappend core_chains 32 33
set core_inputs [get_ports [lmap bit $core_chains {format "scan_in\[%d\]" $bit}]]
set core_outputs [get_ports [lmap bit $core_chains {format "scan_out\[%d\]" $bit}]]
set_input_delay {*}$core_outside -max 100 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 100 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$link_outside -max 100 [get_ports {scan_in[34]}]
set_input_delay {*}$link_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$link_outside -max 100 [get_ports {scan_out[34]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[34]}]

# CLOCK GATE ENABLES
# Each enable register on the ungated root feeds its regional gate in the same
# cycle, launched at leaf latency and captured at the tap. The group keeps
# these paths apart in every report, at both corners.
group_path -name cken -from [get_cells {u_clock_ctrl/part_clock_on* u_clock_ctrl/bank_clock_on* u_clock_ctrl/packer_clock_on*}] -to [get_pins u_clock_ctrl/*/u_icg/ENA]

# RESETS
# Raw resets are released through the synchronizers only. Each gets an arrival
# at its own clock's source edge so that the bounds below have a start. The
# registers' mean arrival is not used here, because the bounds ignore clock
# latency and that arrival would count the whole tree as reset delay.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock lnk_clk 0 [get_ports lnk_rst_n]
foreach index {0 1 2 3 4 5 6 7} {
  set_input_delay -clock mc_clk$index 0 [get_ports mc_rst_n$index]
}

# Every reset reaches a core_clk synchronizer, so one core period bounds the
# release from the port to each synchronizer of the top. The hold false path
# drops only the removal checks, so it never overlaps the setup bound.
set resets [get_ports {core_rst_n lnk_rst_n mc_rst_n*}]
set_max_delay 889 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The partitions take 400 ps of that period behind their pins. This bound
# names both ends, so it wins over the port-only bound above on the paths
# that both cover (PrimeTime User Guide, "Exception Order of Precedence").
set partition_resets [get_pins {u_part*/core_rst_n u_part*/mc_rst_n}]
set_max_delay 489 -ignore_clock_latency -from $resets -to $partition_resets

# Synchronized core reset seen on lnk_clk by both link FIFOs, bounded by the
# destination period.
set core_reset [get_cells u_clock_ctrl/u_core_reset_sync/stage2*]
set core_reset_on_link [get_cells {u_tx_fifo/u_core_reset_sync/stage* u_rx_fifo/u_core_reset_sync/stage*}]
set_max_delay 1000 -ignore_clock_latency -from $core_reset -to $core_reset_on_link
set_false_path -hold -from $core_reset -to $core_reset_on_link

# Synchronized link reset seen on core_clk by both link FIFOs, bounded by the
# destination period.
set link_reset [get_cells u_link_adapter/u_link_reset_sync/stage2*]
set link_reset_on_core [get_cells {u_tx_fifo/u_link_reset_sync/stage* u_rx_fifo/u_link_reset_sync/stage*}]
set_max_delay 889 -ignore_clock_latency -from $link_reset -to $link_reset_on_core
set_false_path -hold -from $link_reset -to $link_reset_on_core

# PARTITION PINS
# The partitions time these inputs from a 500 ps arrival and bound their own
# side into mc_clk. The top keeps its side within that arrival.
set partition_config [get_pins {u_part*/cfg_enable u_part*/cfg_range* u_part*/cfg_toggle u_part*/ep_epoch*}]
set_max_delay 500 -ignore_clock_latency -to $partition_config
set_false_path -hold -to $partition_config

# ep_toggle is read on core_clk inside the partition and also crosses into
# mc_clk there through a two-flop synchronizer. Only the crossing takes the
# 500 ps bound, so the core_clk paths through the pin keep their checks.
set epoch_toggle [get_pins u_part*/ep_toggle]
set_max_delay 500 -ignore_clock_latency -through $epoch_toggle -to [get_clocks mc_clk*]
set_false_path -hold -through $epoch_toggle -to [get_clocks mc_clk*]

# wake is a level on mc_clk, synchronized on the ungated core root. The bound
# is one core period through the partition's pin, its own 300 ps included.
set wake_sync [get_cells u_clock_ctrl/u_wake_sync/stage1*]
set_max_delay 889 -ignore_clock_latency -through [get_pins u_part*/wake] -to $wake_sync
set_false_path -hold -through [get_pins u_part*/wake] -to $wake_sync

# The drop count is a Gray bus on mc_clk and takes the destination period.
set drop_sync [get_cells u_drop_sync/stage1*]
set_max_delay 889 -ignore_clock_latency -through [get_pins u_part*/cfg_drop*] -to $drop_sync
set_false_path -hold -through [get_pins u_part*/cfg_drop*] -to $drop_sync

# TRANSMIT FIFO
# Both pointers can step every core cycle, so each Gray bus is bounded by the
# shorter period less the core clock skew, 750 ps. Synthesis merges a Gray bit
# that equals a pointer bit into the pointer's flop, so each bound names the D
# pins of the synchronizer's first stage alone, which only Gray bits reach.
# The scan input of the same flops stays timed in its own clock.
set tx_write_gray_sync [get_pins u_tx_fifo/u_write_gray_sync/stage1*/D]
set_max_delay 750 -ignore_clock_latency -to $tx_write_gray_sync
set_false_path -hold -to $tx_write_gray_sync

# The read pointer returns to core_clk under the same bound.
set tx_read_gray_sync [get_pins u_tx_fifo/u_read_gray_sync/stage1*/D]
set_max_delay 750 -ignore_clock_latency -to $tx_read_gray_sync
set_false_path -hold -to $tx_read_gray_sync

# A kind entry is read at least two link cycles after its pointer step, so one
# link period bounds it.
set tx_kinds [get_cells u_tx_fifo/kind_array*]
set tx_kind_read [get_cells u_tx_fifo/rd_kind*]
set_max_delay 1000 -ignore_clock_latency -from $tx_kinds -to $tx_kind_read
set_false_path -hold -from $tx_kinds -to $tx_kind_read

# RECEIVE FIFO
# The receive pointers take the same 750 ps bound as the transmit pointers.
set rx_write_gray_sync [get_pins u_rx_fifo/u_write_gray_sync/stage1*/D]
set_max_delay 750 -ignore_clock_latency -to $rx_write_gray_sync
set_false_path -hold -to $rx_write_gray_sync

# The read pointer returns to lnk_clk under the same bound.
set rx_read_gray_sync [get_pins u_rx_fifo/u_read_gray_sync/stage1*/D]
set_max_delay 750 -ignore_clock_latency -to $rx_read_gray_sync
set_false_path -hold -to $rx_read_gray_sync

# A packet entry is read at least two core cycles after its pointer step, so
# one core period bounds it.
set rx_entries [get_cells u_rx_fifo/entry*]
set rx_entry_read [get_cells {u_rx_fifo/rx_kind* u_rx_fifo/rx_data*}]
set_max_delay 889 -ignore_clock_latency -from $rx_entries -to $rx_entry_read
set_false_path -hold -from $rx_entries -to $rx_entry_read
