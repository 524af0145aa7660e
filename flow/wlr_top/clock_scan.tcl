# SHIFT CLOCK
# In shift every root mux passes scan_clk, so the scan clock reaches the core
# leaves through the whole trunk, the link leaves through a short tree and
# the controller leaves through the partitions' own mc_clk trees. The scan
# clock gets a tree of its own here. The controller muxes are reached through
# an H in each edge channel, which takes about as long as the trunk, and the
# link mux beside the port through a long chain of delay buffers. The chain
# lengths follow the shift leaf arrivals in the trunk run record. With two
# controller stages the partitions' mc_clk leaves came 20 to 40 ps ahead of
# the earliest core leaves in shift at SS (run M4: shift leaf spread 119.7 ps,
# and mc_clk to core_clk synchronizers inside the partitions 34.4 ps short of
# hold read flat), so each column's chain has four. With 17 link stages the
# link leaves came 31 ps ahead of the earliest core leaf at FF, where the
# delay buffers are relatively faster than the trunk (run M6: link leaves 311
# to 332 ps FF and 551 to 572 ps SS, core leaves 342 to 420 ps FF and 557 to
# 634 ps SS, shift leaf spread 108.8 ps FF against 100), and the link's
# u_tx_fifo/read_gray into its core_clk synchronizer missed hold by 14.5 ps FF
# in shift. Three more stages, about 19.5 ps each at SS and 11 at FF, bring
# the link leaves inside the core leaves' range at both corners.
set scan_delay_stages {link 20 controller 4}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SCAN MUX INPUTS
# scan_clk enters each root mux at the gate that ANDs it with test_mode.
# Buffers that synthesis or placement put on the scan clock are removed.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_inputs {}
set old_buffers {}
set queue [list $scan_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend queue [driven_net $inst]
    } else {
      lappend scan_inputs $iterm
    }
  }
}
if {[llength $scan_inputs] != 10} {
  utl::error FLW 912 "scan_clk reaches [llength $scan_inputs] cells, expected the 10 root muxes."
}

# Each input is sorted by what its mux drives: the core trunk, a partition's
# mc_clk pin or the link root.
set link_input ""
set core_input ""
set controller_inputs {}
foreach iterm $scan_inputs {
  set mux_output [driven_net [first_load [driven_net [$iterm getInst]]]]
  if {$mux_output eq $root_net} {
    set core_input $iterm
    continue
  }
  set partition [first_load $mux_output]
  if {[[$partition getMaster] getName] eq "wlr_part"} {
    lappend controller_inputs [list $iterm [string range [$partition getName] 2 end]]
  } else {
    set link_input $iterm
  }
}
foreach iterm $scan_inputs {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [driven_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $scan_net} {
    odb::dbNet_destroy $net
  }
}

# ROOT AND SOUTH MUXES
# The scan root stands at the port. The core and link muxes sit beside it.
lassign [pin_centre $scan_port] scan_x scan_y
set scan_root [add_stage scan_root $scan_net $scan_x [expr {$mux_y + 1.35}]]
$core_input connect $scan_root
set net [add_delay scan_delay_link $scan_root [dict get $scan_delay_stages link] $scan_x [expr {$mux_y + 2.7}]]
$link_input connect $net

# CONTROLLER MUXES
# The controller muxes stand in the edge channels beside their mc_clk ports.
# Each column gets a leg along the south edge to its corner, a short delay
# chain there, a leg up the channel to the column's middle and an H to the
# four muxes, as the core trunk does in the spine.
foreach side {east west} {
  set column {}
  foreach entry $controller_inputs {
    lassign $entry iterm region
    lassign [pin_centre $iterm] x y
    if {($side eq "east") == ($x > $scan_x)} {
      lappend column [list $y $iterm $x $region]
    }
  }
  set column [lsort -real -decreasing -index 0 $column]
  set edge_x [expr {[tcl::mathop::+ {*}[lmap member $column {lindex $member 2}]] / [llength $column]}]
  set middle_y [expr {([lindex $column 0 0] + [lindex $column end 0]) / 2}]
  set net [add_delay scan_delay_$side $scan_root [dict get $scan_delay_stages controller] $edge_x [expr {$mux_y + 1.35}]]
  set net [add_stage scan_column_$side $net $edge_x [expr {$mux_y + 1.35}]]
  foreach {upper lower} $column half {north south} {
    set pair_y [expr {([lindex $upper 0] + [lindex $lower 0]) / 2}]
    set leg_net [add_stage scan_leg_${side}_$half $net $edge_x $middle_y]
    foreach member [list $upper $lower] {
      set tap_net [add_stage scan_tap_[lindex $member 3] $leg_net $edge_x $pair_y]
      [lindex $member 1] connect $tap_net
    }
  }
}
