utl::set_metrics_stage "eco_fix__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_vt.odb 5_5_eco_vt.sdc
source [file join [file dirname [info script]] final_layers.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
set block [ord::get_db_block]

# FIXES ON THE ROUTED TOP
# Three kinds of edit on the threshold-voltage stage's routed top, routed
# together in one incremental route, since each detailed route of the top
# takes a quarter of an hour or more however small the change:
# - SLEW: pins over the slew limit get a copy of their net's driver.
# - CLOCK SINKS BEHIND THE KEEP-OUT: leaf sinks that the keep-out separates
#   from their leaf buffer get a buffer of their own on the far side.
# - FLAT HOLD: endpoints that the flat reading of both levels puts under the
#   hold floor get delay cells in front of their pin.
# Only the new cells move, and only the nets that they touch lose their
# wires, with the nets of pins that the router found without an access
# point in an earlier attempt of this stage (eco_reroute.tcl).

# SLEW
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
# it, and the driver no longer carries the rest of the net's load.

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
set spef $::env(OBJECTS_DIR)/5_6_eco_fix.spef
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
remove_fillers
global_route -start_incremental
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


# CLOCK SINKS BEHIND THE KEEP-OUT
# The tree stage gives sinks more than 60 um from their leaf buffer a buffer
# of their own (clock_post.tcl), by Manhattan distance. Run M17 left four
# registers of clknet_leaf_161_packer_clk just north of the keep-out with
# their buffer just south of it, 34 um away but 49 um around the box, and
# all eight pins over the clock slew limit at TT were on that net (67.1 ps
# against 60 ps). Here every leaf sink whose buffer the keep-out (any hard
# placement blockage) separates from it, so that no path inside the box
# that the two span avoids the keep-out, moves to a buffer of the leaf's
# own size at the centre of its group (sinks within 30 um of each other),
# driven from the net that drives the leaf buffer, so that the group stays
# at the leaf's level of the tree.
proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The extra length of the way round a box that fills the span of a and b
# across one axis and lies inside it along the other.
proc detour {a b boxes} {
  lassign $a ax ay
  lassign $b bx by
  set low_x [expr {min($ax, $bx)}]
  set high_x [expr {max($ax, $bx)}]
  set low_y [expr {min($ay, $by)}]
  set high_y [expr {max($ay, $by)}]
  set extra 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $low_x && $x1 >= $high_x && $y0 > $low_y && $y1 < $high_y} {
      set extra [expr {max($extra, 2.0 * min($low_x - $x0, $x1 - $high_x))}]
    }
    if {$y0 <= $low_y && $y1 >= $high_y && $x0 > $low_x && $x1 < $high_x} {
      set extra [expr {max($extra, 2.0 * min($low_y - $y0, $y1 - $high_y))}]
    }
  }
  return $extra
}

proc place_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

set boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[llength $boxes] == 0} {
  utl::error FLW 934 "ECO clock: the top has no hard placement blockage, so no keep-out was found."
}
set clock_buffers {}
set clock_index 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set output [$leaf findITerm Y]
  set net [$output getNet]
  set origin [pin_centre $output]
  set separated {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[detour $origin [pin_centre $iterm] $boxes] > 0.0} {
      lappend separated $iterm
    }
  }
  while {[llength $separated]} {
    set seed [pin_centre [lindex $separated 0]]
    set group {}
    set rest {}
    foreach iterm $separated {
      lassign [pin_centre $iterm] px py
      if {abs($px - [lindex $seed 0]) + abs($py - [lindex $seed 1]) <= 30.0} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set separated $rest
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [pin_centre $iterm] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
    }
    set name clock_behind_$clock_index
    set inst [odb::dbInst_create $block [$leaf getMaster] $name]
    set parent [[$leaf findITerm A] getNet]
    [$inst findITerm A] connect $parent
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    [$inst findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    place_at $inst $x $y
    dict set changed_nets [$parent getName] $parent
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$group_net getName] $group_net
    lappend clock_buffers $inst
    puts [format "ECO clock: %d sinks of %s behind the keep-out from its buffer at (%.1f, %.1f) um moved to %s at (%.1f, %.1f) um" \
      [llength $group] [$net getName] {*}$origin $name $x $y]
    incr clock_index
  }
}
puts "ECO clock: $clock_index groups of sinks behind the keep-out given their own buffer"

# FLAT HOLD
# The top's own timing reads each partition by its views. Read flat, with
# the partition's routed netlist and SPEF, run M17's top missed hold at FF
# in shift by up to 9.8 ps on 13 endpoints, partition outputs straight into
# the top's synchronizers (flat-timing), which the views read as met. The
# lists that scripts/flat_hold_list.tcl wrote from that flat reading name
# each endpoint under the floor with its hold slack; each endpoint of the
# top gets as many delay cells in front of its pin as its shortfall to the
# floor needs at the cell's fast-corner delay, while its setup slack at SS
# on the top's own timing keeps the setup margin for them. An endpoint
# inside a partition is reported and left: the partition is a hard block.
set flat_hold [dict create]
foreach list_file $::env(ECO_FLAT_HOLD_LISTS) {
  if {![file readable $list_file]} {
    utl::error FLW 935 "ECO flat hold: no list $list_file."
  }
  set channel [open $list_file]
  set rows 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 1]]} {
      utl::error FLW 935 "ECO flat hold: unreadable line in $list_file: $line"
    }
    lassign $line pin_name slack
    if {![dict exists $flat_hold $pin_name] || $slack < [dict get $flat_hold $pin_name]} {
      dict set flat_hold $pin_name $slack
    }
    incr rows
  }
  close $channel
  puts "ECO flat hold: $rows endpoints read from $list_file"
}
set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
if {$hold_master eq "NULL"} {
  utl::error FLW 935 "ECO flat hold: no master $::env(ECO_HOLD_CELL)."
}
proc setup_ps {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [$path_end slack]]
}
set hold_cells {}
dict for {pin_name slack} $flat_hold {
  if {[regexp {^u_part[0-9]+/} $pin_name]} {
    puts [format "ECO flat hold left: %s (%.1f ps, inside a partition)" $pin_name $slack]
    continue
  }
  set count [expr {int(ceil(($::env(ECO_FLAT_HOLD_FLOOR) - $slack) / $::env(ECO_HOLD_CELL_FAST_PS)))}]
  if {$count < 1} continue
  # The flat reading names brackets plainly; the database escapes them.
  set pin [sta::find_pin $pin_name]
  if {$pin in {NULL {}}} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$pin in {NULL {}}} {
    utl::error FLW 935 "ECO flat hold: no pin $pin_name in the top."
  }
  set setup [setup_ps $pin]
  if {$setup < $::env(ECO_HOLD_SETUP_MARGIN) + $count * $::env(ECO_HOLD_CELL_SLOW_PS)} {
    puts [format "ECO flat hold left: %s (hold %.1f ps, setup %.1f ps for %d cells)" $pin_name $slack $setup $count]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in {NULL {}} || ![$iterm isInputSignal]} {
    utl::error FLW 935 "ECO flat hold: endpoint $pin_name is not an input pin of a cell."
  }
  set net [$iterm getNet]
  set sink [$iterm getInst]
  dict set changed_nets [$net getName] $net
  for {set stage 1} {$stage <= $count} {incr stage} {
    set name eco_flat_hold_[llength $hold_cells]
    set cell [odb::dbInst_create $block $hold_master $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$sink getLocation]
    $cell setOrient [$sink getOrient]
    $cell setPlacementStatus PLACED
    dict set changed_nets [$net getName] $net
    lappend hold_cells $cell
  }
  $iterm disconnect
  $iterm connect $net
  puts [format "ECO flat hold: %s (hold %.1f ps, setup %.1f ps) gets %d cells" $pin_name $slack $setup $count]
}
puts "ECO flat hold: [llength $hold_cells] cells in front of the top's endpoints under $::env(ECO_FLAT_HOLD_FLOOR) ps"

set added [concat $copies $clock_buffers $hold_cells]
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
  foreach inst $added {
    puts "ECO fix: [$inst getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
  }
  check_placement -verbose

  # ROUTE
  # The touched nets lose their wires and are routed again; every other net
  # keeps its own (eco_reroute.tcl).
  eco_reroute $changed_nets $::env(REPORTS_DIR)/5_6_eco_fix_drc.rpt "ECO fix" $::env(OBJECTS_DIR)/5_6_eco_fix_access.txt
}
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
  utl::error FLW 926 "ECO fix: [llength $open] nets have no wire after the route, first [lrange $open 0 4]."
}

write_db $::env(RESULTS_DIR)/5_6_eco_fix.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_fix.sdc

if {[llength $added] > 0} {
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
  foreach inst $clock_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[catch {get_property [sta::find_pin $name] slew_max} slew]} {
          set slew "not read ($slew)"
        }
        puts "ECO clock: $name slew $slew ps"
      }
    }
  }
}
