set failures 0

proc item {passed name detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {LEF_DB LEF_IN LEF_OUT MAX_ROUTING_LAYER TECH_LEF DESIGN_NAME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "input: $variable is not set"
  }
}
foreach variable {LEF_DB LEF_IN TECH_LEF} {
  if {![file readable $::env($variable)]} {
    fail "input: $variable $::env($variable) not found"
  }
}
set lef_out $::env(LEF_OUT)
file delete -force $lef_out

# DATABASE
read_db $::env(LEF_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(DESIGN_NAME)} {
  fail "database: $::env(LEF_DB) holds no block $::env(DESIGN_NAME)"
}
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$top_layer eq "NULL"} {
  fail "input: MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is not a layer of the kit"
}
set top_number [$top_layer getNumber]
set opened {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] > $top_number} {
    lappend opened [$layer getName]
  }
}
puts "layers above $::env(MAX_ROUTING_LAYER): $opened"

# SHAPES ABOVE THE ROUTING
# Each kind of shape is counted by layer, with its first example kept.
set found [dict create]

proc above {layer} {
  expr {$layer ne "NULL" && [$layer getNumber] > $::top_number}
}

proc record {kind layer example} {
  global found
  set key [list $kind [$layer getName]]
  if {[dict exists $found {*}$key]} {
    lassign [dict get $found {*}$key] count first
    dict set found {*}$key [list [incr count] $first]
  } else {
    dict set found {*}$key [list 1 $example]
  }
}

proc via_layers {via} {
  set layers [list [$via getBottomLayer] [$via getTopLayer]]
  lappend layers [[$via getTopLayer] getLowerLayer]
  return $layers
}

proc box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [via_layers $via]
  }
  return [list [$box getTechLayer]]
}

proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc report {kind} {
  global found
  if {![dict exists $found $kind]} {
    item 1 $kind "none above $::env(MAX_ROUTING_LAYER)"
    return
  }
  dict for {layer entry} [dict get $found $kind] {
    item 0 $kind "[lindex $entry 0] on $layer, first [lindex $entry 1]"
  }
}

# Signal and clock wires, vias included. The decoder gives the layer at a
# path, a junction or a via, and the points that follow lie on it.
set decoder [odb::dbWireDecoder]
set path_operations [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set via_operations [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set shape_operations [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set layer NULL
  set layer_above 0
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation in $shape_operations} {
      if {$layer_above} {
        record wires $layer [$net getName]
      }
    } elseif {$operation in $path_operations} {
      set layer [$decoder getLayer]
      set layer_above [above $layer]
    } elseif {$operation in $via_operations} {
      set via [expr {$operation == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach via_layer [via_layers $via] {
        if {[above $via_layer]} {
          record vias $via_layer "[$via getName] in [$net getName]"
        }
      }
      set layer [$decoder getLayer]
      set layer_above [above $layer]
    }
  }
}
puts "wires: $wired nets read"
report wires
report vias

set special 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr special
      foreach layer [box_layers $sbox] {
        if {[above $layer]} {
          record swires $layer "[$net getName] [box_text $sbox]"
        }
      }
    }
  }
}
puts "special wires: $special shapes read"
report swires

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach layer [box_layers $box] {
        if {[above $layer]} {
          record pins $layer "[$bterm getName] [box_text $box]"
        }
      }
    }
  }
}
report pins

foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {[above $layer]} {
    record fill $layer [box_text [$fill getRect]]
  }
}
report fill

# The keep-out's obstructions reach every routing layer of the kit. Above
# the routing they only keep the top's own router away, which stays below
# anyway, so they are left out. Any other obstruction up there fails.
set keepouts [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [continue] : [box_text [$blockage getBBox]]}
}]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {![above $layer]} continue
  if {[box_text $box] in $keepouts} {
    lappend keepout_layers [$layer getName]
  } else {
    record obstructions $layer [box_text $box]
  }
}
report obstructions
if {[llength $keepout_layers]} {
  puts "keep-out obstructions left out on: [lsort -unique $keepout_layers]"
}

# MASTERS
# Instance obstructions and pins come from the masters' own LEFs.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set cell_highest 0
set cell_count 0
dict for {name master} $masters {
  set highest ""
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    foreach layer [box_layers $box] {
      if {$layer eq "NULL"} continue
      if {$highest eq "" || [$layer getNumber] > [$highest getNumber]} {
        set highest $layer
      }
      if {[above $layer]} {
        record "masters/$name" $layer [box_text $box]
      }
    }
  }
  if {[$master isBlock]} {
    if {[dict exists $found masters/$name]} {
      report masters/$name
    } else {
      item [expr {$highest ne ""}] masters/$name "pins and obstructions up to [expr {$highest eq "" ? "no layer" : [$highest getName]}]"
    }
  } else {
    incr cell_count
    if {[dict exists $found masters/$name]} {
      report masters/$name
    } elseif {$highest ne "" && [$highest getNumber] > $cell_highest} {
      set cell_highest [$highest getNumber]
      set cell_layer [$highest getName]
    }
  }
}
if {$cell_highest} {
  puts "masters/cells: $cell_count cell masters, pins and obstructions up to $cell_layer"
}

# OPENED LEF
# write_abstract_lef covers every layer that holds a shape with one
# rectangle over the die. The layers above the routing are dropped from the
# obstructions, and nothing else is changed.
set channel [open $::env(LEF_IN)]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set obstruction_sections 0
set in_obstructions 0
set keep 1
set kept_layers {}
set dropped_layers {}
set unexpected {}
set pin_count 0
set in_macro 0
set shape_count 0
foreach line $lines {
  if {!$in_obstructions} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
      incr obstruction_sections
    } elseif {[regexp {^\s*PIN\s+\S+\s*$} $line]} {
      incr pin_count
    } elseif {[regexp {^MACRO\s} $line]} {
      set in_macro 1
    } elseif {$in_macro && [regexp {^\s*(RECT|VIA|POLYGON)\s} $line]} {
      incr shape_count
    }
    lappend written $line
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep 1
    lappend written $line
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> name]} {
    set keep [expr {$name ni $opened}]
    lappend [expr {$keep ? "kept_layers" : "dropped_layers"}] $name
    if {$keep} {
      lappend written $line
    }
  } elseif {[string trim $line] eq ""} {
    lappend written $line
  } elseif {[regexp {^\s*RECT\s} $line]} {
    if {$keep} {
      lappend written $line
      incr shape_count
    }
  } else {
    lappend unexpected [string trim $line]
  }
}
item [expr {$obstruction_sections == 1 && !$in_obstructions}] "lef/obstructions" \
  "$obstruction_sections OBS sections in $::env(LEF_IN)[expr {$in_obstructions ? ", the last one not closed" : ""}]"
item [expr {![llength $unexpected]}] "lef/statements" "[llength $unexpected] OBS lines other than LAYER and RECT [lrange $unexpected 0 2]"
puts "lef: obstructions kept on $kept_layers, dropped on $dropped_layers"

file mkdir [file dirname $lef_out]
set channel [open $lef_out w]
puts -nonewline $channel [join $written "\n"]
close $channel

# The result is read back into a database of its own with the kit's
# technology. The reader skips a statement that it cannot use, such as one
# on an unknown layer, with no more than a warning in the log, so the pins
# and shapes read must match those written.
set check_db [odb::dbDatabase_create]
odb::read_lef $check_db $::env(TECH_LEF)
set read_failed [catch {odb::read_lef $check_db $lef_out} library]
if {$read_failed} {
  item 0 lef/read "$lef_out not read: $library"
} else {
  set master [$library findMaster $::env(DESIGN_NAME)]
  if {$master eq "NULL"} {
    item 0 lef/read "$lef_out holds no macro $::env(DESIGN_NAME)"
  } else {
    set die [$block getDieArea]
    item [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] lef/size \
      [format "%.3f x %.3f um, die %.3f x %.3f um" {*}[lmap value [list [$master getWidth] [$master getHeight] [$die dx] [$die dy]] {ord::dbu_to_microns $value}]]
    item [expr {[llength [$master getMTerms]] == $pin_count && $pin_count > 0}] lef/pins \
      "[llength [$master getMTerms]] pins read, $pin_count written"
    set obstruction_boxes [$master getObstructions]
    set pin_boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend pin_boxes {*}[$mpin getGeometry]
      }
    }
    set box_count [expr {[llength $obstruction_boxes] + [llength $pin_boxes]}]
    item [expr {$box_count == $shape_count}] lef/shapes "$box_count shapes read, $shape_count written"
    set read_layers [lsort -unique [lmap box $obstruction_boxes {[$box getTechLayer] getName}]]
    item [expr {$read_layers eq [lsort -unique $kept_layers]}] lef/layers "obstructions read on $read_layers"
    set pin_layers {}
    foreach box $pin_boxes {
      lappend pin_layers {*}[lmap layer [box_layers $box] {$layer getName}]
    }
    set pin_layers [lsort -unique $pin_layers]
    set high [lmap name [concat $read_layers $pin_layers] {expr {$name in $opened ? $name : [continue]}}]
    item [expr {![llength $high]}] lef/opened "pins on $pin_layers, obstructions or pins read on [expr {[llength $high] ? [lsort -unique $high] : "none"}] of $opened"
  }
}

if {$failures} {
  file delete -force $lef_out
  fail "handoff-lef: $failures checks failed, $lef_out not written"
}
puts "PASS handoff-lef: $lef_out"
