hang_sram_clocks

# FAR LEAF SINKS
# The tree builder clusters sinks within 50 um, but left one leaf of the
# packer's tree with two sinks 103 um from its buffer (run M7:
# clknet_leaf_86_packer_clk, whose six sinks then read 88.2 ps of clock pin
# slew at TT against 60 ps; every other leaf net keeps its sinks within 50 um
# of its buffer). Sinks more than 60 um from their leaf buffer are grouped
# within 30 um of each other, and each group gets a buffer of the leaf's own
# size at its centre, driven from the net that drives the leaf buffer, so the
# group stays at the leaf's level of the tree.
proc split_far_leaves {reach radius} {
  set block [ord::get_db_block]
  set index 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set net [driven_net $leaf]
    set origin [pin_centre [$leaf findITerm Y]]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[manhattan $origin [pin_centre $iterm]] > $reach} {
        lappend far $iterm
      }
    }
    while {[llength $far]} {
      set seed [pin_centre [lindex $far 0]]
      set group {}
      set rest {}
      foreach iterm $far {
        if {[manhattan $seed [pin_centre $iterm]] <= $radius} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [pin_centre $iterm] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
      }
      set name clock_far_$index
      set inst [odb::dbInst_create $block [$leaf getMaster] $name]
      [$inst findITerm A] connect [[$leaf findITerm A] getNet]
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType CLOCK
      [$inst findITerm Y] connect $group_net
      foreach iterm $group {
        move_sink $iterm $group_net
      }
      place_centred $inst $x $y
      puts [format "Far leaf sinks: %d of %s moved to %s at (%.1f, %.1f) um" \
        [llength $group] [$net getName] $name $x $y]
      incr index
    }
  }
  puts "Far leaf sinks: $index groups given their own buffer"
}
split_far_leaves 60.0 30.0

# TREE BUFFERS AT THEIR LOADS
# The tree builder places each inner buffer at the centre of what it drives,
# and moves it out of a blockage when that centre falls inside one. Around
# the keep-out this left a zig-zag in run M16's packer tree: a level-4
# buffer west of the box (91.0, 126.1 um) drove 20 leaf buffers north and
# east of it (x 112 to 142, y 140 to 169 um), and its parents stood east,
# south and south-west of the box in turn; the 449 registers behind it
# arrived 640 to 676 ps at SS against 520 to 600 ps for the rest of the
# packer. Each inner buffer of the lowest level (one that drives leaf
# buffers or registers, no inner buffer) farther than the reach from the
# centre of its loads is moved to that centre, to the nearest row outside a
# blockage. Its input net grows by about what its output net loses, but
# carries one load instead of up to 20. The levels above keep the tree
# builder's places and balance. The repairs that follow read the moved
# tree.
proc centre_tree_buffers {reach} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level]} {
      lappend buffers [list $level $inst]
    }
  }
  set moved 0
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    set net [driven_net $inst]
    if {$net eq "NULL"} continue
    set loads {}
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_centre $iterm]
        if {[regexp {^clkbuf_[0-9]+_} [[$iterm getInst] getName]]} {
          incr inner
        }
      }
    }
    if {[llength $loads] < 2 || $inner > 0} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
      set x [expr {$x + [lindex $load 0] / [llength $loads]}]
      set y [expr {$y + [lindex $load 1] / [llength $loads]}]
    }
    set origin [pin_centre [$inst findITerm Y]]
    set distance [manhattan $origin [list $x $y]]
    if {$distance <= $reach} continue
    place_centred $inst $x $y
    puts [format "Tree buffer %s: %d loads centred at (%.1f, %.1f) um, %.1f um from (%.1f, %.1f) um, moved to (%.1f, %.1f) um" \
      [$inst getName] [llength $loads] $x $y $distance {*}$origin {*}[pin_centre [$inst findITerm Y]]]
    incr moved
  }
  puts "Tree buffers moved to their loads: $moved of [llength $buffers]"
}
centre_tree_buffers 15.0

# ENABLE DRIVERS
# Each regional gate's enable comes from its register on the ungated root
# through two cells at most. The enable's last cell also drives other logic
# (the packer reads packer_clock_on), and in run M16 the repairs put a hold
# buffer ahead of that cell and a setup buffer behind it for those other
# loads, which took the packer gate's enable to three cells. Where the cell
# that drives a gate's ENA drives anything else, a copy of it on the same
# inputs drives ENA alone; the copy and its net are kept from the repairs.
# The enable paths have hundreds of picoseconds of setup slack (run M16:
# +364.2 ps at SS on the packer gate), so they need no buffer of their own.
proc own_enable_drivers {} {
  set block [ord::get_db_block]
  set copies 0
  foreach icg [$block getInsts] {
    if {![string match ICG* [[$icg getMaster] getName]]} continue
    set ena [$icg findITerm ENA]
    set net [$ena getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 931 "Enable of [$icg getName] has no driving cell."
    }
    if {[$net getITermCount] > 2 || [$net getBTermCount] > 0} {
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_enable]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block [$driver getName]_enable_net]
      $copy_net setSigType SIGNAL
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
        }
      }
      set kept [$icg isDoNotTouch]
      $icg setDoNotTouch 0
      $ena disconnect
      $ena connect $copy_net
      $icg setDoNotTouch $kept
      $copy setLocation {*}[$driver getLocation]
      $copy setOrient [$driver getOrient]
      $copy setPlacementStatus PLACED
      set net $copy_net
      set driver $copy
      incr copies
      # Its supply pins are tied before it is kept from the repairs, since
      # global_connect skips do-not-touch cells (ODB-0383).
      global_connect
    }
    $net setDoNotTouch 1
    $driver setDoNotTouch 1
    puts "Enable driver: [$icg getName] ENA from [$driver getName] ([[$driver getMaster] getName])"
  }
  puts "Enable drivers copied: $copies"
}
own_enable_drivers

# LEAF ARRIVALS
# Read at the slow corner with the tree built and estimated wires, before the
# repair below moves anything.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {core_clk lnk_clk} {
  report_clock_latency -clock $clock -include_internal_latency -digits 1
}

# REPAIR MARGIN
# Setup is repaired on estimated wires only. On the routed top, the endpoints
# within 150 ps lost 26 ps at the median and 67 ps at the 90th percentile
# from the estimate to the global route, so the repair aims 70 ps above zero.
set ::env(SETUP_SLACK_MARGIN) 70

# With the flow's TNS_END_PERCENT of 10 the repair reached 24 of the 240
# endpoints inside the margin and left a whole retention cone behind. Here it
# works on every one of them.
set ::env(TNS_END_PERCENT) 100

# HOLD CELLS
# The platform bars every *xp* cell, the delay cells among them. At the top,
# hold needs 50 to 220 ps on some 4,000 endpoints after the tree (landing
# registers behind partition outputs, SRAM data pins, the tx_fifo Gray
# synchronizers in shift), and with BUFx2 at about 10 ps a stage at FF the
# shift repair stopped at the buffer limit (RSZ-0060 after 12,358 buffers,
# run M1). The delay cells are freed for the repairs.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

source [file join [file dirname [info script]] .. common post_cts.tcl]
