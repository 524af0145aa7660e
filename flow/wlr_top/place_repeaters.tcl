# CONFIGURATION BUS REPEATERS
# Each cfg_range bit runs from its column copy to four partitions 300 um
# apart. The repair judges these nets on the estimated wire and leaves them
# with one driver, while they route out 1.5 times their half perimeter. They
# get a repeater at least every 100 um, one partition pitch, ahead of the
# flow's own repair. Every other net is held out of this pass, since a
# repeater every 100 um on all long nets of the top filled the channels.
set block [ord::get_db_block]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

set bus_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match u_part* [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {[string match cfg_range* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      dict set bus_nets [[$pin getNet] getName] 1
    }
  }
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $bus_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}

# Mouth of the side channels
# A repeater that lands in a side channel between the bank columns' south
# ends and the gap above the middle partitions is moved just south of the
# bank columns, into the open spine. Moved north instead, the repeaters piled
# up in that gap, and the row buses already fill the channel there.
set added 0
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$y > 187.5 && $y < 206.0 && ($x < 82.16 || $x > 137.84)} {
    set x [expr {$x < 82.16 ? max($x, 67.36) : min($x, 167.84)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 187.0]
    incr moved
  }
}
puts "Configuration bus: [dict size $bus_nets] nets, $added repeaters, $moved moved out of the channel mouths"
