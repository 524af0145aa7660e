# LOG BANKS
# Each bank is a column of its three macros, with its top level with the
# partitions' north edge. The banks stand clear of the keep-out by the band
# that this leaves, which gives the packer, write path and landed rows every
# layer to cross the spine on. The kit macros have every signal pin on their west edge, so banks 0 and
# 2 stay R0 and banks 1 and 3 are mirrored (MY): bank 0 faces the west
# channel, banks 1 and 2 the middle channel and bank 3 the east channel.
set block [ord::get_db_block]
set db [ord::get_db]

proc bbox_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc fix {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Macros by bank and part, and regfiles by index, from their instance names
set memories [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_bank\\?\[([0-3])\\?\]\.u_bank/(u_low|u_middle|u_high)$} $name -> bank part]} {
    dict set memories $bank $part $inst
  } elseif {[regexp {u_tx_fifo/u_ram/u_regfile([0-3])$} $name -> index]} {
    dict set memories regfile $index $inst
  }
}

set side_channel 11.88
set middle_channel 11.88

# Stacked macros stand apart by a gap. Abutted, the wire to the upper
# macro's lowest pin (0.048 um above its edge) came within 0.048 um of the
# lower macro's M4 obstruction, where M4 next to wide metal needs 0.072 um,
# and the router left that spacing marker at every joint.
set stack_gap 0.27

set spine_west [lindex [bbox_um [$block findInst u_part4]] 2]
set spine_east [lindex [bbox_um [$block findInst u_part0]] 0]
set partition_top [lindex [bbox_um [$block findInst u_part0]] 3]
set bank_height 0.0
foreach part {u_low u_middle u_high} {
  set bank_height [expr {$bank_height + [ord::dbu_to_microns [[[dict get $memories 0 $part] getMaster] getHeight]]}]
}
set bank_height [expr {$bank_height + 2 * $stack_gap}]

# place_macro moves each macro onto the pin tracks, so every column starts
# from where its neighbour actually ended, with a tenth of a micron to spare.
set bank_orientations {R0 MY R0 MY}
set x [expr {$spine_west + $side_channel}]
set bank_bottom [expr {floor(($partition_top - $bank_height) / 0.27) * 0.27}]
for {set bank 0} {$bank < 4} {incr bank} {
  set y $bank_bottom
  foreach part {u_low u_middle u_high} {
    set inst [dict get $memories $bank $part]
    fix $inst $x $y [lindex $bank_orientations $bank]
    lassign [bbox_um $inst] left bottom right top
    set y [expr {$top + $stack_gap}]
  }
  set y $top
  if {$bank == 0} {
    set bank_west $left
  }
  set x [expr {$right + ($bank == 1 ? $middle_channel : 0.1)}]
}

set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
puts [format "Banks: x %.3f to %.3f, y %.3f to %.3f, %.3f um below the die's north edge" \
  $bank_west $right $bank_bottom $y [expr {$die_top - $y}]]

# TRANSMIT FIFO
# The four regfile macros stand in two back-to-back pairs above the link
# adapter's strip along the south edge, one pair each side of the centre line,
# with the packer between them and the keep-out.
set regfile_width [ord::dbu_to_microns [[$db findMaster fakeregfile_64x64] getWidth]]
set south_strip 10.8
set pair_gap 11.88
set centre [expr {($spine_west + $spine_east) / 2}]
set y [expr {ceil(($south_strip + 1.08) / 0.27) * 0.27}]
set regfile_orientations {R0 MY R0 MY}
set x [expr {$centre - $pair_gap / 2 - 2 * $regfile_width - 0.1}]
for {set index 0} {$index < 4} {incr index} {
  set inst [dict get $memories regfile $index]
  fix $inst $x $y [lindex $regfile_orientations $index]
  set right [lindex [bbox_um $inst] 2]
  set x [expr {$right + ($index == 1 ? $pair_gap : 0.1)}]
}
