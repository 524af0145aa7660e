# LANDING REGISTERS AND CONFIGURATION COPIES
# Each column's landing registers go into a band in the spine just south of
# the bank columns, beside their partitions, with the gate that drives each D
# pin held next to its register. The band lies between the log pins of the
# two middle partitions, so the row buses are no longer than at mid-column.
# Held in the side channel at mid-column instead, the band sat in the mouth
# where the bank columns end, and the row buses drawn to it overflowed there.
# Left free, the last gate of each bit went about 50 um south of its register
# and each bit crossed that mouth twice.
#
# The column's copies of the configuration bus go in the rows between the
# band and the bank columns' south ends. That is still between the cfg_range
# pins of the two middle partitions, so no pin is farther than from
# mid-column. Kept in the side channel at mid-column, the copies drew their
# input gates and output inverters into the spine, and each bit crossed the
# channel mouth three times.
#
# All of them are moved ahead of global placement and held there, so the
# placer draws the column mux and the copies' gates to them.
set block [ord::get_db_block]
set halo 1.0
set band_bottom 151.0
set band_top 180.5
set band_width 20.0
set copy_top 187.5  ;# bank columns' south ends less their row halo
set copy_width 24.0

proc bbox_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

foreach {column pairs} {east {u_part0 u_part1 u_part2 u_part3} west {u_part4 u_part5 u_part6 u_part7}} {
  lassign [bbox_um [$block findInst [lindex $pairs 0]]] part_left - part_right -

  set flops [dict create]
  set gates [dict create]
  set width 0.0
  set gate_width 0.0
  foreach inst [$block getInsts] {
    if {[regexp "^u_column_$column/landed_row\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit]} {
      dict set flops $bit $inst
      set width [expr {max($width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
      set driver [[[$inst findITerm D] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match "u_column_$column/*" [[$driver getInst] getName]]
          && ![[[$driver getInst] getMaster] isSequential]} {
        set gate [$driver getInst]
        dict set gates $bit $gate
        set gate_width [expr {max($gate_width, [ord::dbu_to_microns [[$gate getMaster] getWidth]])}]
      }
    }
  }

  # Landing band
  # Bit i of every partition lies 0.096 i um above the first, so the bits
  # climb the band in order and no two bits cross. The rows alternate their
  # offset by half a pitch to spread the pins over the tracks.
  if {$column eq "east"} {
    set band_x1 [expr {$part_left - $halo}]
    set band_x0 [expr {$band_x1 - $band_width}]
  } else {
    set band_x0 [expr {$part_right + $halo}]
    set band_x1 [expr {$band_x0 + $band_width}]
  }
  set rows [expr {int(($band_top - $band_bottom) / 0.27)}]
  set per_row [expr {int(ceil(double([dict size $flops]) / $rows))}]
  set pitch [expr {$band_width / $per_row}]
  set position 0
  foreach bit [lsort -integer [dict keys $flops]] {
    set flop [dict get $flops $bit]
    set row [expr {$position / $per_row}]
    set slot [expr {$position % $per_row}]
    set x [expr {$band_x0 + ($slot + 0.5 * ($row % 2)) * $pitch}]
    set x [expr {min($x, $band_x1 - $width - $gate_width)}]
    set y [expr {$band_bottom + $row * 0.27}]
    set flop_width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    if {[dict exists $gates $bit]} {
      set gate [dict get $gates $bit]
      if {$column eq "east"} {
        $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $gate setLocation [ord::microns_to_dbu [expr {$x + $flop_width}]] [ord::microns_to_dbu $y]
      } else {
        set gate_here [ord::dbu_to_microns [[$gate getMaster] getWidth]]
        $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $flop setLocation [ord::microns_to_dbu [expr {$x + $gate_here}]] [ord::microns_to_dbu $y]
      }
      $gate setPlacementStatus FIRM
    } else {
      $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
    $flop setPlacementStatus FIRM
    incr position
  }
  puts [format "Landing %s: %d registers with %d input gates, %d a row, in x %.2f to %.2f, y %.2f to %.2f" \
    $column [dict size $flops] [dict size $gates] $per_row $band_x0 $band_x1 $band_bottom [expr {$y + 0.27}]]

  # Configuration copies
  # Each copy takes 1.4 times its width, in rows upwards from the band.
  set copy_names [dict create]
  set width 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_range_$column/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set copy_names [$inst getName] $inst
      set width [expr {max($width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
    }
  }
  if {$column eq "east"} {
    set copy_x0 [expr {$part_left - $halo - $copy_width}]
  } else {
    set copy_x0 [expr {$part_right + $halo}]
  }
  set per_row [expr {int($copy_width / (1.4 * $width))}]
  set position 0
  foreach name [lsort -dictionary [dict keys $copy_names]] {
    set inst [dict get $copy_names $name]
    set row [expr {$position / $per_row}]
    set x [expr {$copy_x0 + ($position % $per_row) * 1.4 * $width}]
    set y [expr {$band_top + $row * 0.27}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr position
  }
  set copy_end [expr {$y + 0.27}]
  if {$copy_end > $copy_top} {
    puts "Warning: copies of $column reach y $copy_end, above $copy_top"
  }
  puts [format "Copies %s: %d configuration copies, %d a row, in x %.2f to %.2f, y %.2f to %.2f" \
    $column [dict size $copy_names] $per_row $copy_x0 [expr {$copy_x0 + $copy_width}] $band_top $copy_end]
}
