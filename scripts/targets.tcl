set block [ord::get_db_block]
set level [$block getName]
set misses 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc judge {pass name text} {
  puts "[expr {$pass ? {PASS} : {FAIL}}] $name: $text"
  if {!$pass} {
    incr ::misses
  }
}

# CELLS
# Fill and decap (CORE_SPACER) stay out of every count, since they only take
# up what the other cells leave. Taps count in the area, because their row
# space is lost to logic, but they are no logic cell of the SLVT share.
# Partitions and SRAMs are not counted. ASAP7 names the threshold in the
# master's suffix (_L, _R, _SL).
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# SLVT SHARE
if {$cells == 0} {
  judge 0 slvt "no standard cell in $level"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  judge [expr {$share <= 32.0}] slvt [format "%.1f%% of %d cells in %s are SLVT (%d), at most 32%%" $share $cells $level $slvt]
}

# UTILIZATION
# The partition core is drawn from the synthesized cells at 58%. A larger core
# misses the target, while the buffers and the tree that the flow adds can only
# raise the figure.
if {$level eq "wlr_part"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {$utilization >= 58.0}] utilization [format "%.1f%% (%.1f um2 of cells and taps in a core of %.3f x %.3f um), at least 58%%" \
    $utilization $cell_area [um [$core dx]] [um [$core dy]]]
}

# CHANNELS
# Every side of every hard block (partition, log bank macro, transmit FIFO
# macro) is measured to the nearest block that faces it, or else to the die
# edge, and every such gap is a channel of at most 12 um. The one exception is
# the spine's logic area, south of the bank columns and outside the transmit
# FIFO's box (its macros and the strip below them): a gap that lies wholly in
# that area opens onto the packer's placement area and is printed, not judged.
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {low0 high0 low1 high1} {
  return [expr {min($high0, $high1) - max($low0, $low1) > 1e-3}]
}

if {$level eq "wlr_top"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
  lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
  set centre [expr {($die_x0 + $die_x1) / 2}]

  set blocks {}
  set partitions 0
  set spine_x0 $die_x0
  set spine_x1 $die_x1
  set bank_south $die_y1
  set fifo_box {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lappend blocks $inst
    lassign [box_um $inst] x0 y0 x1 y1
    switch -glob [$master getName] {
      wlr_part {
        incr partitions
        if {($x0 + $x1) / 2 < $centre} {
          set spine_x0 [expr {max($spine_x0, $x1)}]
        } else {
          set spine_x1 [expr {min($spine_x1, $x0)}]
        }
      }
      fakeram* {
        set bank_south [expr {min($bank_south, $y0)}]
      }
      fakeregfile* {
        if {$fifo_box eq ""} {
          set fifo_box [list $x0 $die_y0 $x1 $y1]
        }
        lassign $fifo_box fx0 fy0 fx1 fy1
        set fifo_box [list [expr {min($fx0, $x0)}] $fy0 [expr {max($fx1, $x1)}] [expr {max($fy1, $y1)}]]
      }
    }
  }
  if {$partitions != 8} {
    judge 0 channels "$partitions partitions placed, 8 expected"
  }
  if {$fifo_box eq ""} {
    judge 0 channels "no transmit FIFO macro placed"
    set fifo_box [list 0 0 0 0]
  }
  lassign $fifo_box fx0 fy0 fx1 fy1
  puts [format "Spine logic area: x %.3f to %.3f um, south of y %.3f um, outside the transmit FIFO box (%.3f %.3f) (%.3f %.3f)" \
    $spine_x0 $spine_x1 $bank_south $fx0 $fy0 $fx1 $fy1]

  set widths {}
  set logic_gaps 0
  set measured [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks] {
    set name [string map {\\ {}} [$inst getName]]
    lassign [box_um $inst] x0 y0 x1 y1

    # Die edge first, then every block that faces the side; each entry holds
    # the gap, the neighbour and the gap's rectangle
    set nearest [dict create \
      north [list [expr {$die_y1 - $y1}] "" [list $x0 $y1 $x1 $die_y1]] \
      south [list [expr {$y0 - $die_y0}] "" [list $x0 $die_y0 $x1 $y0]] \
      east  [list [expr {$die_x1 - $x1}] "" [list $x1 $y0 $die_x1 $y1]] \
      west  [list [expr {$x0 - $die_x0}] "" [list $die_x0 $y0 $x0 $y1]]]
    foreach other $blocks {
      if {$other eq $inst} {
        continue
      }
      lassign [box_um $other] ox0 oy0 ox1 oy1
      set faces {}
      if {[overlap $x0 $x1 $ox0 $ox1] && $oy0 >= $y1 - 1e-3} {
        lappend faces north [expr {$oy0 - $y1}] [list [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0]
      }
      if {[overlap $x0 $x1 $ox0 $ox1] && $oy1 <= $y0 + 1e-3} {
        lappend faces south [expr {$y0 - $oy1}] [list [expr {max($x0, $ox0)}] $oy1 [expr {min($x1, $ox1)}] $y0]
      }
      if {[overlap $y0 $y1 $oy0 $oy1] && $ox0 >= $x1 - 1e-3} {
        lappend faces east [expr {$ox0 - $x1}] [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]
      }
      if {[overlap $y0 $y1 $oy0 $oy1] && $ox1 <= $x0 + 1e-3} {
        lappend faces west [expr {$x0 - $ox1}] [list $ox1 [expr {max($y0, $oy0)}] $x0 [expr {min($y1, $oy1)}]]
      }
      if {[overlap $x0 $x1 $ox0 $ox1] && [overlap $y0 $y1 $oy0 $oy1]} {
        judge 0 "channel/$name" "overlaps [$other getName]"
      }
      foreach {side gap rectangle} $faces {
        if {$gap < [lindex [dict get $nearest $side] 0]} {
          dict set nearest $side [list $gap [string map {\\ {}} [$other getName]] $rectangle]
        }
      }
    }

    dict for {side entry} $nearest {
      lassign $entry gap neighbour rectangle
      if {$neighbour eq ""} {
        set key "$name $side edge"
        set text [format "%.3f um to the die edge" $gap]
      } else {
        set key [join [lsort [list $name $neighbour]] " - "]
        set text [format "%.3f um" $gap]
      }
      if {[dict exists $measured $key]} {
        continue
      }
      dict set measured $key 1
      lassign $rectangle rx0 ry0 rx1 ry1
      set in_spine [expr {$rx0 >= $spine_x0 - 1e-3 && $rx1 <= $spine_x1 + 1e-3 && $ry1 <= $bank_south + 1e-3}]
      set in_fifo [expr {[overlap $rx0 $rx1 $fx0 $fx1] && [overlap $ry0 $ry1 $fy0 $fy1]}]
      if {$in_spine && !$in_fifo} {
        incr logic_gaps
        puts [format "NOTE channel/%s: %s, opens onto the spine's logic area, not judged" $key $text]
        continue
      }
      lappend widths $gap
      judge [expr {$gap <= 12.0}] "channel/$key" "$text, at most 12 um"
    }
  }
  if {[llength $widths]} {
    puts [format "Channels: %d measured, %.3f to %.3f um; %d gaps open onto the spine's logic area" \
      [llength $widths] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $logic_gaps]
  } else {
    judge 0 channels "no channel measured"
  }
}

if {$misses} {
  puts "TARGETS FAIL: $misses missed in $level"
  exit 1
}
puts "TARGETS PASS: $level"
exit 0
