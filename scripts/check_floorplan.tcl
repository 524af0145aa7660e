set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL database: none loaded (openroad -exit -db DATABASE scripts/check_floorplan.tcl)"
  exit 1
}
set tech [[ord::get_db] getTech]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc item {passed name detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# FLOW SETTINGS
# The configuration is the one that designs/LEVEL.json names.
set settings [dict create]
set config_file ""
if {[file readable designs/$level.json]} {
  set channel [open designs/$level.json]
  regexp {"config"\s*:\s*"([^"]+)"} [read $channel] -> config_file
  close $channel
}
item [file readable $config_file] "flow/config" "'$config_file' for $level"
if {[file readable $config_file]} {
  set channel [open $config_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}

proc setting {name} {
  return [expr {[dict exists $::settings $name] ? [dict get $::settings $name] : "unset"}]
}

# UTILIZATION
# The outline is drawn at 58% from the scan netlist. Port buffers, taps and
# repair then add a little area, so the placed figure may stand up to three
# points above it.
if {$level eq "wlr_part"} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $cell_area / [$core area]}]
  item [expr {$percent >= 57.5 && $percent <= 61.0}] "utilization/placed" [format "%.1f%% of the core (58 to 61)" $percent]
  item [expr {[setting CORE_UTILIZATION] == 58}] "utilization/setting" "CORE_UTILIZATION = [setting CORE_UTILIZATION]"
  set row_pairs [expr {[um [$core dy]] / 0.54}]
  item [expr {abs($row_pairs - round($row_pairs)) < 1e-3}] "outline/rows" [format "core height %.3f um, %.2f row pairs" [um [$core dy]] $row_pairs]
}

# KEEP-OUT
# 30 um square on the spine's centre line, a third of the way up the die.
if {$level eq "wlr_top"} {
  set half [expr {15 * [$block getDbUnitsPerMicron]}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {[$die yMin] + [$die dy] / 3}]
  lassign [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]] x0 y0 x1 y1
  set inside [lmap inst [$block getInsts] {expr {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1] ? [$inst getName] : [continue]}}]
  item [expr {![llength $inside]}] "keepout/cells" "[llength $inside] inside [lrange $inside 0 3]"
  set hard [lmap blockage [$block getBlockages] {expr {![$blockage isSoft] && [overlaps [$blockage getBBox] $x0 $y0 $x1 $y1] ? 1 : [continue]}}]
  item [expr {[llength $hard] > 0}] "keepout/placement" "[llength $hard] hard placement blockages over it"
  set layers [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    expr {[overlaps $box $x0 $y0 $x1 $y1] ? [[$box getTechLayer] getName] : [continue]}
  }]
  set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $layers ? [continue] : $layer}}]
  item [expr {![llength $missing]}] "keepout/routing" "routing obstructions missing on: $missing"
}

# PIN SIDES
# Partition: snoop port on the outer edge, which is east in R0. Log, epoch,
# configuration, wake and test pins on the inner edge, the log pins in its
# southern half. Top: each port beside its partition or on its planned edge.
proc sides {bterm} {
  global die
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] >= [$die xMax]} { lappend found east }
      if {[$box xMin] <= [$die xMin]} { lappend found west }
      if {[$box yMax] >= [$die yMax]} { lappend found north }
      if {[$box yMin] <= [$die yMin]} { lappend found south }
    }
  }
  return [lsort -unique $found]
}

proc planned_side {name} {
  global level block die
  if {$level eq "wlr_part"} {
    set south_half [list [$die yMin] [expr {[$die yMin] + [$die dy] / 2}]]
    switch -regexp -- $name {
      {^(snp_|mc_clk$|mc_rst_n$)} { return {snoop east} }
      {^log_} { return [list log west {*}$south_half] }
      {^(ep_|cfg_|wake$|scan_|test_mode$|core_clk$|core_rst_n$)} { return {inner west} }
    }
  } elseif {[regexp {^(?:snp([0-7])_|mc_clk([0-7])$|mc_rst_n([0-7])$)} $name -> a b c]} {
    set box [[$block findInst u_part$a$b$c] getBBox]
    return [list "controller$a$b$c" [expr {"$a$b$c" < 4 ? "east" : "west"}] [$box yMin] [$box yMax]]
  } else {
    switch -regexp -- $name {
      {^lnk_(tx|rx)_} { return {link south} }
      {^(core_clk|lnk_clk|scan_clk|core_rst_n|lnk_rst_n)$} { return {clocks south} }
      {^sb_} { return {sideband north} }
      {^(test_mode|scan_en|scan_in|scan_out)} { return {test north} }
    }
  }
  return {unplanned none}
}

set groups [dict create]
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  lappend signal_layers {*}$layers
  lassign [planned_side [$bterm getName]] group side low high
  set good [expr {[sides $bterm] eq [list $side]}]
  if {$good && $low ne ""} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set good [expr {[$box yMin] >= $low && [$box yMax] <= $high}]
  }
  dict lappend groups $group [list [$bterm getName] $side $good]
}
dict for {group members} $groups {
  set wrong [lmap member $members {expr {[lindex $member 2] ? [continue] : [lindex $member 0]}}]
  item [expr {![llength $wrong]}] "pins/$group" "[llength $members] on [lindex $members 0 1], [llength $wrong] off [lrange $wrong 0 3]"
}
if {$level eq "wlr_part"} {
  item [expr {[lsort -unique $signal_layers] eq "M4"}] "pins/signal_layer" "[lsort -unique $signal_layers] (plan M4)"
  item [expr {[lsort -unique $supply_layers] eq "M5"}] "pins/supply_layer" "[lsort -unique $supply_layers] (plan M5)"
}

# PARTITIONS
# East column R0, MX, R0, MX and west column MY, R180, MY, R180, north to
# south, with channels of 12 um at most.
if {$level eq "wlr_top"} {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set previous ""
  foreach index {0 1 2 3 4 5 6 7} orient {R0 MX R0 MX MY R180 MY R180} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
      item 0 "partitions/u_part$index" "not in the database"
      continue
    }
    set box [$inst getBBox]
    set column [expr {[$box xMin] + [$box xMax] > 2 * $centre_x ? "east" : "west"}]
    set edge_gap [expr {$column eq "east" ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
    set good [expr {[$inst getOrient] eq $orient && $column eq ($index < 4 ? "east" : "west") && [um $edge_gap] <= 12}]
    item $good "partitions/u_part$index" [format "%s in the %s column, %.1f um from the die edge (plan %s)" [$inst getOrient] $column [um $edge_gap] $orient]
    if {$index % 4} {
      set gap [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
      item [expr {$gap >= 0 && $gap <= 12}] "partitions/u_part$index/channel" [format "%.1f um below u_part[expr {$index - 1}]" $gap]
    }
    set previous $inst
  }

  # SRAMs stand upright or mirrored, never turned
  foreach inst [$block getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
      item [expr {[$inst getOrient] in {R0 MX MY R180}}] "macros/[$inst getName]" [$inst getOrient]
    }
  }
}

# SCAN CHAINS
# A chain runs from scan_in[N] to scan_out[N] through SI pins, with buffers and
# inverters between them. Each chain stays in one clock domain and does not
# end on a synchronizer's first stage.
proc next_element {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend through $inst
    }
  }
  foreach inst $through {
    set element [next_element [[$inst findITerm Y] getNet]]
    if {$element ne ""} {
      return $element
    }
  }
  return {}
}

# Functional clock port behind a root mux cell
proc clock_behind_mux {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set root [clock_root [$iterm getNet]]
    if {$root ni {scan_clk test_mode none}} {
      lappend found $root
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] == 0} {
    return none
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "[$inst getName] ([join $found +])"}]
}

# Clock port behind a clock pin, back through buffers, inverters and gates
proc clock_root {net} {
  global roots_of_nets
  if {[info exists roots_of_nets($net)]} {
    return $roots_of_nets($net)
  }
  set root none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : [regexp {^(BUF|INV|CKINV|HB)} $master] ? "A" : ""}]
    if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
      set root [clock_root [[$inst findITerm $input] getNet]]
    } elseif {[string match *_mux* [$inst getName]]} {
      # A root mux wrapper maps to a plain gate. The chain's domain is the
      # functional clock behind it, so scan_clk and test_mode are passed over.
      set root [clock_behind_mux $inst]
    } else {
      set root "[$inst getName] ($master)"
    }
  }
  set roots_of_nets($net) $root
  return $root
}

set plan [expr {$level eq "wlr_part" ? {0 mc_clk 1 mc_clk 2 mc_clk 3 core_clk} : {32 core_clk 33 core_clk 34 lnk_clk}}]
dict for {index domain} $plan {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set end "nothing"
  while {$net ne "NULL" && [llength $flops] <= [llength [$block getInsts]]} {
    lassign [next_element $net] kind object
    if {$kind ne "flop"} {
      set end [expr {$kind eq "port" ? $object : "nothing"}]
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  set roots [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  set good [expr {[llength $flops] && $end eq "scan_out\[$index\]" && $roots eq [list $domain] && ![regexp {/stage1(\\?\[[0-9]+\\?\])?\$} $last]}]
  item $good "scan/chain$index" "[llength $flops] flops on [join $roots +] (plan $domain), last $last, ending at $end"
}
if {$level eq "wlr_part"} {
  item [expr {[setting SCAN_CHAINS] eq "mc_clk {0 1 2} core_clk 3"}] "scan/setting" "SCAN_CHAINS = [setting SCAN_CHAINS]"
}

# ROUTING LAYERS
set top_layer [expr {$level eq "wlr_part" ? "M5" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
item [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "layers/setting" "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER] (plan $top_layer)"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
item [expr {![llength $high]}] "layers/shapes" "[llength $high] grid shapes or pins above $top_layer [lrange [lsort -unique $high] 0 3]"

# RESULT
if {$failures} {
  puts "FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
