utl::set_metrics_stage "eco_vt__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_VT_IN).odb $::env(ECO_VT_IN).sdc
source [file join [file dirname [info script]] final_layers.tcl]
source [file join [file dirname [info script]] layers.tcl]
set block [ord::get_db_block]

# THRESHOLD-VOLTAGE ECO ON THE ROUTED TOP
# The ECO before this stage repairs on estimated wires for the nets that it
# changes, and its router then draws every signal wire again, so its setup
# and slew figures move once the top is extracted (run M9: setup read met by
# the ECO, -35.2 ps at sign-off). This stage reads the ECO's routed top on
# extracted parasitics and repairs setup and slew by threshold-voltage swaps
# alone. The kit's LVT, RVT and SLVT twins of a cell differ only in their
# implant layers (same size, pins and obstructions in the three LEFs), so a
# swap changes no placement and no wire, and the routed database stays clean.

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
set shift_sdc $::env(OBJECTS_DIR)/shift_eco_vt.sdc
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

set ::masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set ::masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set net_count [llength [$block getNets]]

# A master swap tells the global router that the instance's nets are dirty,
# and with no global route loaded that callback crashed (signal 11 in
# grt::GlobalRouter::addDirtyNet, on a trial on the routed partition). The
# routed guides are loaded for it; the incremental route is never ended, as
# no wire changes.
global_route -start_incremental

read_mode $shift_sdc
set shift_before [worst_ps min]
read_mode $::env(MODE_SDC)
puts [format "ECO VT before: func setup %.1f ps, func hold %.1f ps, shift hold %.1f ps, slew violators %d" \
  [worst_ps max] [worst_ps min] $shift_before [sta::max_slew_violation_count]]

# SETUP
# A cell whose faster twin the platform bars (the *xp* hold buffers among
# them) is kept out of the repair: given HB4xp67_ASAP7_75t_R, the swap move
# picked BUFx4_ASAP7_75t_SL, another size (a trial on M10's routed top).
set barred {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {[string match *xp* [$master getName]]} {
    $inst setDoNotTouch 1
    lappend barred $inst
  }
}
puts "ECO VT cells kept from the repair, their twins barred: [llength $barred]"
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_VT_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
foreach inst $barred {
  $inst setDoNotTouch 0
}

proc slvt_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem vt] || $vt eq "SL"} {
    return ""
  }
  if {[[ord::get_db] findMaster ${stem}SL] eq "NULL" || [llength [get_lib_cells -quiet */${stem}SL]] == 0} {
    return ""
  }
  return ${stem}SL
}

# The barred cells on a path still inside the setup margin are then taken
# to their SLVT twin by name. In run M11 an HB4xp67 that the ECO's hold
# repair had put on the core reset synchronizer's output took 161 ps at SS
# on the path that missed func setup by 11.6 ps at sign-off, and the repair
# above could not swap it. The hold step below takes a swap back where hold
# falls under the floor.
set barred_swaps 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_VT_SETUP_MARGIN)] {
  foreach pin [[$path_end path] pins] {
    set sta_inst [$pin instance]
    if {$sta_inst in {NULL {}}} continue
    set db_inst [sta::sta_to_db_inst $sta_inst]
    if {$db_inst in {NULL {}} || [$db_inst isDoNotTouch]} continue
    set master_name [[$db_inst getMaster] getName]
    if {![string match *xp* $master_name]} continue
    set to [slvt_master $master_name]
    if {$to eq ""} continue
    replace_cell $sta_inst [lindex [get_lib_cells */$to] 0]
    incr barred_swaps
  }
}
puts "ECO VT barred cells on setup paths made SLVT: $barred_swaps"

# SLEW
# A pin over the slew limit takes its net's driver to SLVT, the strongest
# twin of the same size. The hold buffers are among them: run M7's slew miss
# (388.7 ps against 320 at SS) was on the net of hold27799, an HB4xp67. The
# platform bars the *xp* cells from the repairs, which pick among all sizes,
# but the SLVT twin of a hold buffer that is already placed and routed has its
# footprint, pins and obstructions, so it is taken here by name.
set slew_drivers 0
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  set pin_name [lindex [string trim $line] 0]
  if {![string match "*VIOLATED*" $line]} continue
  set pin [sta::find_pin $pin_name]
  if {$pin in {NULL {}}} {
    utl::error FLW 923 "ECO VT: no pin $pin_name from the slew report."
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net in {NULL {}} || [$db_net getSigType] ne "SIGNAL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set sta_inst [$driver instance]
      set db_inst [sta::sta_to_db_inst $sta_inst]
      if {$db_inst in {NULL {}} || [$db_inst isDoNotTouch]} continue
      set to [slvt_master [[$db_inst getMaster] getName]]
      if {$to eq ""} continue
      replace_cell $sta_inst [lindex [get_lib_cells */$to] 0]
      incr slew_drivers
    }
  }
}
puts "ECO VT slew drivers made SLVT: $slew_drivers"

# HOLD
# A swap speeds the short paths through the cell too. Swaps on a path whose
# hold slack falls under the floor in either mode are taken back, and setup
# is read again afterwards.
proc swapped {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      utl::error FLW 922 "ECO VT: instance $name is new; only swaps are allowed here."
    }
    set before [dict get $::masters $name]
    if {[[$inst getMaster] getName] ne $before} {
      dict set result $name $before
    }
  }
  return $result
}
set reverted 0
foreach sdc [list $::env(MODE_SDC) $shift_sdc] {
  read_mode $sdc
  set changes [swapped]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_VT_HOLD_FLOOR)] {
    foreach pin [[$path_end path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst in {NULL {}}} continue
      set db_inst [sta::sta_to_db_inst $sta_inst]
      if {$db_inst in {NULL {}}} continue
      set name [$db_inst getName]
      if {[dict exists $changes $name]} {
        replace_cell $sta_inst [lindex [get_lib_cells */[dict get $changes $name]] 0]
        dict unset changes $name
        incr reverted
      }
    }
  }
}
puts "ECO VT swaps taken back for hold: $reverted"

# HOLD BY THE CAPTURE CLOCK
# An endpoint still under the hold floor in either mode whose data pin no
# swap can slow (run M17: u_part1/wake straight to
# u_clock_ctrl/u_wake_sync/stage1[1]/D, -0.3 ps in shift at FF at sign-off,
# with no cell between) gets its capture clock earlier: the leaf buffer that
# drives its clock pin takes its SLVT twin. The swaps are kept only if func
# setup at SS stays within 5 ps of the setup margin and the worst hold gets
# better in one mode and worse in neither; otherwise every one is taken
# back.
proc leaf_driver {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin in {NULL {}}} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst in {NULL {}}} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach load [[$clock getNet] getITerms] {
    if {[$load isOutputSignal]} {
      return [$load getInst]
    }
  }
  return ""
}
proc sta_cell {name} {
  return [lindex [get_cells [string map {[ \\[ ] \\]} $name]] 0]
}
set leaf_swaps [dict create]
set hold_before [dict create]
foreach sdc [list $::env(MODE_SDC) $shift_sdc] {
  read_mode $sdc
  dict set hold_before $sdc [worst_ps min]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_VT_HOLD_FLOOR)] {
    set leaf [leaf_driver [get_full_name [$path_end pin]]]
    if {$leaf eq "" || [$leaf isDoNotTouch] || [dict exists $leaf_swaps [$leaf getName]]} continue
    set from [[$leaf getMaster] getName]
    set to [slvt_master $from]
    if {$to eq ""} continue
    replace_cell [sta_cell [$leaf getName]] [lindex [get_lib_cells */$to] 0]
    dict set leaf_swaps [$leaf getName] $from
    puts "ECO VT capture clock: [$leaf getName] $from to $to, for [get_full_name [$path_end pin]]"
  }
}
if {[dict size $leaf_swaps] > 0} {
  set worse 0
  set better 0
  foreach sdc [list $shift_sdc $::env(MODE_SDC)] {
    read_mode $sdc
    set now [worst_ps min]
    puts [format "ECO VT capture clock: hold %.1f ps before, %.1f ps after" [dict get $hold_before $sdc] $now]
    if {$now < [dict get $hold_before $sdc] - 0.05} {
      set worse 1
    } elseif {$now > [dict get $hold_before $sdc] + 0.05} {
      set better 1
    }
  }
  set setup_now [worst_ps max]
  if {$worse || !$better || $setup_now < $::env(ECO_VT_SETUP_MARGIN) - 5.0} {
    dict for {name from} $leaf_swaps {
      replace_cell [sta_cell $name] [lindex [get_lib_cells */$from] 0]
    }
    puts [format "ECO VT capture clock: %d swaps taken back (setup %.1f ps)" [dict size $leaf_swaps] $setup_now]
  } else {
    puts [format "ECO VT capture clock: %d leaf buffers made SLVT, setup %.1f ps" [dict size $leaf_swaps] $setup_now]
  }
}

# RESULT
# Every change must be a swap between twins of one size at the same place.
set changes [swapped]
if {[llength [$block getNets]] != $net_count} {
  utl::error FLW 922 "ECO VT: the net count changed; only swaps are allowed here."
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    utl::error FLW 922 "ECO VT: instance $name moved; only swaps are allowed here."
  }
}
dict for {name before} $changes {
  set now [[$block findInst $name] getMaster]
  set was [[ord::get_db] findMaster $before]
  if {[$now getWidth] != [$was getWidth] || [$now getHeight] != [$was getHeight]
      || [regsub {_(L|R|SL)$} [$now getName] {}] ne [regsub {_(L|R|SL)$} $before {}]} {
    utl::error FLW 922 "ECO VT: $name went from $before to [$now getName], not a twin of one size."
  }
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
read_mode $shift_sdc
set shift_after [worst_ps min]
read_mode $::env(MODE_SDC)
puts [format "ECO VT after: %d cells swapped, func setup %.1f ps, func hold %.1f ps, shift hold %.1f ps, slew violators %d, SLVT %d of %d core cells" \
  [dict size $changes] [worst_ps max] [worst_ps min] $shift_after [sta::max_slew_violation_count] $slvt $cells]
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end

# The swaps are written out and applied to the ECO's database by
# eco_vt_apply.tcl in a session of its own. In this session a master swap
# took the routed wires off the swapped cell's nets (run M11: 28 nets open at
# sign-off after 15 swaps; a trial on the routed partition: 7 nets after 4
# swaps, 11 with the guides read instead of the incremental route), while the
# same swaps on the database read alone kept every wire (50 swaps on the
# routed partition).
set swap_file [open $::env(RESULTS_DIR)/$::env(ECO_VT_OUT)_swaps.txt w]
dict for {name before} $changes {
  puts $swap_file "$name [[[$block findInst $name] getMaster] getName]"
}
close $swap_file
puts "ECO VT swaps written: [dict size $changes]"
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_VT_OUT).sdc
