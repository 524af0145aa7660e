set project [file normalize [file join [file dirname [info script]] ..]]
set read [expr {[info exists ::env(PRECEDENCE_READ)] ? $::env(PRECEDENCE_READ) : "flat"}]

# READ
# flat: both netlists and SPEF in sta, as the flat timing reads them.
# view: the top's database in openroad with the partition's Liberty view, as
# sign-off reads the top.
if {$read eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} elseif {$read eq "view"} {
  set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
  set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
  set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$project/build/flat"}]
  file mkdir $out
  set started [clock seconds]

  proc fail {message} {
    puts "FAIL $message"
    exit 1
  }

  set top_results $project/build/wlr_top/results/asap7/wlr_top/base
  set part_results $project/build/wlr_part/results/asap7/wlr_part/base
  set inputs [dict create \
    database [expr {[info exists ::env(CKEN_DB)] ? $::env(CKEN_DB) : "$top_results/6_final.odb"}] \
    spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "$top_results/6_final.spef"}] \
    view "$part_results/wlr_part_$corner.lib" \
    sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project/constraints/wlr_top/$mode.sdc"}]]
  dict for {what path} $inputs {
    if {![file readable $path]} {
      fail "input: $what $path not found"
    }
    puts "input $what: $path"
  }

  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  set libraries [glob -nocomplain $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries $kit/$macro.lib
  }
  if {[llength $libraries] != 18} {
    fail "input: [llength $libraries] of 18 Liberty files found in $kit"
  }
  suppress_msg 1212
  foreach library [lsort $libraries] {
    read_liberty $library
  }
  read_liberty [dict get $inputs view]
  read_db [dict get $inputs database]
  read_spef [dict get $inputs spef]
  set ::clock_tree_built 1
  read_sdc [dict get $inputs sdc]
  set_propagated_clock [all_clocks]
} else {
  puts "FAIL input: PRECEDENCE_READ is '$read', neither flat nor view"
  exit 1
}
set sta_recovery_removal_checks_enabled 1
suppress_msg 1010

set record_file $out/precedence_${read}_${mode}.txt
set record [open $record_file w]
set failures {}

# Tool lines that show which bound or check decides a path
proc excerpt {title args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 1
  set report [sta::redirect_string_end]
  puts $::record "### $title"
  set words {}
  foreach arg $args {
    if {[string match *_p_* $arg]} {
      set arg [join [lmap object $arg {expr {[catch {get_full_name $object} name] ? [get_name $object] : $name}}]]
    }
    lappend words $arg
  }
  puts $::record "report_checks $words"
  puts $::record $report
  puts "== $title"
  foreach line [split $report "\n"] {
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type|No paths)|max_delay|min_delay|setup time|hold time|recovery time|removal time|rise edge\)|slack} [string trim $line]]} {
      puts "   [string trimright $line]"
    }
  }
  return $report
}

# First pin of a pattern, by query
proc first_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    lappend ::failures "no pin matches $pattern"
    return ""
  }
  return [lindex $pins 0]
}

puts ""
puts "precedence, read $read, mode $mode, corner $corner"
puts "reports in $record_file"

# RESET BOUNDS
# The port bound (889 ps, -from the ports) and the partition share (489 ps,
# -from the ports -to the partition pins) both cover the path into a
# partition's reset pin. Read flat, the partition's own bound of 400 ps is
# read again with its -from turned into -through the same pin.
foreach {port pin} {core_rst_n u_part0/core_rst_n mc_rst_n3 u_part3/mc_rst_n} {
  set partition_pin [first_pin $pin]
  if {$partition_pin eq ""} {
    continue
  }
  if {$read eq "view"} {
    set report [excerpt "reset $port to $pin" -from [get_ports $port] -to $partition_pin -path_delay max]
  } else {
    set report [excerpt "reset $port through $pin" -from [get_ports $port] -through $partition_pin -path_delay max]
  }
  if {[string match "*No paths*" $report]} {
    lappend failures "reset $port: no path through $pin"
  }
}
if {$mode eq "func"} {
  excerpt "reset core_rst_n elsewhere" -from [get_ports core_rst_n] -to [get_cells u_clock_ctrl/u_core_reset_sync/stage1*] -path_delay max
}

# EPOCH TOGGLE
# The 500 ps bound takes only the mc_clk captures through ep_toggle, and the
# core_clk captures through the same pin keep their setup and hold checks.
if {$mode eq "func"} {
  set toggle [first_pin u_part0/ep_toggle]
  if {$toggle ne ""} {
    foreach {clock delay} {core_clk max core_clk min mc_clk0 max mc_clk0 min} {
      excerpt "ep_toggle to $clock, $delay" -through $toggle -to [get_clocks $clock] -path_delay $delay
    }
  }

  # CONFIGURATION PINS
  # The top's 500 ps bound -to the pins against, read flat, the partition's
  # 1250 ps bound through them to its configuration copy.
  set config [first_pin u_part0/cfg_toggle]
  if {$config ne ""} {
    excerpt "cfg_toggle" -through $config -path_delay max
  }
}

# CONSTANTS
# Every pin that test_mode or scan_en reaches through buffers and inverters,
# with its value and whether a constant was set on the pin itself. A direct
# value on one of these pins would override the propagated one, so in the
# view read, which takes the mode file alone, it fails, and so does a gate,
# scan flop or partition pin whose value differs from its port. Read flat in
# shift, the gates' SE pins carry the direct 0 of flat_load.tcl and are only
# listed.
proc loads {port} {
  set found {}
  set queue [list [get_nets $port]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[dict exists $seen $pin] || [get_property $pin is_hierarchical]} {
        continue
      }
      dict set seen $pin 1
      set instance [$pin instance]
      if {[regexp {^(BUF|INV|HB)} [get_property $instance ref_name]]} {
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

puts ""
puts [format "%-10s %-18s %6s %6s %6s %6s  %s" port "load kind" loads 0 1 X "direct constants"]
puts $record "### constants"
foreach port {test_mode scan_en} {
  set port_value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  set kinds [dict create]
  foreach pin [loads $port] {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    set kind [switch -regexp -- $cell {
      {^ICG} {string cat "gate $lib_pin"}
      {^SDF} {string cat "scan flop $lib_pin"}
      {^wlr_part} {string cat "partition $lib_pin"}
      default {expr {[string match u_clock_ctrl/*mux* [get_full_name $instance]] ? "root mux $lib_pin" : "other $cell"}}
    }]
    set value [sta::pin_sim_logic_value $pin]
    set direct [sta::pin_case_logic_value $pin]
    dict lappend kinds $kind [list $pin $value $direct]
    puts $record [format "%-10s %-18s %s %s%s" $port $kind [get_full_name $pin] $value \
      [expr {$direct eq "X" ? "" : " case=$direct"}]]
  }
  dict for {kind pins} $kinds {
    set counts [dict create 0 0 1 0 X 0]
    set direct_pins {}
    foreach item $pins {
      lassign $item pin value direct
      dict incr counts [expr {$value in {0 1} ? $value : "X"}]
      if {$direct ne "X"} {
        lappend direct_pins "[get_full_name $pin]=$direct"
      }
    }
    puts [format "%-10s %-18s %6d %6d %6d %6d  %s" $port $kind [llength $pins] [dict get $counts 0] \
      [dict get $counts 1] [dict get $counts X] \
      [expr {[llength $direct_pins] == 0 ? "none" : "[llength $direct_pins], first [lindex $direct_pins 0]"}]]
    if {[dict get $counts X] > 0} {
      lappend failures "$port: [dict get $counts X] $kind pins carry no constant"
    }
    if {$read eq "view" && [llength $direct_pins] > 0} {
      lappend failures "$port: direct constant on $kind [lindex $direct_pins 0] overrides the propagated value"
    }
    set other [expr {$port_value eq "1" ? 0 : 1}]
    if {$read eq "view" && [regexp {^(gate|scan flop|partition)} $kind] && [dict get $counts $other] > 0} {
      lappend failures "$port: [dict get $counts $other] $kind pins at $other against the port's $port_value"
    }
  }
  puts "$port port value $port_value"
}

# GATE OUTPUTS
# The kit's ICG views carry a rising CLK to GCLK arc without a condition
# beside falling arcs under ENA + !ENA*SE. With SE known at 1 the timer
# disables the unconditional arc, so in shift no rising edge leaves a gate
# unless SE is released as flat_load.tcl does.
puts ""
foreach gate [get_cells u_clock_ctrl/*u_icg] {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    set edges {}
    foreach edge {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
      set latest ""
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock*" [$path tag]]} {
          set time [expr {[$path arrival] * 1e12}]
          set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
      }
      $paths finish
      lappend edges $edge [expr {$latest eq "" ? "none" : [format %.1f $latest]}]
    }
    puts [format "gate output %-44s SE %s  clock %s" [get_full_name $pin] \
      [sta::pin_sim_logic_value [lindex [get_pins -of_objects $gate -filter "lib_pin_name == SE"] 0]] $edges]
  }
}

# CASE ORDER
# Two of the guide's rules tried on this design at the end of the session:
# a later value on the same port wins, and a case value wins over a tie cell.
set port_pin [sta::get_port_pin [get_ports test_mode]]
set mode_value [sta::pin_sim_logic_value $port_pin]
set other_value [expr {$mode_value eq "1" ? 0 : 1}]
set_case_analysis $other_value [get_ports test_mode]
puts "case order: test_mode set $mode_value by the mode file, then $other_value, reads [sta::pin_sim_logic_value $port_pin]"
set_case_analysis $mode_value [get_ports test_mode]
set tie [lindex [get_cells -quiet -filter "ref_name =~ TIEHI*" u_clock_ctrl/*] 0]
if {$tie ne ""} {
  set tied [lindex [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $tie]] -filter "direction == input"] 0]
  set tied_value [sta::pin_sim_logic_value $tied]
  set_case_analysis 0 $tied
  puts "case order: [get_full_name $tied] tied to $tied_value, case 0, reads [sta::pin_sim_logic_value $tied]"
  unset_case_analysis $tied
}

# A root mux sample with every pin
puts $record "### core root mux"
sta::redirect_string_begin
foreach instance [get_cells u_clock_ctrl/u_core_mux/*] {
  puts "[get_full_name $instance] ([get_property $instance ref_name])"
  report_constant $instance
}
set mux_report [sta::redirect_string_end]
puts $record $mux_report
close $record

puts "session took [expr {[clock seconds] - $started}] s"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL precedence: $failure"
  }
  exit 1
}
puts "PASS precedence: $read $mode"
