utl::set_metrics_stage "eco_hold__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_fix.odb 5_6_eco_fix.sdc
source [file join [file dirname [info script]] final_layers.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
set block [ord::get_db_block]

# HOLD ON THE ROUTED TOP
# The ECO repairs hold on estimated wires, and then every wire is drawn
# again, the clock tree's too. In run M16 the routed top missed hold at FF
# by up to 15.7 ps on 6 packer endpoints after reading +15.9 ps on the
# ECO's estimate, since the capture clock of the worst came 120 ps after its
# launch clock. Here each endpoint still under the floor in either mode gets
# delay cells in front of its pin, one a pass, while its setup slack at SS
# keeps the setup margin. The cells stand beside the endpoint, only they
# move in legalization, and only the nets that they touch are routed again.

# ROUTED PARASITICS
# The fix stage's extraction of its database (its copy of the threshold-
# voltage stage's when it changed nothing). The top is not extracted in this
# session ahead of its route (see eco_fix.tcl), and the database is written
# before the extraction that reads the result.
eco_parasitics_file $::env(OBJECTS_DIR)/5_6_eco_fix.spef
set spef $::env(OBJECTS_DIR)/5_6_eco_fix.spef
set ::clock_tree_built 1
proc read_mode {spef sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_spef $spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Shift is read as in the ECO: without the test_mode constant, which would
# leave the gated registers untimed in OpenSTA.
set source [open $::env(SHIFT_SDC)]
set shift_sdc $::env(OBJECTS_DIR)/shift_eco_hold.sdc
set target [open $shift_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_case_analysis*test_mode*" $line]} {
    puts $target $line
  }
}
close $source
close $target

proc worst_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc report_modes {label} {
  read_mode $::spef $::shift_sdc
  set shift_hold [worst_ps min]
  read_mode $::spef $::env(MODE_SDC)
  puts [format "ECO hold %s: func setup %.1f ps, func hold %.1f ps, shift hold %.1f ps, slew violators %d" \
    $label [worst_ps max] [worst_ps min] $shift_hold [sta::max_slew_violation_count]]
}

# Endpoints under the floor in either mode, with their worst hold slack.
proc hold_pins {} {
  set pins [dict create]
  foreach sdc [list $::env(MODE_SDC) $::shift_sdc] {
    read_mode $::spef $sdc
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                        -slack_max $::env(ECO_HOLD_FLOOR)] {
      set name [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
        dict set pins $name $slack
      }
    }
  }
  return $pins
}

proc setup_ps {pin_name} {
  set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $pin_name]] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [$path_end slack]]
}

report_modes before

# DELAY CELLS
set master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 928 "ECO hold: no master $::env(ECO_HOLD_CELL)."
}
remove_fillers
global_route -start_incremental
set added {}
set touched [dict create]
set left [dict create]
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
  set pins [hold_pins]
  dict for {name slack} $left {
    dict unset pins $name
  }
  if {[dict size $pins] == 0} break
  read_mode $spef $::env(MODE_SDC)
  set count 0
  dict for {name slack} $pins {
    set setup [setup_ps $name]
    if {$setup < $::env(ECO_HOLD_SETUP_MARGIN)} {
      dict set left $name [format "hold %.1f ps, setup %.1f ps" $slack $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm in {NULL {}} || ![$iterm isInputSignal]} {
      utl::error FLW 928 "ECO hold: endpoint $name is not an input pin of a cell."
    }
    set net [$iterm getNet]
    set index [llength $added]
    set cell [odb::dbInst_create $block $master eco_hold_$index]
    set cell_net [odb::dbNet_create $block eco_hold_${index}_net]
    $cell_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $cell_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    set sink [$iterm getInst]
    $cell setLocation {*}[$sink getLocation]
    $cell setOrient [$sink getOrient]
    $cell setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$cell_net getName] $cell_net
    lappend added $cell
    incr count
  }
  puts [format "ECO hold pass %d: %d endpoints under %.1f ps, %d cells added, %d endpoints left for setup" \
    $pass [dict size $pins] $::env(ECO_HOLD_FLOOR) $count [dict size $left]]
  if {$count == 0} break
}
dict for {name reason} $left {
  puts "ECO hold left: $name ($reason)"
}

if {[llength $added] > 0} {
  # LEGALIZATION
  # Only the new cells move: every other cell is locked around the placer.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTE
  # The touched nets lose their wires and are routed again; every other net
  # keeps its own (eco_reroute.tcl).
  puts "ECO hold: [llength $added] cells added"
  eco_reroute $touched $::env(REPORTS_DIR)/5_7_eco_hold_drc.rpt "ECO hold" $::env(OBJECTS_DIR)/5_7_eco_hold_access.txt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Every signal net with two pins or more must have its wire again.
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 928 "ECO hold: [llength $open] nets have no wire after the route, first [lrange $open 0 4]."
  }
}

write_db $::env(RESULTS_DIR)/5_7_eco_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_7_eco_hold.sdc

if {[llength $added] > 0} {
  # The result, read on the extracted routed top, after the database is
  # written.
  set spef $::env(OBJECTS_DIR)/5_7_eco_hold.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  report_modes after
}
