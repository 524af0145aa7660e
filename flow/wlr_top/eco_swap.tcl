utl::set_metrics_stage "eco_swap__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_VT_IN).odb $::env(ECO_VT_IN).sdc
source [file join [file dirname [info script]] final_layers.tcl]
source [file join [file dirname [info script]] layers.tcl]
set block [ord::get_db_block]

# HOLD BY SLOWER TWINS ON THE ROUTED TOP
# The fix stage puts delay cells in front of the endpoints that the flat
# hold lists name, and that costs a route of the whole top. An endpoint that
# the lists of the routed top still put under the floor is mended here
# without a route: the cell in front of its pin takes a slower twin of the
# same size (SLVT or LVT to RVT), which changes no placement and no wire,
# as in the threshold-voltage stage (eco_vt.tcl). In run M17 after the fix
# stage, sign-off and flat timing read hold at FF 1.0 ps short on one
# endpoint, u_registers/range_base[1][20]$_SDFFCE_PN0P_/D, whose last data
# cell u_registers/_6423_ (AO21x1_ASAP7_75t_SL) drives that pin alone.
#
# The cell is taken from the chain of single-fanout cells that ends at the
# endpoint, nearest the pin first, so every path through the swapped cell
# ends at that endpoint, and the endpoint's setup slack bounds every path
# that the swap slows. A swap is kept only if the endpoint's hold in the
# top's own timing improves and its setup slack keeps ECO_SWAP_SETUP_MARGIN
# in both modes; the worst hold of either mode must not get worse, and the
# worst setup must keep the threshold-voltage stage's margin.

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::eco_spef $::env(OBJECTS_DIR)/$::env(ECO_VT_OUT).spef
write_spef $::eco_spef
file delete $::env(DESIGN_NAME).totCap
set ::clock_tree_built 1

proc read_mode {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_spef $::eco_spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Shift is read as in the ECO: without the test_mode constant, which would
# leave the gated registers untimed in OpenSTA.
set source [open $::env(SHIFT_SDC)]
set shift_sdc $::env(OBJECTS_DIR)/shift_eco_swap.sdc
set target [open $shift_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_case_analysis*test_mode*" $line]} {
    puts $target $line
  }
}
close $source
close $target
set mode_sdc [dict create func $::env(MODE_SDC) shift $shift_sdc]

proc worst_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc end_slack {pin min_max} {
  set path_end [lindex [find_timing_paths -path_delay $min_max -to $pin] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [$path_end slack]]
}

# A master swap tells the global router that the instance's nets are dirty;
# the routed guides are loaded for it, as in the threshold-voltage stage,
# and the incremental route is never ended, as no wire changes.
global_route -start_incremental

# ENDPOINTS
# Each list's file name gives its mode (MODE_CORNER.txt). An endpoint is
# taken at its worst slack over the lists of its mode.
set ends [dict create]
foreach list_file $::env(ECO_SWAP_LISTS) {
  if {![file readable $list_file]} {
    utl::error FLW 936 "ECO swap: no list $list_file."
  }
  if {![regexp {^(func|shift)_(slow|fast)\.txt$} [file tail $list_file] -> mode corner]} {
    utl::error FLW 936 "ECO swap: the list $list_file names no mode and corner."
  }
  set channel [open $list_file]
  set rows 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 1]]} {
      utl::error FLW 936 "ECO swap: unreadable line in $list_file: $line"
    }
    lassign $line pin_name slack
    incr rows
    if {$slack >= $::env(ECO_SWAP_FLOOR)} continue
    set key [list $mode $pin_name]
    if {![dict exists $ends $key] || $slack < [dict get $ends $key]} {
      dict set ends $key $slack
    }
  }
  close $channel
  puts "ECO swap: $rows endpoints read from $list_file"
}
puts "ECO swap: [dict size $ends] endpoints under $::env(ECO_SWAP_FLOOR) ps"

proc slower_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem vt] || $vt eq "R"} {
    return ""
  }
  if {[[ord::get_db] findMaster ${stem}R] eq "NULL" || [llength [get_lib_cells -quiet */${stem}R]] == 0} {
    return ""
  }
  return ${stem}R
}
proc sta_cell {name} {
  return [lindex [get_cells [string map {[ \\[ ] \\]} $name]] 0]
}

# The cell for an endpoint: walking back from the pin, the first cell with
# a slower twin, while each cell's output drives one pin alone.
proc swap_cell {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in {NULL {}}} {
    return ""
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || [$driver isDoNotTouch]
        || [[$driver getMaster] isSequential]} {
      return ""
    }
    if {[slower_master [[$driver getMaster] getName]] ne ""} {
      return $driver
    }
    # One input onwards: a cell with more than one input ends the walk.
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set hold_before [dict create]
foreach mode {func shift} {
  read_mode [dict get $mode_sdc $mode]
  dict set hold_before $mode [worst_ps min]
}
read_mode [dict get $mode_sdc func]
puts [format "ECO swap before: func setup %.1f ps, func hold %.1f ps, shift hold %.1f ps" \
  [worst_ps max] [dict get $hold_before func] [dict get $hold_before shift]]

set swaps [dict create]
foreach mode {func shift} {
  read_mode [dict get $mode_sdc $mode]
  dict for {key slack} $ends {
    lassign $key end_mode pin_name
    if {$end_mode ne $mode} continue
    if {[regexp {^u_part[0-9]+/} $pin_name]} {
      puts [format "ECO swap left: %s (%s, %.1f ps, inside a partition)" $pin_name $mode $slack]
      continue
    }
    # The flat reading names brackets plainly; the database escapes them.
    set pin [sta::find_pin $pin_name]
    if {$pin in {NULL {}}} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin in {NULL {}}} {
      utl::error FLW 936 "ECO swap: no pin $pin_name in the top."
    }
    # An endpoint of both modes whose cell the func pass has already taken
    # to its RVT twin finds no cell here in shift, and is reported so.
    set cell [swap_cell $pin]
    if {$cell eq ""} {
      puts [format "ECO swap left: %s (%s, %.1f ps, no single-fanout cell with a slower twin)" $pin_name $mode $slack]
      continue
    }
    set name [$cell getName]
    if {[dict exists $swaps $name]} continue
    set from [[$cell getMaster] getName]
    set to [slower_master $from]
    set hold_was [end_slack $pin min]
    replace_cell [sta_cell $name] [lindex [get_lib_cells */$to] 0]
    set hold_now [end_slack $pin min]
    if {$hold_now <= $hold_was} {
      replace_cell [sta_cell $name] [lindex [get_lib_cells */$from] 0]
      puts [format "ECO swap taken back: %s %s to %s for %s (%s): hold %.1f to %.1f ps" \
        $name $from $to $pin_name $mode $hold_was $hold_now]
      continue
    }
    dict set swaps $name [list $from $to $pin_name]
    puts [format "ECO swap: %s %s to %s for %s (%s, flat %.1f ps): hold %.1f to %.1f ps" \
      $name $from $to $pin_name $mode $slack $hold_was $hold_now]
  }
}

# SETUP
# Each swapped cell's endpoint keeps the setup margin in both modes, or the
# swap is taken back.
foreach mode {func shift} {
  read_mode [dict get $mode_sdc $mode]
  dict for {name change} $swaps {
    lassign $change from to pin_name
    set pin [sta::find_pin $pin_name]
    if {$pin in {NULL {}}} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
    }
    set setup [end_slack $pin max]
    if {$setup < $::env(ECO_SWAP_SETUP_MARGIN)} {
      replace_cell [sta_cell $name] [lindex [get_lib_cells */$from] 0]
      dict unset swaps $name
      puts [format "ECO swap taken back: %s for %s, setup %.1f ps in %s" $name $pin_name $setup $mode]
    } else {
      puts [format "ECO swap setup: %s for %s, %.1f ps in %s" $name $pin_name $setup $mode]
    }
  }
}

# RESULT
# Setup is read again in both modes with every swap; the worst hold of a
# mode may not fall.
set worse {}
foreach mode {func shift} {
  read_mode [dict get $mode_sdc $mode]
  set hold_now [worst_ps min]
  set setup_now [worst_ps max]
  puts [format "ECO swap after (%s): setup %.1f ps, hold %.1f ps (%.1f before)" \
    $mode $setup_now $hold_now [dict get $hold_before $mode]]
  if {$hold_now < [dict get $hold_before $mode] - 0.05 || $setup_now < $::env(ECO_VT_SETUP_MARGIN)} {
    lappend worse $mode
  }
}
if {[llength $worse] > 0} {
  utl::error FLW 936 "ECO swap: with the swaps, worst hold fell or setup left the margin in [join $worse {, }]."
}

# The swaps are applied to the input database by eco_vt_apply.tcl in a
# session of its own, as the threshold-voltage stage's are.
set swap_file [open $::env(RESULTS_DIR)/$::env(ECO_VT_OUT)_swaps.txt w]
dict for {name change} $swaps {
  puts $swap_file "$name [lindex $change 1]"
}
close $swap_file
puts "ECO swap: [dict size $swaps] swaps written"
# A swap changes no constraint: the input stage's SDC goes on with the
# database (this session last read the shift file).
file copy -force $::env(RESULTS_DIR)/$::env(ECO_VT_IN).sdc $::env(RESULTS_DIR)/$::env(ECO_VT_OUT).sdc
