utl::set_metrics_stage "eco_slew__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_vt.odb 5_5_eco_vt.sdc
source [file join [file dirname [info script]] final_layers.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
set block [ord::get_db_block]

# SLEW ON THE ROUTED TOP
# The ECO repairs slew on estimated wires for the nets that it changes, and
# the threshold-voltage stage can only take a driver to its SLVT twin. Run
# M11's top kept one pin over the limit after both: place17525/A at 355.3 ps
# SS (limit 320), the far end of an 88 um branch of a reset buffer net,
# net30980, whose driver (load_slew30981, BUFx16f) was already SLVT and also
# feeds seven more buffers 20 to 37 um away on the other side of the
# keep-out. Here the pins still over the limit on the extracted routed top
# get a copy of their net's driver, with the same inputs: the copy drives
# the violating pins alone, and the rest of the net keeps its wires. The
# copy is placed halfway from the driver to the centre of the violating
# pins, so that a long branch is split in two, as a repeater would split
# it, and the driver no longer carries the rest of the net's load. Only the
# nets that the copy touches lose their wires, and the detailed router
# draws them again among the others.

# ROUTED PARASITICS
# The threshold-voltage stage's extraction of the routed top, whose swaps
# change no wire. The top is not extracted in this session ahead of its
# route: after an extraction in the same session the detailed router took
# every wire as new (run M16's slew stage: 2,007,589 markers half-way
# through its first round, each on one net's own short M2 or M3 shape; a
# trial at this commit with the extraction and with the untouched nets'
# guides cleared read 1,348,346 markers 30% into it). The database is
# written before the extraction that reads the result.
eco_parasitics_file $::env(OBJECTS_DIR)/5_5_eco_vt.spef
set spef $::env(OBJECTS_DIR)/5_6_eco_slew.spef
file copy -force $::env(OBJECTS_DIR)/5_5_eco_vt.spef $spef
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
read_mode $spef $::env(MODE_SDC)

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin_name [lindex [string trim $line] 0]
    if {[sta::find_pin $pin_name] in {NULL {}}} {
      utl::error FLW 926 "ECO slew: no pin $pin_name from the slew report."
    }
    if {$pin_name ni $pins} {
      lappend pins $pin_name
    }
  }
  return $pins
}
set violators [slew_violators]
puts "ECO slew violators before: [llength $violators] [lrange $violators 0 9]"

# The violating load pins, grouped by their net. A driver's output pin is
# listed too when its own slew is over the limit; its net must then have a
# violating load pin, which the copy takes (run M17: hold29746/Y with the
# scan input that it drives).
set loads [dict create]
set outputs {}
foreach pin_name $violators {
  set pin [sta::find_pin $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in {NULL {}}} {
    utl::error FLW 926 "ECO slew: $pin_name is not a pin of a cell."
  }
  if {[$iterm isOutputSignal]} {
    lappend outputs $pin_name $iterm
    continue
  }
  if {![$iterm isInputSignal]} {
    utl::error FLW 926 "ECO slew: $pin_name is not an input or output pin of a cell."
  }
  dict lappend loads [[$iterm getNet] getName] $iterm
}
foreach {pin_name iterm} $outputs {
  if {![dict exists $loads [[$iterm getNet] getName]]} {
    utl::error FLW 926 "ECO slew: output $pin_name is over the limit, but no load pin of its net is."
  }
  puts "ECO slew: output $pin_name is over the limit; its net's violating loads take the copy"
}

set changed_nets [dict create]
set copies {}
if {[dict size $loads] > 0} {
  remove_fillers
  global_route -start_incremental
}
dict for {net_name iterms} $loads {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
    utl::error FLW 926 "ECO slew: net $net_name has no driver that may be copied."
  }
  set original [$driver getInst]
  set master [$original getMaster]
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    utl::error FLW 926 "ECO slew: driver [$original getName] of $net_name has $outputs outputs."
  }
  set copy [odb::dbInst_create $block $master [$original getName]_slew]
  foreach iterm [$original getITerms] {
    if {![$iterm isInputSignal]} continue
    set input_net [$iterm getNet]
    if {$input_net eq "NULL"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
    dict set changed_nets [$input_net getName] $input_net
  }
  set copy_net [odb::dbNet_create $block ${net_name}_slew]
  $copy_net setSigType SIGNAL
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$original getLocation] driver_x driver_y
  set copy_x [expr {int(($driver_x + $sum_x / [llength $iterms]) / 2)}]
  set copy_y [expr {int(($driver_y + $sum_y / [llength $iterms]) / 2)}]
  $copy setLocation $copy_x $copy_y
  $copy setOrient [$original getOrient]
  $copy setPlacementStatus PLACED
  dict set changed_nets $net_name $net
  dict set changed_nets [$copy_net getName] $copy_net
  lappend copies $copy
  puts [format "ECO slew: %s (%s) drives %d pins of %s, placed at (%.3f, %.3f) um from the driver's (%.3f, %.3f) um" \
    [$copy getName] [$master getName] [llength $iterms] $net_name \
    [ord::dbu_to_microns $copy_x] [ord::dbu_to_microns $copy_y] \
    [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
}

if {[llength $copies] > 0} {
  # LEGALIZATION
  # Only the copies move: every other cell is locked around the placer.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $copies $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach copy $copies {
    puts "ECO slew: [$copy getName] at [lmap value [$copy getLocation] {ord::dbu_to_microns $value}]"
  }
  check_placement -verbose

  # ROUTE
  # The touched nets lose their wires and are routed again; every other net
  # keeps its own (eco_reroute.tcl).
  eco_reroute $changed_nets $::env(REPORTS_DIR)/5_6_eco_slew_drc.rpt "ECO slew"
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
    utl::error FLW 926 "ECO slew: [llength $open] nets have no wire after the route, first [lrange $open 0 4]."
  }
}

write_db $::env(RESULTS_DIR)/5_6_eco_slew.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_slew.sdc

if {[llength $copies] > 0} {
  # The result, read on the extracted routed top, after the database is
  # written. The hold stage reads this extraction.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  read_mode $spef $::env(MODE_SDC)
  set after [slew_violators]
  puts "ECO slew violators after: [llength $after] [lrange $after 0 9]"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
