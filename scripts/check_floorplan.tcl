set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL database: none loaded (openroad -exit -db DATABASE scripts/check_floorplan.tcl)"
  exit 1
}
set tech [[ord::get_db] getTech]
set level [$block getName]
set microns [$block getDbUnitsPerMicron]
set failures 0

proc item {passed name detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::microns}]
}

proc format_box {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Strict overlap: boxes that only touch along an edge do not count.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc covers {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}]
}

# FLOW SETTINGS
set settings [dict create]
set design_file designs/$level.json
set config_file ""
if {[file readable $design_file]} {
  set channel [open $design_file]
  regexp {"config"\s*:\s*"([^"]+)"} [read $channel] -> config_file
  close $channel
}
if {$config_file ne "" && [file readable $config_file]} {
  set channel [open $config_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(\S*)} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  item 1 "flow/config" "$config_file for $level"
} else {
  item 0 "flow/config" "no flow configuration found through $design_file"
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts "INFO die [format_box $die], core [format_box $core]"

# UTILIZATION
# The partition outline is drawn from its synthesized area at 58% and rounded
# to whole row pairs and sites. Port buffers, ties and scan flops that replace
# plain ones then add a little area before global placement. Three points
# cover both and still catch an outline drawn for another target.
if {$level eq "wlr_part"} {
  set target 58.0
  set tolerance 3.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {100.0 * $cell_area / $core_area}]
  item [expr {abs($measured - $target) <= $tolerance}] "utilization/placed" \
    [format "%.1f%% of %.0f um2 (target %.0f%%, tolerance %.0f points)" $measured $core_area $target $tolerance]
  if {[dict exists $settings CORE_UTILIZATION]} {
    set setting [dict get $settings CORE_UTILIZATION]
    item [expr {$setting == $target}] "utilization/setting" "CORE_UTILIZATION = $setting"
  }
}

# KEEP-OUT
# The box is 30 um square, centred on the spine a third of the way up the die.
if {$level eq "wlr_top"} {
  set half [expr {15.0 * $microns}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {[$die yMin] + [$die dy] / 3.0}]
  set x0 [expr {round($centre_x - $half)}]
  set y0 [expr {round($centre_y - $half)}]
  set x1 [expr {round($centre_x + $half)}]
  set y1 [expr {round($centre_y + $half)}]
  puts [format "INFO keep-out (%.2f %.2f) (%.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  item [expr {[llength $inside] == 0}] "keepout/cells" "[llength $inside] inside [lrange $inside 0 4]"

  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $x0 $y0 $x1 $y1]} {
      set hard 1
    }
  }
  item $hard "keepout/placement_blockage" "hard blockage over the box"

  set unblocked {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [covers $box $x0 $y0 $x1 $y1]} {
        set found 1
      }
    }
    if {!$found} {
      lappend unblocked [$layer getName]
    }
  }
  item [expr {[llength $unblocked] == 0}] "keepout/routing_obstructions" "M1 to M7, missing on: $unblocked"

  set crossing {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          lappend crossing "[$net getName] [[$box getTechLayer] getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set path [odb::dbWirePathItr]
    $path begin $wire
    set route [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$path getNextPath $route]} {
      while {[$path getNextShape $shape]} {
        set geometry [$shape cget -shape]
        if {[$geometry xMin] < $x1 && [$geometry xMax] > $x0 && [$geometry yMin] < $y1 && [$geometry yMax] > $y0} {
          lappend crossing "[$net getName] [[$shape cget -layer] getName]"
        }
      }
    }
  }
  item [expr {[llength $crossing] == 0}] "keepout/wires" "[llength $crossing] shapes inside [lrange $crossing 0 3]"
}

# PIN SIDES
proc pin_sides {bterm} {
  global die microns
  set reach [expr {0.5 * $microns}]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] >= [$die xMax] - $reach} { lappend sides east }
      if {[$box xMin] <= [$die xMin] + $reach} { lappend sides west }
      if {[$box yMax] >= [$die yMax] - $reach} { lappend sides north }
      if {[$box yMin] <= [$die yMin] + $reach} { lappend sides south }
    }
  }
  return [lsort -unique $sides]
}

proc pin_span {bterm} {
  set low ""
  set high ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
      if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
  }
  return [list $low $high]
}

# Each port goes to a group with its edge and, where the plan asks, a band of
# the edge: {group side low high}.
set groups [dict create]
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  if {$level eq "wlr_part"} {
    if {[string match snp_* $name]} {
      set rule [list snoop east]
    } elseif {[string match log_* $name]} {
      set rule [list log west [$die yMin] [expr {[$die yMin] + [$die dy] / 2}]]
    } elseif {[regexp {^(cfg_|ep_|wake|scan_in|scan_out|core_clk)} $name]} {
      set rule [list inner west]
    } else {
      continue
    }
  } else {
    if {[regexp {^(?:snp([0-7])_|mc_clk([0-7])$|mc_rst_n([0-7])$)} $name -> a b c]} {
      set index "$a$b$c"
      set inst [$block findInst u_part$index]
      set side [expr {$index < 4 ? "east" : "west"}]
      if {$inst eq "NULL"} {
        set rule [list controller$index $side]
      } else {
        set rule [list controller$index $side [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
      }
    } elseif {[regexp {^lnk_(tx|rx)_} $name]} {
      set rule [list link south]
    } elseif {$name in {core_clk lnk_clk scan_clk core_rst_n lnk_rst_n}} {
      set rule [list clocks south]
    } elseif {[string match sb_* $name]} {
      set rule [list sideband north]
    } elseif {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
      set rule [list test north]
    } else {
      lappend unplanned $name
      continue
    }
  }
  lassign $rule group side low high
  dict lappend groups $group [list $bterm $side $low $high]
}
if {$level eq "wlr_top"} {
  item [expr {[llength $unplanned] == 0}] "pins/planned" "ports without a planned edge: [lrange $unplanned 0 4]"
}
dict for {group members} $groups {
  set wrong {}
  set side ""
  foreach member $members {
    lassign $member bterm side low high
    set sides [pin_sides $bterm]
    set good [expr {$sides eq [list $side]}]
    if {$good && $low ne ""} {
      lassign [pin_span $bterm] pin_low pin_high
      set good [expr {$pin_low ne "" && $pin_low >= $low && $pin_high <= $high}]
    }
    if {!$good} {
      lappend wrong "[$bterm getName] ([join $sides ,])"
    }
  }
  set band [expr {$low eq "" ? "" : [format " within y %.1f to %.1f" [um $low] [um $high]]}]
  item [expr {[llength $wrong] == 0}] "pins/$group" "[llength $members] on $side$band, [llength $wrong] off [lrange $wrong 0 3]"
}

# MACRO ORIENTATION
if {$level eq "wlr_top"} {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set orientations {R0 MX R0 MX MY R180 MY R180}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
      item 0 "macros/u_part$index" "not in the database"
      continue
    }
    set expected [lindex $orientations $index]
    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2 > $centre_x ? "east" : "west"}]
    set wanted [expr {$index < 4 ? "east" : "west"}]
    set orient [$inst getOrient]
    item [expr {$orient eq $expected && $column eq $wanted}] "macros/u_part$index" \
      "$orient in the $column column (plan $expected, $wanted)"
  }

  # Order north to south and channels of 12 um at most
  foreach column {{0 1 2 3} {4 5 6 7}} {
    set previous ""
    foreach index $column {
      set inst [$block findInst u_part$index]
      if {$inst eq "NULL"} continue
      set box [$inst getBBox]
      if {$index < 4} {
        set edge_gap [um [expr {[$die xMax] - [$box xMax]}]]
      } else {
        set edge_gap [um [expr {[$box xMin] - [$die xMin]}]]
      }
      item [expr {$edge_gap <= 12.0}] "channels/u_part$index/edge" [format "%.2f um to the die edge (at most 12)" $edge_gap]
      if {$previous ne ""} {
        set gap [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
        item [expr {$gap >= 0 && $gap <= 12.0}] "channels/[$previous getName]/[$inst getName]" \
          [format "%.2f um between them, north to south (at most 12)" $gap]
      }
      set previous $inst
    }
  }

  # Bank pins face a free channel
  set channel_width [expr {5.0 * $microns}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set votes [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set distances [list \
        west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict incr votes $nearest
    }
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    switch $side {
      west  { set area [list [expr {[$box xMin] - $channel_width}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_width}] [$box yMax]] }
      south { set area [list [$box xMin] [expr {[$box yMin] - $channel_width}] [$box xMax] [$box yMin]] }
      north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_width}]] }
    }
    lassign $area x0 y0 x1 y1
    set blocked [expr {![covers $core $x0 $y0 $x1 $y1] ? "the core edge" : ""}]
    foreach other $macros {
      if {$other ne $inst && [overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
        set blocked [$other getName]
      }
    }
    item [expr {$blocked eq ""}] "macros/[$inst getName]" \
      "[$inst getOrient], pins face $side, 5 um channel [expr {$blocked eq "" ? "free" : "blocked by $blocked"}]"
  }
}

# SCAN CHAINS
proc input_signal {iterm} {
  return [expr {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The next scan element after a net, through buffers, inverters and lockup
# latches: {flop INST}, {block INST PIN}, {port NAME} or {}.
proc next_scan_element {start} {
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![input_signal $iterm]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        return [list block $inst $pin]
      }
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB|DLL|DHL)} [$master getName]]} {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return {}
}

# Functional clock ports behind a clock net, through buffers, gates and muxes.
proc clock_ports {net} {
  global clock_memo
  if {[info exists clock_memo($net)]} {
    return $clock_memo($net)
  }
  set clock_memo($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(core_clk|mc_clk[0-7]?|lnk_clk)$} [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] || [[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {![input_signal $input] || [$input getNet] eq "NULL"} continue
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
      lappend found {*}[clock_ports [$input getNet]]
    }
  }
  set clock_memo($net) [lsort -unique $found]
  return $clock_memo($net)
}

proc flop_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {}
  }
  return [clock_ports [$clock getNet]]
}

# Walks one chain from its scan_in port: {flops domains segments end}.
proc trace_chain {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list 0 {} {} ""]
  }
  set flops 0
  set domains {}
  set segments {}
  set net [$bterm getNet]
  while {1} {
    set element [next_scan_element $net]
    switch [lindex $element 0] {
      flop {
        set inst [lindex $element 1]
        incr flops
        if {$flops > 100000} {
          return [list $flops $domains $segments "loop"]
        }
        lappend domains {*}[flop_domain $inst]
        set outputs [output_nets $inst]
        if {![llength $outputs]} {
          return [list $flops $domains $segments "[$inst getName] drives nothing"]
        }
        set net [lindex $outputs 0]
      }
      block {
        lassign $element kind inst pin
        set out_pin [string map {scan_in scan_out} $pin]
        lappend segments "[$inst getName]/$pin"
        set out [$inst findITerm $out_pin]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          return [list $flops $domains $segments "[$inst getName]/$out_pin unconnected"]
        }
        set net [$out getNet]
      }
      port {
        return [list $flops [lsort -unique $domains] $segments [lindex $element 1]]
      }
      default {
        return [list $flops [lsort -unique $domains] $segments ""]
      }
    }
  }
}

if {$level eq "wlr_part"} {
  set chains {0 mc_clk 1 mc_clk 2 mc_clk 3 core_clk}
} else {
  set chains {32 {} 33 {} 34 {}}
}
set inserted 0
set top_domains {}
dict for {index domain} $chains {
  lassign [trace_chain "scan_in\[$index\]"] flops domains segments end
  if {$flops == 0 && $end eq ""} {
    continue
  }
  incr inserted
  set good [expr {$end eq "scan_out\[$index\]" && [llength $domains] == 1}]
  if {$domain ne ""} {
    set good [expr {$good && $domains eq $domain}]
  } else {
    lappend top_domains [join $domains +]
  }
  item $good "scan/chain$index" "$flops flops on [join $domains +] ending at [expr {$end eq "" ? "nothing" : $end}]"
}
if {$level eq "wlr_top"} {
  for {set index 0} {$index < 32} {incr index} {
    lassign [trace_chain "scan_in\[$index\]"] flops domains segments end
    set through "u_part[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"
    if {$segments eq "" && $end eq ""} continue
    incr inserted
    item [expr {$segments eq [list $through] && $flops == 0 && $end eq "scan_out\[$index\]"}] \
      "scan/chain$index" "through [join $segments ,] ending at [expr {$end eq "" ? "nothing" : $end}] (plan $through)"
  }
  set counts [dict create]
  foreach domain $top_domains {
    dict incr counts $domain
  }
  if {[llength $top_domains]} {
    item [expr {[dict exists $counts core_clk] && [dict get $counts core_clk] == 2 && [dict exists $counts lnk_clk] \
      && [dict get $counts lnk_clk] == 1 && [dict size $counts] == 2}] "scan/top_domains" "$counts (plan core_clk 2 lnk_clk 1)"
  }
}
if {!$inserted} {
  item 0 "scan/chains" "not inserted yet: no scan_in port reaches a scan flop"
}

# ROUTING LAYERS
set top_layer [expr {$level eq "wlr_part" ? "M5" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict exists $settings MAX_ROUTING_LAYER]} {
  set setting [dict get $settings MAX_ROUTING_LAYER]
  item [expr {$setting eq $top_layer}] "layers/setting" "MAX_ROUTING_LAYER = $setting (plan $top_layer)"
} else {
  item 0 "layers/setting" "MAX_ROUTING_LAYER is not set in the flow configuration"
}

set high {}
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } else {
        lappend signal_layers [$layer getName]
      }
    }
  }
}
item [expr {[llength $high] == 0}] "layers/pins" "[llength $high] pins above $top_layer [lrange $high 0 3]"
if {$level eq "wlr_part"} {
  set signal_layers [lsort -unique $signal_layers]
  set supply_layers [lsort -unique $supply_layers]
  item [expr {$signal_layers eq "M4"}] "layers/signal_pins" "on $signal_layers (plan M4)"
  item [expr {$supply_layers eq "M5"}] "layers/supply_pins" "on $supply_layers (plan M5)"
}

set high {}
set routed 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set path [odb::dbWirePathItr]
  $path begin $wire
  set route [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$path getNextPath $route]} {
    while {[$path getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
item [expr {[llength $high] == 0}] "layers/wires" "[llength $high] shapes above $top_layer in $routed routed nets and the grid [lrange [lsort -unique $high] 0 3]"

# RESULT
if {$failures} {
  puts "FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
