# DESIGN
# One corner is loaded in each session. CLOCK_DB is a database after the
# tree, CLOCK_MODE_SDC the mode file and CLOCK_CORNER slow or fast.
set corner $::env(CLOCK_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift the
# gated leaves would have no arrival. The test pins are released for this
# report only. The muxes still select scan_clk from the port's constant.
if {[string match *shift* [file tail $::env(CLOCK_MODE_SDC)]]} {
  set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
}

# ENABLE PATHS
# Read with every net estimated from placement, before any net is routed.
estimate_parasitics -placement
foreach {delay check} {max setup min hold} {
  foreach path_end [find_timing_paths -path_group cken -path_delay $delay -group_path_count 1] {
    puts [format "CKEN %s %s slack %.1f ps" $corner $check [expr {[$path_end slack] * 1e12}]]
  }
}

# CLOCK NETS
# A database from the flow's global route (CLOCK_ROUTES=flow) is read on its
# own routes. On run F9 these put the gate pins within 16.3 ps of the routed
# and extracted ones at SS. Otherwise the clock nets alone are routed here,
# found from the clock ports through every cell that is not a register or a
# macro. That reading has no congestion, so it takes the branches on their
# drawn paths. On the placement of F9 it put the gate pins up to 57 ps
# earlier than the routed and extracted ones. Nets that are not routed lose
# their parasitics, so no data path is read after this point.
if {[info exists ::env(CLOCK_ROUTES)] && $::env(CLOCK_ROUTES) eq "flow"} {
  estimate_parasitics -global_routing
} else {
  set queue {}
  foreach port [get_ports {core_clk lnk_clk scan_clk mc_clk*}] {
    lappend queue [[$block findBTerm [get_full_name $port]] getNet]
  }
  set clock_nets [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master getType] eq "BLOCK"} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set_nets_to_route [dict keys $clock_nets]
  global_route -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
}

# PARTITION TREE
# The partition's own tree latency, minimum and maximum at its rising edge,
# is read from the view's clock tree path arcs.
set view [lsearch -inline $libraries *wlr_part*]
set channel [open $view]
set text [read $channel]
close $channel
foreach clock {core_clk mc_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set body [string range $text $start [string first "pin(" $text [expr {$start + 5}]]]
  set values [regexp -all -inline {values\("([0-9.]+)"\)} $body]
  set internal($clock) [list [lindex $values 1] [lindex $values 5]]
  puts [format "PARTITION %s %s tree %.1f to %.1f ps" $corner $clock {*}$internal($clock)]
}

# GATES
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set gate_arrivals {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![regexp {^core_(tap|delay_bank_gate)_} [$clock_net getName]]} continue
  set value [arrival [$inst getName]/CLK]
  lappend gate_arrivals $value
  puts [format "GATE %s %-44s %7.1f ps" $corner [$inst getName] $value]
}
set first [tcl::mathfunc::min {*}$gate_arrivals]
set last [tcl::mathfunc::max {*}$gate_arrivals]
puts [format "GATES %s %.1f to %.1f ps, spread %.1f ps" $corner $first $last [expr {$last - $first}]]

# LEAVES
# Each register or SRAM clock pin is counted under the region whose tree
# feeds it. A partition counts as its pin's arrival plus its own tree.
proc region_of {inst pin net} {
  set master [[$inst getMaster] getName]
  if {$master eq "wlr_part"} {
    return [expr {$pin eq "core_clk" ? "core_partition" : "mc_[string range [$inst getName] 2 end]"}]
  }
  if {[string match fakeram* $master]} {
    return core_bank_sram
  }
  if {[string match fakeregfile* $master]} {
    return [expr {$pin eq "wclk" ? "core_packer" : "link"}]
  }
  foreach {pattern region} {*core_local_* core_ungated_local *bank_south* core_bank_south *bank_north* core_bank_north *bank_west* core_bank_west *bank_east* core_bank_east *packer_clk* core_packer
                             *ungated_north* core_ungated_north *ungated_south* core_ungated_south *lnk_root* link} {
    if {[string match $pattern $net]} {
      return $region
    }
  }
  return ""
}

set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getType] ne "BLOCK"} continue
  if {[string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {CLK clk wclk rclk core_clk mc_clk}} continue
    set region [region_of $inst $pin [$net getName]]
    if {$region eq ""} continue
    set value [arrival [$inst getName]/$pin]
    if {abs($value) > 1e6} {
      incr missing
      continue
    }
    set early $value
    set late $value
    if {$region eq "core_partition"} {
      set early [expr {$value + [lindex $internal(core_clk) 0]}]
      set late [expr {$value + [lindex $internal(core_clk) 1]}]
    } elseif {[string match mc_* $region]} {
      set early [expr {$value + [lindex $internal(mc_clk) 0]}]
      set late [expr {$value + [lindex $internal(mc_clk) 1]}]
    }
    foreach name [list $region [expr {[string match core_* $region] ? "core" : ""}] all] {
      if {$name eq ""} continue
      if {![info exists low($name)]} {
        set low($name) $early
        set high($name) $late
        set count($name) 0
      }
      set low($name) [expr {min($low($name), $early)}]
      set high($name) [expr {max($high($name), $late)}]
      incr count($name)
    }
  }
}
puts "LEAVES $corner without arrival: $missing"
foreach name [lsort [array names low]] {
  puts [format "LEAVES %s %-20s %5d pins %7.1f to %7.1f ps, spread %6.1f ps" \
    $corner $name $count($name) $low($name) $high($name) [expr {$high($name) - $low($name)}]]
}
