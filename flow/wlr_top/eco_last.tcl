utl::set_metrics_stage "eco_last__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source [file join [file dirname [info script]] final_layers.tcl]
source [file join [file dirname [info script]] layers.tcl]
set block [ord::get_db_block]

# LAST VIOLATIONS
# The first ECO (eco.tcl) repairs with margins and then draws every signal
# wire again, which took back up to 62 ps of setup and 25 ps of hold from
# what it had read (runs M4 to M6). This stage starts from that routed top,
# times it on its own extracted wires, repairs what still misses with small
# margins, and draws the wires again from the same guides, the changed nets'
# new ones among them (see ROUTE).
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  return $spef
}

proc read_mode {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
  read_spef $::eco_spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# As after the tree, shift hold is timed without the test_mode constant,
# which would leave the gated registers untimed in OpenSTA.
set source [open $::env(SHIFT_SDC)]
set shift_sdc $::env(OBJECTS_DIR)/shift_eco_last.sdc
set target [open $shift_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_case_analysis*test_mode*" $line]} {
    puts $target $line
  }
}
close $source
close $target

proc report_state {label} {
  foreach {mode sdc} [list func $::env(MODE_SDC) shift $::shift_sdc] {
    read_mode $sdc
    foreach corner {slow fast} {
      puts [format "ECO last %s %s %s: setup %.1f ps, hold %.1f ps" $label $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
  }
  puts "ECO last $label slew violators [sta::max_slew_violation_count] capacitance violators [sta::max_capacitance_violation_count]"
}

set ::clock_tree_built 1
set ::eco_spef [extract 5_5_eco_before]
report_state before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# CLOCK PIN SLEW
# The tree builder left leaf nets whose far sinks sit up to 100 um from their
# buffer: in runs M5 and M6 two packer flops on clknet_leaf_86_packer_clk,
# 104 um from a BUFx24, had 73 and 79.8 ps of clock slew at TT (limit 60 ps).
# Sinks over the limit at SS, and the sinks within 15 um of them, move to a
# buffer placed at their centre, driven from the same leaf net.
set vt_suffix [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set clock_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
read_mode $::env(MODE_SDC)
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > $::env(ECO_CLOCK_SLEW_SS)} {
    lappend slow_sinks [list [sta::sta_to_db_inst [$pin instance]] [get_property $pin lib_pin_name]]
  }
}
# Slow sinks of one net within 15 um of each other form one group.
set groups [dict create]
foreach sink $slow_sinks {
  lassign $sink inst pin_name
  set iterm [$inst findITerm $pin_name]
  set net_name [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  set placed 0
  if {[dict exists $groups $net_name]} {
    set net_groups [dict get $groups $net_name]
    for {set index 0} {$index < [llength $net_groups]} {incr index} {
      lassign [[lindex $net_groups $index 0] getAvgXY] found gx gy
      if {abs($x - $gx) + abs($y - $gy) <= 15000} {
        lset net_groups $index end+1 $iterm
        dict set groups $net_name $net_groups
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    dict lappend groups $net_name [list $iterm]
  }
}
set split 0
dict for {net_name net_groups} $groups {
  set net [$block findNet $net_name]
  foreach slow_iterms $net_groups {
    set moved {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      foreach slow $slow_iterms {
        lassign [$slow getAvgXY] found sx sy
        if {abs($x - $sx) + abs($y - $sy) <= 15000} {
          lappend moved $iterm
          break
        }
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $moved]}]
    set y [expr {$sum_y / [llength $moved]}]
    incr split
    set buffer [odb::dbInst_create $block $clock_master eco_clock_split_$split]
    set new_net [odb::dbNet_create $block eco_clock_split_${split}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $new_net
    }
    puts "ECO last clock net $net_name: [llength $moved] sinks moved to eco_clock_split_$split at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
}

# SHIFT HOLD
read_mode $shift_sdc
repair_timing -hold -hold_margin $::env(ECO_LAST_HOLD_MARGIN) -verbose

# FUNCTIONAL REPAIR
read_mode $::env(MODE_SDC)
repair_design -slew_margin $::env(ECO_LAST_SLEW_MARGIN) -cap_margin $::env(ECO_LAST_SLEW_MARGIN) -verbose
repair_timing -setup -skip_buffer_removal -setup_margin $::env(ECO_LAST_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_LAST_HOLD_MARGIN) -verbose
read_mode $shift_sdc
repair_timing -hold -hold_margin $::env(ECO_LAST_HOLD_MARGIN) -verbose

# LEGALIZATION
# Only new and resized cells may move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $masters $name] && [dict get $masters $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# The changed nets get new guides, and every other net keeps the guides that
# its wires were drawn from. On a trial on run M6's routed top, the detailed
# router given the changed nets' guides with every other wire in place
# (8 cells, 16 nets) reached 3,377,172 violations in its first round, broke
# 4,813 nets that it had not been given (checkConnectivity) and stopped with
# a segmentation fault, as run M1 had. So every signal wire is destroyed, as
# in eco.tcl, and drawn again from the kept guides, which gives the nets away
# from the changes the route that the repairs were judged on.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "ECO last cells new, resized or moved: [llength $changed], nets touched: [dict size $touched]"
global_route -end_incremental -congestion_iterations 6 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO last signal wires destroyed ahead of the detailed route: $destroyed"
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
set ::eco_spef [extract 5_5_eco_after]
report_state after

write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
