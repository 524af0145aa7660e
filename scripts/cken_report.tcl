source [file join [file dirname [info script]] flat_load.tcl]

# LIMITS
set depth_limit 2
set distance_limit 180
set enable_registers {u_clock_ctrl/part_clock_on* u_clock_ctrl/bank_clock_on* u_clock_ctrl/packer_clock_on*}

# PLACES
# Centres of the clock control cells from the top's database, written by
# cken_places.tcl, since the flat session reads no placement.
set places_file [input_file CKEN_PLACES $out/cken_places.txt "cell places"]
set places [dict create]
set channel [open $places_file]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    dict set places [string map {\\ ""} [lindex $line 0]] [lrange $line 1 2]
  }
}
close $channel

proc place {instance} {
  set name [string map {\\ ""} [get_full_name $instance]]
  if {![dict exists $::places $name]} {
    fail "cken: no place for $name in $::places_file"
  }
  return [dict get $::places $name]
}

# GATES
set gates [get_cells -quiet u_clock_ctrl/*u_icg]
if {[llength $gates] != 10} {
  fail "cken: [llength $gates] regional gates found in u_clock_ctrl, 10 expected"
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc lib_pin {instance port} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  fail "cken: [get_full_name $instance] has no pin $port"
}

# Driver of the net on a pin, as {pin object}, {port object} or nothing.
proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $candidate is_hierarchical]} {
      return [list pin $candidate]
    }
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  return [expr {$port eq "" ? {} : [list port $port]}]
}

# FAN-IN OF AN ENABLE PIN
# Walks back from a pin through every cell until registers, ports or cells
# without inputs (ties). Each source comes with the number of cells between it
# and the pin. The walk stops a few cells past the limit.
proc sources {pin} {
  set found {}
  set queue [list [list $pin 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item pin depth
    lassign [driver $pin] kind from
    if {$kind eq ""} {
      lappend found [list "undriven [get_full_name $pin]" $depth {}]
      continue
    }
    if {$kind eq "port"} {
      lappend found [list "port [get_full_name $from]" $depth {}]
      continue
    }
    set instance [$from instance]
    set name [get_full_name $instance]
    set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
    if {[dict exists $::registers $name] || [llength $inputs] == 0 || $depth > $::depth_limit + 2} {
      lappend found [list $name $depth $instance]
      continue
    }
    foreach input $inputs {
      lappend queue [list $input [expr {$depth + 1}]]
    }
  }
  return $found
}

# Clock gates ahead of a register's clock pin, walking back to the ports.
proc gates_ahead {pin} {
  set found {}
  set seen [dict create]
  set queue [list $pin]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    lassign [driver $pin] kind from
    if {$kind ne "pin"} {
      continue
    }
    set instance [$from instance]
    set name [get_full_name $instance]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[string match ICG* [get_property $instance ref_name]]} {
      lappend found $name
    }
    lappend queue {*}[get_pins -quiet -of_objects $instance -filter "direction == input"]
  }
  return $found
}

# Clock arrival at a register's clock pin, in ps, latest or earliest
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

set failures {}

# NETLIST RULE
# Each enable comes from its register on the ungated root through at most two
# cells.
set depth [dict create]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set worst 0
  foreach source [sources [lib_pin $gate ENA]] {
    lassign $source name cells instance
    set worst [expr {max($worst, $cells)}]
    set named 0
    foreach pattern $enable_registers {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    if {!$named || ![dict exists $registers $name]} {
      lappend failures "cken source: $gate_name ENA is reached from $name, which is no enable register"
      continue
    }
    set ahead [gates_ahead [lib_pin $instance CLK]]
    if {[llength $ahead] > 0} {
      lappend failures "cken root: enable register $name of $gate_name is clocked through $ahead"
    }
  }
  dict set depth $gate_name $worst
  if {$worst > $depth_limit} {
    lappend failures "cken depth: $gate_name ENA is $worst cells from its enable register, limit $depth_limit"
  }
}

# WORST PATHS
# Launch is the clock arrival at the enable register, capture the arrival at
# the gate's clock pin, both as the path counts them.
set group_ends [find_timing_paths -path_group cken -path_delay max -group_path_count 100 -endpoint_path_count 1]
if {[llength $group_ends] != 10} {
  lappend failures "cken group: [llength $group_ends] endpoints in the cken group, 10 expected"
}

set paths_file $out/cken_${mode}_${corner}_paths.txt
file delete $paths_file
set rows {}
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set enable [lib_pin $gate ENA]
  set row [list $gate_name [dict get $depth $gate_name]]
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -to $enable -path_delay $delay -group_path_count 1]
    if {$path eq ""} {
      lappend failures "cken $check: no path to $gate_name ENA"
      lappend row - - - -
      continue
    }
    set slack [get_property $path slack]
    set start [[get_property $path startpoint] instance]
    set launch [clock_arrival [lib_pin $start CLK] $delay]
    set capture [expr {[[$path target_clk_path] arrival] * 1e12}]
    if {$check eq "setup"} {
      set launch_cell $start
    }
    lappend row [format %.1f $slack] [format %.1f $launch] [format %.1f $capture] [get_full_name $start]
    if {$slack < 0} {
      lappend failures "cken $check: $gate_name [format %.1f $slack] ps from [get_full_name $start]"
    }
    report_checks -to $enable -path_delay $delay -format full_clock_expanded -digits 1 >> $paths_file
  }

  # Manhattan distance from the setup path's launch cell to the gate
  if {[lindex $row 5] eq "-"} {
    lappend row -
  } else {
    set start [lindex $row 5]
    lassign [place $launch_cell] start_x start_y
    lassign [place $gate] gate_x gate_y
    set distance [expr {abs($start_x - $gate_x) + abs($start_y - $gate_y)}]
    lappend row [format %.1f $distance]
    if {$distance > $distance_limit} {
      lappend failures "cken distance: $gate_name [format %.1f $distance] um from $start, limit $distance_limit"
    }
  }
  lappend rows $row
}

# REPORT
puts ""
puts "cken report, mode $mode, corner $corner (ps, um)"
puts "paths in $paths_file"
puts [format "%-38s %5s %8s %7s %7s %8s %7s %7s %8s  %s" gate cells setup launch capture hold launch capture distance "launch register"]
foreach row $rows {
  lassign $row gate_name cells setup setup_launch setup_capture setup_start hold hold_launch hold_capture hold_start distance
  puts [format "%-38s %5s %8s %7s %7s %8s %7s %7s %8s  %s" $gate_name $cells $setup $setup_launch $setup_capture \
    $hold $hold_launch $hold_capture $distance $setup_start]
}
puts "limits: $depth_limit cells, $distance_limit um, slack 0 ps"

puts "session took [expr {[clock seconds] - $started}] s"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS cken: $mode at $corner"
