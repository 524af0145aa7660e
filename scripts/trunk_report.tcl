source [file join [file dirname [info script]] flat_load.tcl]

# LIMITS (ps)
set core_insertion_limit 600
set core_skew_limit 100
set gate_spread_limit 30
set mc_insertion_limit 350
set mc_skew_limit 80
set shift_spread_limit 100
set gated_share_limit 0.85

# REGIONAL GATES
set gates [get_cells -quiet u_clock_ctrl/*u_icg]
if {[llength $gates] != 10} {
  fail "trunk: [llength $gates] regional gates found in u_clock_ctrl, 10 expected"
}
set gate_names [lmap gate $gates {get_full_name $gate}]

# CLOCK NETWORK
# The walk starts at each functional clock port and follows wires and cell
# arcs, through the root mux, buffers and clock gates, up to the pins that
# launch data (flop and SRAM clock pins). It reads the netlist's structure and
# ignores case analysis, so that shift names every leaf's functional domain.
proc walk_clock {port} {
  set start [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set queue [list [list $start ""]]
  set seen [dict create $start 1]
  set leaves [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item vertex gate
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set leaves [$edge from_pin] $gate
        continue
      }
      if {$role in {setup hold} && [regexp {^fake(ram|regfile)} [get_property [[$edge from_pin] instance] ref_name]]} {
        dict set ::sram_checks $port [$edge from_pin] $gate
        continue
      }
      if {$role ni {wire combinational}} {
        continue
      }
      set next_gate $gate
      set instance [get_full_name [[$edge from_pin] instance]]
      if {$gate eq "" && $instance in $::gate_names} {
        set next_gate $instance
      }
      set next [lindex [[$edge to_pin] vertices] 0]
      if {![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue [list $next $next_gate]
      }
    }
    $edges finish
  }
  return $leaves
}

# SRAM write clock pins launch nothing, so they are kept apart from the
# leaves and appear only in the gate table below.
set sram_checks [dict create]
set domains {core_clk lnk_clk mc_clk0 mc_clk1 mc_clk2 mc_clk3 mc_clk4 mc_clk5 mc_clk6 mc_clk7}
set leaf_domain [dict create]
set leaf_gate [dict create]
foreach domain $domains {
  dict for {leaf gate} [walk_clock $domain] {
    dict set leaf_domain $leaf $domain
    dict set leaf_gate $leaf $gate
  }
}

# ARRIVALS
# Early and late arrival of the rising clock edge at a pin, in ps, from
# whichever clock reaches it in this mode.
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock*" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# The report brings the arrivals up to date before they are read.
report_worst_slack -max

set list_file $out/trunk_${mode}_${corner}.txt
set listing [open $list_file w]
puts $listing [format "%-8s %-9s %-34s %8s %8s  %s" kind domain gate early late pin]

# A register that no functional clock reaches counts as unclocked.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $leaf_domain $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}

set late [dict create]
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      break
    }
  }
  set early_time [arrival $pin min]
  set late_time [arrival $pin max]
  if {$late_time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set late gate $pin $late_time
  puts $listing [format "%-8s %-9s %-34s %8.1f %8.1f  %s" gate core_clk - $early_time $late_time [get_full_name $pin]]
}
dict for {pin domain} $leaf_domain {
  set early_time [arrival $pin min]
  set late_time [arrival $pin max]
  if {$late_time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set late $domain $pin $late_time
  set gate [dict get $leaf_gate $pin]
  puts $listing [format "%-8s %-9s %-34s %8.1f %8.1f  %s" leaf $domain [expr {$gate eq "" ? "ungated" : $gate}] $early_time $late_time [get_full_name $pin]]
}
close $listing

# SUMMARY
set failures 0
proc check {passed name figure limit detail} {
  set word [expr {$passed ? "pass" : "FAIL"}]
  puts [format "%-4s %-22s %9s %9s  %s" $word $name $figure $limit $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Latest and earliest of a set of pins with their arrivals, by name:
# {late_pin late early_pin early}.
proc extremes {arrivals} {
  if {[dict size $arrivals] == 0} {
    fail "trunk: a group of pins has no clocked member"
  }
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $sorted end-1 end] last_pin last
  lassign [lrange $sorted 0 1] first_pin first
  return [list [get_full_name $last_pin] $last [get_full_name $first_pin] $first]
}

proc group {name} {
  return [expr {[dict exists $::late $name] ? [dict get $::late $name] : {}}]
}

puts ""
puts "trunk report, mode $mode, corner $corner, late arrivals of the rising edge (ps)"
puts "leaves listed in $list_file"
puts [format "%-4s %-22s %9s %9s  %s" "" item figure limit "pins"]

check [expr {[llength $unclocked] == 0}] "unclocked pins" [llength $unclocked] 0 [lindex $unclocked 0]

set core_leaves 0
set gated 0
dict for {pin domain} $leaf_domain {
  if {$domain eq "core_clk"} {
    incr core_leaves
    if {[dict get $leaf_gate $pin] ne ""} {
      incr gated
    }
  }
}
set share [expr {$core_leaves > 0 ? double($gated) / $core_leaves : 0}]
check [expr {$share >= $gated_share_limit}] "core gated share" [format "%.1f%%" [expr {100 * $share}]] \
  [format ">=%.0f%%" [expr {100 * $gated_share_limit}]] "$gated of $core_leaves core leaves"

lassign [extremes [group gate]] last_pin last first_pin first
check [expr {$last - $first <= $gate_spread_limit}] "gate pin spread" [format "%.1f" [expr {$last - $first}]] \
  $gate_spread_limit "$first_pin [format %.1f $first], $last_pin [format %.1f $last]"

if {$mode eq "func"} {
  lassign [extremes [group core_clk]] last_pin last first_pin first
  check [expr {$last <= $core_insertion_limit}] "core_clk insertion" [format "%.1f" $last] $core_insertion_limit $last_pin
  check [expr {$last - $first <= $core_skew_limit}] "core_clk skew" [format "%.1f" [expr {$last - $first}]] \
    $core_skew_limit "$first_pin [format %.1f $first]"
  foreach index {0 1 2 3 4 5 6 7} {
    lassign [extremes [group mc_clk$index]] last_pin last first_pin first
    check [expr {$last <= $mc_insertion_limit}] "mc_clk$index insertion" [format "%.1f" $last] $mc_insertion_limit $last_pin
    check [expr {$last - $first <= $mc_skew_limit}] "mc_clk$index skew" [format "%.1f" [expr {$last - $first}]] \
      $mc_skew_limit "$first_pin [format %.1f $first]"
  }
  lassign [extremes [group lnk_clk]] last_pin last first_pin first
  puts [format "%-4s %-22s %9.1f %9s  %s" info "lnk_clk insertion" $last - $last_pin]
  puts [format "%-4s %-22s %9.1f %9s  %s" info "lnk_clk skew" [expr {$last - $first}] - $first_pin]
  set worst [group core_clk]
} else {
  foreach domain $domains {
    lassign [extremes [group $domain]] last_pin last first_pin first
    puts [format "%-4s %-22s %9s %9s  %s" info "$domain leaves" [format "%.0f-%.0f" $first $last] - $last_pin]
  }
  set worst [dict merge {*}[lmap domain $domains {group $domain}]]
  lassign [extremes $worst] last_pin last first_pin first
  check [expr {$last - $first <= $shift_spread_limit}] "shift leaf spread" [format "%.1f" [expr {$last - $first}]] \
    $shift_spread_limit "$first_pin [format %.1f $first], $last_pin [format %.1f $last]"
}

# GATES AND THEIR LEAVES
# Insertion at each gate's clock pin, then the earliest and latest leaf behind
# it, with the SRAM clock pins counted apart from the registers. The ungated
# core_clk leaves close the table.
set gate_pins [dict create]
dict for {pin time} [group gate] {
  dict set gate_pins [get_full_name [$pin instance]] $pin
}
set by_gate [dict create]
set sram_pins [dict create]
dict for {pin gate} $leaf_gate {
  set domain [dict get $leaf_domain $pin]
  if {$domain ne "core_clk" || ![dict exists $late $domain $pin]} {
    continue
  }
  set name [expr {$gate eq "" ? "ungated" : $gate}]
  set kind [expr {[regexp {^fake(ram|regfile)} [get_property [$pin instance] ref_name]] ? "sram" : "register"}]
  dict set by_gate $name $kind $pin [dict get $late $domain $pin]
  if {$kind eq "sram"} {
    dict set sram_pins $pin $name
  }
}
if {[dict exists $sram_checks core_clk]} {
  dict for {pin gate} [dict get $sram_checks core_clk] {
    set time [arrival $pin max]
    if {[dict exists $leaf_domain $pin] || $time eq ""} {
      continue
    }
    set name [expr {$gate eq "" ? "ungated" : $gate}]
    dict set by_gate $name sram $pin $time
    dict set sram_pins $pin $name
  }
}

puts ""
puts [format "%-40s %9s %7s %9s %9s %7s %5s %9s %9s  %s" gate insertion leaves earliest latest spread srams earliest latest "latest leaf"]
foreach name [concat [lsort $gate_names] ungated] {
  set insertion [expr {[dict exists $gate_pins $name] ? [format %.1f [dict get $late gate [dict get $gate_pins $name]]] : "-"}]
  set registers [expr {[dict exists $by_gate $name register] ? [dict get $by_gate $name register] : {}}]
  set srams [expr {[dict exists $by_gate $name sram] ? [dict get $by_gate $name sram] : {}}]
  if {[dict size $registers] == 0} {
    puts [format "%-40s %9s %7d" $name $insertion 0]
    continue
  }
  lassign [extremes $registers] last_pin last first_pin first
  set sram_figures [list [dict size $srams] - -]
  if {[dict size $srams] > 0} {
    lassign [extremes $srams] sram_last_pin sram_last sram_first_pin sram_first
    set sram_figures [list [dict size $srams] [format %.1f $sram_first] [format %.1f $sram_last]]
  }
  puts [format "%-40s %9s %7d %9.1f %9.1f %7.1f %5s %9s %9s  %s" $name $insertion [dict size $registers] \
    $first $last [expr {$last - $first}] {*}$sram_figures $last_pin]
}

# SRAM clock pins, latest first
foreach {pin time} [lsort -real -decreasing -stride 2 -index 1 [dict merge {*}[lmap name [dict keys $by_gate] {
    expr {[dict exists $by_gate $name sram] ? [dict get $by_gate $name sram] : {}}}]]] {
  puts [format "sram %8.1f  %-40s %s" $time [dict get $sram_pins $pin] [get_full_name $pin]]
}
puts ""

# WORST LEAVES
# The latest five, in func of core_clk and in shift of every domain.
foreach {pin time} [lrange [lsort -real -decreasing -stride 2 -index 1 $worst] 0 9] {
  set gate [dict get $leaf_gate $pin]
  puts [format "late %8.1f  %-9s %-34s %s" $time [dict get $leaf_domain $pin] [expr {$gate eq "" ? "ungated" : $gate}] [get_full_name $pin]]
}

puts "session took [expr {[clock seconds] - $started}] s"
if {$failures > 0} {
  puts "FAIL trunk: $failures of the limits above missed in $mode at $corner"
  exit 1
}
puts "PASS trunk: $mode at $corner"
