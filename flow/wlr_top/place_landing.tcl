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
# The column's copy of the configuration bus stays in the side channel at
# mid-column, between the cfg_range pins of the two middle partitions, where
# the farthest pin is nearest.
#
# All of them are moved ahead of global placement and held there, so the
# placer draws the column mux and the copies' input gates to them.
set block [ord::get_db_block]
set halo 1.0
set band_bottom 151.0
set band_top 184.0
set band_width 20.0

proc bbox_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

foreach {column pairs} {east {u_part0 u_part1 u_part2 u_part3} west {u_part4 u_part5 u_part6 u_part7}} {
  # Side channel between the partition column and the nearest bank
  lassign [bbox_um [$block findInst [lindex $pairs 0]]] part_left - part_right -
  set x0 ""
  set x1 ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match u_part* [$inst getName]]} continue
    lassign [bbox_um $inst] left - right -
    if {$column eq "east" && $right <= $part_left && ($x0 eq "" || $right > $x0)} {
      set x0 $right
    }
    if {$column eq "west" && $left >= $part_right && ($x1 eq "" || $left < $x1)} {
      set x1 $left
    }
  }
  if {$column eq "east"} {
    set x1 $part_left
  } else {
    set x0 $part_right
  }
  set x0 [expr {$x0 + $halo}]
  set x1 [expr {$x1 - $halo}]

  # Centre between the two pairs' shared edges
  set edges {}
  foreach {upper lower} $pairs {
    lassign [bbox_um [$block findInst $upper]] - upper_bottom - -
    lassign [bbox_um [$block findInst $lower]] - - - lower_top
    lappend edges [expr {($upper_bottom + $lower_top) / 2}]
  }
  set centre [expr {([lindex $edges 0] + [lindex $edges 1]) / 2}]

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
  set copy_names [dict create]
  set copy_width 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_range_$column/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set copy_names [$inst getName] $inst
      set copy_width [expr {max($copy_width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
    }
  }
  set copies [lmap name [lsort -dictionary [dict keys $copy_names]] {dict get $copy_names $name}]

  # Each copy takes 1.4 times its width, and the rows alternate above and
  # below the centre.
  set per_row [expr {max(1, int(($x1 - $x0) / (1.4 * $copy_width)))}]
  set position 0
  foreach inst $copies {
    set row [expr {$position / $per_row}]
    set slot [expr {$position % $per_row}]
    set offset [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
    set x [expr {$x0 + $slot * 1.4 * $copy_width}]
    set y [expr {$centre - 0.135 + $offset * 0.27}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr position
  }
  puts [format "Copies %s: %d configuration copies, %d a row, in x %.2f to %.2f, y %.2f to %.2f" \
    $column [llength $copies] $per_row $x0 $x1 \
    [expr {$centre - ($row / 2 + 1) * 0.27}] [expr {$centre + ($row / 2 + 1) * 0.27}]]
}
