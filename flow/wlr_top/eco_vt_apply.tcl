# THRESHOLD-VOLTAGE SWAPS, APPLIED
# Reads the ECO's routed database alone (no timing, no global route) and
# applies the swaps that eco_vt.tcl or eco_swap.tcl chose, or that the clock
# stage's list names, one twin of the same size for
# another. It stops with FLW-0922 should a swap name a missing cell or
# master, or a master that is not a twin of the same size, or should any
# cell move, any net appear or vanish, or any routed wire be lost.
read_db $::env(RESULTS_DIR)/$::env(ECO_VT_IN).odb
set db [ord::get_db]
set block [ord::get_db_block]

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set net_count [llength [$block getNets]]
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}

set swap_file [open $::env(RESULTS_DIR)/$::env(ECO_VT_OUT)_swaps.txt]
set swaps [split [string trim [read $swap_file]] "\n"]
close $swap_file
set applied 0
foreach line $swaps {
  if {[string trim $line] eq ""} continue
  # Cell names keep their escaped brackets, so the line is split on blanks
  # and not read as a Tcl list.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    utl::error FLW 922 "ECO VT apply: cannot read the swap line '$line'."
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 922 "ECO VT apply: no instance $name or no master $master_name."
  }
  set was [$inst getMaster]
  if {[$master getWidth] != [$was getWidth] || [$master getHeight] != [$was getHeight]
      || [regsub {_(L|R|SL)$} $master_name {}] ne [regsub {_(L|R|SL)$} [$was getName] {}]} {
    utl::error FLW 922 "ECO VT apply: $name would go from [$was getName] to $master_name, not a twin of one size."
  }
  # The trunk's cells and the clock gates are kept from the repairs
  # (do-not-touch), and swapMaster refuses such a cell (ODB-0368); a swap
  # that a list names on purpose lifts the mark for the moment.
  set kept [$inst isDoNotTouch]
  if {$kept} {
    $inst setDoNotTouch 0
  }
  $inst swapMaster $master
  if {$kept} {
    $inst setDoNotTouch 1
  }
  incr applied
}

if {[llength [$block getNets]] != $net_count} {
  utl::error FLW 922 "ECO VT apply: the net count changed; only swaps are allowed here."
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::error FLW 922 "ECO VT apply: instance $name is new; only swaps are allowed here."
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    utl::error FLW 922 "ECO VT apply: instance $name moved; only swaps are allowed here."
  }
}
set unwired {}
foreach name $wired {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unwired $name
  }
}
if {[llength $unwired] > 0} {
  utl::error FLW 922 "ECO VT apply: [llength $unwired] nets lost their routed wire, first [lrange $unwired 0 4]."
}
puts "ECO VT applied: $applied swaps, every one of [llength $wired] routed nets keeps its wire, no cell moved"

# SUPPLY PINS
# Every cell's supply pins are tied to their nets by the platform's rules
# before the database goes on. In run M17 the packer gate's own enable
# inverter, made by the tree stage's hook after the flow's last
# global_connect, reached sign-off with VDD and VSS on no net (grid check):
# it is kept from the repairs, and global_connect skips such cells
# (ODB-0383), so the mark is lifted for the moment.
set kept {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend kept $inst
      $inst setDoNotTouch 0
      break
    }
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "ECO VT apply: supply pins tied, [llength $kept] do-not-touch cells among them"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 922 "ECO VT apply: [llength $loose] supply pins on no net, first [lrange $loose 0 4]."
}
write_db $::env(RESULTS_DIR)/$::env(ECO_VT_OUT).odb
