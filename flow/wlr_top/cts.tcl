source [file join [file dirname [info script]] trunk.tcl]
source [file join [file dirname [info script]] clock_scan.tcl]

# LEGALIZATION
# The trunk and scan clock cells, the root mux and the gates are fixed once
# legal, so that later passes of the legalizer keep the branch lengths. The
# buffers drawn here are also kept from the repair. The gates and the mux stay
# open to it, because it must be able to buffer their enable and select nets.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The supply pins are joined before the buffers are marked do-not-touch,
# because global_connect skips such cells (ODB-0383).
global_connect
foreach inst $::trunk_insts {
  $inst setPlacementStatus FIRM
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach region [dict keys $gates] {
  [dict get $gates $region inst] setPlacementStatus FIRM
}

# ROUTING RULE
# Double spacing on the core trunk, at the default width, on M6 and M7 only.
# ASAP7 forbids a wire width that is an even multiple of the minimum, and a
# double-width rule on M4 to M7 left 189 width and bend markers and 213 Rect
# Only router markers where the trunk steps down to its buffers (run M1).
set tech [$db getTech]
set rule_width {}
set rule_spacing {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend rule_width $name [microns [$layer getWidth]]
  lappend rule_spacing $name [microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $rule_width -spacing $rule_spacing
foreach net [concat [list $root_net $scan_net] $::trunk_nets] {
  if {$net in $tree_roots} continue
  $net setDoNotTouch 1
  if {$net eq $root_net || ([string match core_* [$net getName]] && ![string match core_delay_* [$net getName]])} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# TREE ROOTS
# The tree builder gets the nets below the bank and packer gates, the ungated
# root and the link root. The trunk and the partition gates' nets are left
# out, so the trunk is not buffered again and each partition pin keeps its
# own gate.
set lnk_port [$block findBTerm lnk_clk]
set lnk_root [driven_net [[lindex [[$lnk_port getNet] getITerms] 0] getInst]]
set tree_nets [concat [lmap net $tree_roots {$net getName}] [list [$lnk_root getName]]]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off before the tree
# is built. Afterwards (hang_sram_clocks) each SRAM gets a buffer of its own,
# driven from the same net as the leaf buffer of the nearest register, so
# that its 25 fF clock pin does not slow that register's leaf.
set ::sram_clocks {}
set ::sram_tree_pins {}
foreach name $tree_nets {
  set net [$block findNet $name]
  set registers {}
  set srams {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend srams $iterm
    } else {
      lappend registers $iterm
    }
  }
  # The bank SRAMs' own tree has no register and keeps its pins.
  if {$registers eq {}} {
    lappend ::sram_tree_pins {*}$srams
    continue
  }
  foreach iterm $srams {
    lassign [pin_centre $iterm] x y
    set nearest ""
    set best 1e9
    foreach register $registers {
      set distance [manhattan [list $x $y] [pin_centre $register]]
      if {$distance < $best} {
        set nearest $register
        set best $distance
      }
    }
    $iterm disconnect
    lappend ::sram_clocks [list $iterm $nearest]
  }
}

proc hang_sram_clocks {} {
  set block [ord::get_db_block]
  set index 0
  foreach pair $::sram_clocks {
    lassign $pair sram register
    set leaf [[[$register getNet] getFirstOutput] getInst]
    set name clock_sram_$index
    set inst [odb::dbInst_create $block [$leaf getMaster] $name]
    [$inst findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    $sram connect $net
    place_centred $inst {*}[pin_centre $sram]
    puts [format "SRAM clock %s/%s: %s beside %s" [[$sram getInst] getName] [[$sram getMTerm] getName] $name [$leaf getName]]
    incr index
  }

  # On their own tree the upper SRAMs hung on the far end of a leaf net and
  # took 159 ps of its wire at SS. Each pin gets a buffer beside it, so that
  # the leaf net drives a buffer input instead of 25 fF at its far end.
  foreach sram $::sram_tree_pins {
    set driver [[[$sram getNet] getFirstOutput] getInst]
    set name clock_sram_$index
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    [$inst findITerm A] connect [$sram getNet]
    $sram disconnect
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    $sram connect $net
    place_centred $inst {*}[pin_centre $sram]
    puts [format "SRAM clock %s/%s: %s after %s" [[$sram getInst] getName] [[$sram getMTerm] getName] $name [$driver getName]]
    incr index
  }
}

# TREE BUILDER ARGUMENTS
# The flow's own clock_tree_synthesis call follows this hook and reads them.
set tree_args [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
foreach {variable flag} {CTS_BUF_DISTANCE -distance_between_buffers CTS_CLUSTER_SIZE -sink_clustering_size
                         CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_BUF_LIST -buf_list CTS_LIB_NAME -library} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend tree_args $flag $::env($variable)
  }
}
set ::env(CTS_ARGS) $tree_args
puts "Tree builder arguments: $tree_args"
