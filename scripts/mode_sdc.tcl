set project [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set step $::env(SDC_STEP)
set out $::env(SDC_OUT)
set name ${level}_${mode}_${corner}
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc input_file {variable what} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "input: $what not found (set $variable)"
  }
  puts "input $what: $::env($variable)"
  return $::env($variable)
}

# LIBRARIES
# One corner in each session, as the views are written. The SRAMs have
# typical views only, which the top's mode files derate.
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "input: corner '$corner' is not slow, typical or fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set kit $flow_home/platforms/asap7/lib/NLDM
set libraries [glob -nocomplain $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]
if {[llength $libraries] != 15} {
  fail "input: [llength $libraries] of 15 cell libraries found for $process in $kit"
}
if {$level eq "wlr_top"} {
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries $kit/$macro.lib
  }
  lappend libraries [input_file SDC_PART_LIB "partition view"]
}
suppress_msg 1212
foreach library [lsort $libraries] {
  read_liberty $library
}

# DESIGN
read_verilog [input_file SDC_NETLIST "netlist"]
link_design $level
read_spef [input_file SDC_SPEF "SPEF"]

# FIGURES
# Worst setup and hold slack, and the worst of each at every port, in ps.
# Only the port delays change between the two files, so the ports show a
# wrong resolution even where an inner path sets the worst slack.
proc slack_figures {} {
  set figures [dict create]
  dict set figures worst max [expr {[sta::worst_slack_cmd max] * 1e12}]
  dict set figures worst min [expr {[sta::worst_slack_cmd min] * 1e12}]
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set figures $port_name $side $slack
      }
    }
  }
  return $figures
}

set figure_file $out/${name}_slack.txt
set ::clock_tree_built 1

# CLOCK GATES IN SHIFT
# The kit's clock gates pass no rising edge while SE is held at 1, so in
# shift the registers behind them would drop out of the mean clock arrival.
# Each gate's SE is set to 0 for the analysis, as in the flat timing, and the
# setting is kept out of the resolved file.
set test_enables {}
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend test_enables $pin
      }
    }
  }
  set_case_analysis 0 $test_enables
  puts "clock gates: SE of [llength $test_enables] gates set to 0 for the analysis"
}
set test_enable_names [lmap pin $test_enables {get_full_name $pin}]

if {$step eq "resolve"} {
  set mode_file [input_file SDC_FILE "mode file"]
  read_sdc $mode_file
  set figures [slack_figures]
  set channel [open $figure_file w]
  dict for {object sides} $figures {
    dict for {side slack} $sides {
      puts $channel [list $object $side $slack]
    }
  }
  close $channel
  puts [format "mode file: worst setup %.1f ps, worst hold %.1f ps" \
    [dict get $figures worst max] [dict get $figures worst min]]

  # REFERENCE ARRIVALS
  # A port delay given against a register's clock pin counts from the clock's
  # arrival at that pin on its own side, late for -max and early for -min.
  # OpenSTA takes the output's required time from the same side too, so the
  # target is not the early arrival that a register would get.
  proc reference_arrival {pin_name clock side} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]
          || $path_clock ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} {
      fail "resolve: no rising $clock arrival at $pin_name"
    }
    return $found
  }

  # An output whose check on this side is a bound that ignores clock latency
  # (wake, cfg_drop) or that has no check at all keeps its plain value,
  # because OpenSTA takes no reference arrival into such a check.
  proc output_referenced {ports side} {
    set port [get_ports [string range $ports [string length "\[get_ports \{"] end-2]]
    set ends [find_timing_paths -to $port -path_delay $side]
    return [expr {$ends ne "" && ![[lindex $ends 0] is_path_delay]}]
  }
  set kept 0

  if {[info exists ::env(SDC_CASE)]} {
    puts "case: $::env(SDC_CASE)"
    source $::env(SDC_CASE)
  }

  # RESOLVED FILE
  set written $out/${name}_written.sdc
  write_sdc -no_timestamp -digits 4 $written
  set source [open $written]
  set target [open $out/$name.sdc w]
  set resolved 0
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$}
  set references [dict create]
  while {[gets $source line] >= 0} {
    if {[regexp {^set_case_analysis 0 \[get_pins \{([^\}]+)\}\]$} $line -> case_pin]
        && $case_pin in $test_enable_names} {
      continue
    }
    if {![regexp $pattern $line -> command delay clock options pin ports]} {
      puts $target $line
      continue
    }
    if {[string match "*-clock_fall*" $options]} {
      fail "resolve: falling reference edge in '$line'"
    }
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    set options [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    if {$sides eq ""} {
      set sides {-min -max}
    }
    foreach side $sides {
      set arrival [reference_arrival $pin $clock [string range $side 1 end]]
      dict set references "$clock $pin" $side $arrival
      if {$command eq "set_output_delay" && ![output_referenced $ports [string range $side 1 end]]} {
        set arrival 0.0
        incr kept
      }
      set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      puts $target [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $value $clock $side [join $options] $ports]
      incr resolved
    }
  }
  close $source
  close $target
  file delete $written
  dict for {reference sides} $references {
    set early [expr {[dict exists $sides -min] ? [format %.1f [dict get $sides -min]] : "-"}]
    set late [expr {[dict exists $sides -max] ? [format %.1f [dict get $sides -max]] : "-"}]
    puts "reference $reference: early $early ps, late $late ps"
  }
  puts "resolved: $resolved port delays against their reference pins, $kept of them output delays with the plain value, written to $out/$name.sdc"
  exit 0
}

# CHECK
# The resolved file is read in a fresh session and must time every port as
# the mode file did.
if {$step ne "check"} {
  fail "input: step '$step' is neither resolve nor check"
}
set resolved_file [input_file SDC_RESOLVED "resolved file"]
set channel [open $resolved_file]
set text [read $channel]
close $channel
foreach word {sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival reference_pin} {
  if {[string first $word $text] >= 0} {
    fail "helper: $resolved_file still names $word"
  }
}
if {![file readable $figure_file]} {
  fail "input: mode file figures $figure_file not found"
}
read_sdc $resolved_file
set figures [slack_figures]
puts [format "resolved file: worst setup %.1f ps, worst hold %.1f ps" \
  [dict get $figures worst max] [dict get $figures worst min]]

set expected [dict create]
set channel [open $figure_file]
while {[gets $channel line] >= 0} {
  lassign $line object side slack
  dict set expected $object $side $slack
}
close $channel

set limit 1.0
set compared 0
set worst_difference 0.0
set worst_item none
set failures 0
dict for {object sides} $expected {
  dict for {side slack} $sides {
    if {![dict exists $figures $object $side]} {
      puts [format "FAIL %s %s: timed by the mode file (%.1f ps), not by the resolved file" $object $side $slack]
      incr failures
      continue
    }
    set actual [dict get $figures $object $side]
    set difference [expr {abs($actual - $slack)}]
    incr compared
    if {$difference > $worst_difference} {
      set worst_difference $difference
      set worst_item "$object $side"
    }
    if {$difference > $limit} {
      puts [format "FAIL %s %s: %.1f ps from the mode file, %.1f ps from the resolved file" $object $side $slack $actual]
      incr failures
    }
  }
}
dict for {object sides} $figures {
  foreach side [dict keys $sides] {
    if {![dict exists $expected $object $side]} {
      puts "FAIL $object $side: timed by the resolved file only"
      incr failures
    }
  }
}
if {$compared == 0} {
  fail "compare: no slack compared"
}
puts [format "compared: %d slacks, largest difference %.3f ps (%s), limit %.1f ps" $compared $worst_difference $worst_item $limit]
if {$failures > 0} {
  fail "compare: $failures slacks differ by more than $limit ps or are timed by one file only"
}
puts "PASS $name"
