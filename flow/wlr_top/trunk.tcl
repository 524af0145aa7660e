set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Centre a cell on (x, y) in the nearest row, on the site grid. The flow's
# legalization only shifts it within a few sites afterwards.
proc place_centred {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set target_x [expr {[ord::microns_to_dbu $x] - $width / 2}]
  set target_y [ord::microns_to_dbu $y]
  set best NULL
  set best_distance 1e15
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$dy > $best_distance} continue
    set dx [expr {max(0, max([$box xMin] - $target_x, $target_x + $width - [$box xMax]))}]
    if {$dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set box [$best getBBox]
  set pitch [$best getSpacing]
  set x_min [$box xMin]
  set column [expr {round(double(max($x_min, min($target_x, [$box xMax] - $width)) - $x_min) / $pitch)}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {$x_min + $column * $pitch}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# One trunk stage: a buffer centred on (x, y) that takes its input from
# input_net and drives a new net named after it.
proc add_stage {name input_net x y {cell ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$cell eq "" ? $::trunk_cell : $cell}]] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_centred $inst $x $y
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $net
  return $net
}

# A chain of small buffers beside (x, y) that delays a region's clock.
proc add_delay {name input_net count x y} {
  set net $input_net
  for {set stage 1} {$stage <= $count} {incr stage} {
    set net [add_stage ${name}_$stage $net $x $y $::delay_cell]
  }
  return $net
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set ::trunk_insts {}
set ::trunk_nets {}

# TRUNK CELL
# The trunk uses one buffer size throughout, in the flow's first threshold
# voltage, so every branch has the same stages.
set vt_suffix [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set ::trunk_cell BUFx12f_ASAP7_75t_$vt_suffix
set ::delay_cell BUFx2_ASAP7_75t_$vt_suffix

# DELAY STAGES
# The packer tree spans the die and sets the latest leaf. Every other region
# gets a chain of delay buffers below its gate or ahead of its root, so that
# its leaves come with the packer's. The counts follow the leaf arrivals
# after the tree in the trunk run record.
set delay_stages {partition 7 local 9 bank_gate 1 bank_south 3 bank_north 4 bank_west 7 bank_east 7 bank_sram 4 ungated_north 8 ungated_south 8}

# ROOT MUX
# core_clk feeds one cell, the output gate of the synthesized root mux. The
# other cells of the mux wrapper are kept beside it.
set clock_port [$block findBTerm core_clk]
lassign [pin_centre $clock_port] trunk_x port_y
set root_mux [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set root_net [driven_net $root_mux]
set mux_prefix [string range [$root_mux getName] 0 [string last / [$root_mux getName]]]
set core_bottom [microns [[$block getCoreArea] yMin]]
set mux_y [expr {$core_bottom + 0.405}]
set offset 0.0
foreach inst [$block getInsts] {
  if {[string first $mux_prefix [$inst getName]] == 0} {
    place_centred $inst [expr {$trunk_x + $offset}] $mux_y
    lappend ::trunk_insts $inst
    set offset [expr {$offset > 0 ? -$offset : 1.0 - $offset}]
  }
}

# REGIONAL GATES
# Every clock gate on the root net is a regional gate. A gate that drives a
# partition's core_clk pin serves that partition, the one that reaches the
# log bank SRAMs is the bank gate and the last is the packer gate.
set gates [dict create]
set ungated_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend ungated_sinks $iterm
    continue
  }
  set region packer
  foreach load [[driven_net $inst] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master getName] eq "wlr_part"} {
      set region [[$load getInst] getName]
      dict set gates $region pin [pin_centre $load]
      dict set gates $region clock_pin $load
      break
    }
    if {[string match fakeram* [$master getName]]} {
      set region bank
    }
  }
  dict set gates $region inst $inst
}
if {[dict size $gates] != 10} {
  utl::error FLW 910 "Found [dict size $gates] regional gates on [$root_net getName], expected 10."
}

# KEEP-OUT
# The hard placement blockage on the trunk's centre line. Trunk cells stay a
# few rows clear of it, and the router keeps out by its obstructions.
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[microns [$box xMin]] < $trunk_x && [microns [$box xMax]] > $trunk_x} {
    set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {$keepout eq ""} {
  utl::error FLW 911 "No placement blockage on the trunk line x = $trunk_x um."
}
set clearance 2.16
lassign $keepout keep_west keep_south keep_east keep_north
set detour_west [expr {$keep_west - $clearance}]
set detour_east [expr {$keep_east + $clearance}]
set below_keepout [expr {$keep_south - $clearance}]
set above_keepout [expr {$keep_north + $clearance}]

# DISTRIBUTION POINT
# Level with the middle of the partition columns, so that the branches to the
# northern and southern partitions have the same length.
set part_y {}
dict for {region entry} $gates {
  if {[dict exists $entry pin]} {
    lappend part_y [lindex [dict get $entry pin] 1]
  }
}
set part_y [lsort -real $part_y]
set point_x $trunk_x
set point_y [expr {max(([lindex $part_y 0] + [lindex $part_y end]) / 2, $above_keepout)}]

# TRUNK
# North from the root mux to the keep-out's south-west corner, then along its
# west side to the distribution point. A stage stands at the corner, so that
# neither wire can take a path across the keep-out.
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set net [add_stage core_trunk_root $root_net $trunk_x [expr {$mux_y + 1.35}]]
set net [add_stage core_trunk_corner $net $detour_west $below_keepout]
set point_net [add_stage core_trunk_point $net $point_x $point_y]
set trunk_length [expr {[manhattan [list $trunk_x $mux_y] [list $detour_west $below_keepout]] \
  + [manhattan [list $detour_west $below_keepout] [list $point_x $point_y]]}]

# PARTITION BRANCHES
# An H from the distribution point: an arm to each column, a leg to the
# middle of each pair of partitions and a tap there for each partition. The
# tap drives its gate, which stands beside the partition's core_clk pin on the
# spine side. Every branch has three stages, so that no drawn wire is much
# longer than 100 um. The tree builder's clock net repair stops on a longer
# one, since it cannot buffer a net that is kept from change.
set gate_width [microns [[[dict get $gates u_part0 inst] getMaster] getWidth]]
set local_radius 30.0
set local_roots {}
set branches {}
foreach side {east west} {
  set column {}
  dict for {region entry} $gates {
    if {![dict exists $entry pin]} continue
    lassign [dict get $entry pin] x y
    if {($side eq "east") == ($x > $trunk_x)} {
      lappend column [list $y $region $x]
    }
  }
  set column [lsort -real -decreasing -index 0 $column]
  set pin_x [lindex $column 0 2]
  # The gate and its leg stand 2.5 um from the partition's edge, clear of the
  # M7 strap pair that runs 1 um from the east column's edge: there the
  # global router's clock guides overflowed the strap tracks (about 59 units
  # in run M16).
  set gate_x [expr {$side eq "east" ? $pin_x - 2.5 - $gate_width / 2 : $pin_x + 2.5 + $gate_width / 2}]
  set arm_net [add_stage core_arm_$side $point_net $point_x $point_y]
  foreach {upper lower} $column half {north south} {
    set pair_y [expr {([lindex $upper 0] + [lindex $lower 0]) / 2}]
    set leg_net [add_stage core_leg_${side}_$half $arm_net $gate_x $point_y]
    foreach member [list $upper $lower] {
      lassign $member y region
      set tap_net [add_stage core_tap_[string range $region 2 end] $leg_net $gate_x $pair_y]
      set gate [dict get $gates $region inst]
      place_centred $gate $gate_x $y
      move_sink [$gate findITerm CLK] $tap_net
      set delayed [add_delay core_delay_[string range $region 2 end] [driven_net $gate] [dict get $delay_stages partition] $gate_x $y]
      move_sink [dict get $gates $region clock_pin] $delayed

      # The partition's own ungated registers (enable, reset hold, wake and
      # drop count synchronizers) stand round its gate, at the die's edge
      # from the distribution point. They take the tap's clock through a
      # chain and a local root, instead of the long reach of the ungated tree.
      set local {}
      foreach iterm $ungated_sinks {
        if {[manhattan [pin_centre $iterm] [list $gate_x $y]] < $local_radius} {
          lappend local $iterm
        }
      }
      if {[llength $local] > 0} {
        set remaining {}
        foreach iterm $ungated_sinks {
          if {$iterm ni $local} {
            lappend remaining $iterm
          }
        }
        set ungated_sinks $remaining
        set net [add_delay core_delay_local_[string range $region 2 end] $tap_net [dict get $delay_stages local] $gate_x $y]
        set local_root [add_stage core_local_[string range $region 2 end] $net $gate_x $y]
        foreach iterm $local {
          move_sink $iterm $local_root
        }
        lappend local_roots $local_root
        puts [format "Local root core_local_%s: %d registers" [string range $region 2 end] [llength $local]]
      }
      dict set branches $region [list [expr {abs($gate_x - $point_x)}] [expr {abs($pair_y - $point_y)}] [expr {abs($y - $pair_y)}]]
    }
  }
}
set branch_length 0.0
dict for {region legs} $branches {
  set branch_length [expr {max($branch_length, [tcl::mathop::+ {*}$legs])}]
}

# BANK BRANCH
# The bank gate stands at the centre of the bank columns, in the channel
# between the bank pairs. Its arm and leg run along that channel past the
# gate and its tap drives back to it, so that the branch has the partition
# branches' length and stage count.
set bank_box {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend bank_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bank_x [microns [expr {([tcl::mathfunc::min {*}[lmap box $bank_box {lindex $box 0}]] + [tcl::mathfunc::max {*}[lmap box $bank_box {lindex $box 2}]]) / 2}]]
set bank_y [microns [expr {([tcl::mathfunc::min {*}[lmap box $bank_box {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $bank_box {lindex $box 3}]]) / 2}]]
set rise [expr {$bank_y - $point_y}]
set direction [expr {$rise < 0 ? -1 : 1}]
set return_leg [expr {($branch_length - abs($bank_x - $point_x) - abs($rise)) / 2}]
if {$return_leg < 0} {
  utl::warn FLW 913 [format "The bank gate is %.1f um from the distribution point, beyond the branch length %.1f um." \
    [expr {abs($bank_x - $point_x) + abs($rise)}] $branch_length]
}
set outward [expr {$return_leg + abs($rise)}]
set net [add_stage core_arm_bank $point_net $point_x $point_y]
set net [add_stage core_leg_bank $net $point_x [expr {$point_y + $direction * $outward / 2}]]
set net [add_stage core_tap_bank $net $point_x [expr {$point_y + $direction * $outward}]]
set gate [dict get $gates bank inst]
place_centred $gate $bank_x $bank_y

# In global route the bank branch keeps to the spine, while the partition
# branches are detoured in the side channels. The bank gate pin came 20 to
# 33 ps ahead of theirs at SS, so one stage stands ahead of the gate.
set net [add_delay core_delay_bank_gate $net [dict get $delay_stages bank_gate] $bank_x $bank_y]
move_sink [$gate findITerm CLK] $net

# The bank registers crowd round the foot of the bank columns while the upper
# macros reach far north, and one tree over both spread its leaves over
# 149 ps. The gate's loads are therefore split into a southern and a northern
# tree. Registers in a side channel beside the bank columns get a tree each.
# In one southern tree the eastern channel hung on a tree net of 125 um across
# the banks and came up to 94 ps after the rest. The landing bands lie south
# of the bank columns and across their outer edges, so everything south of the
# columns stays on the southern tree and no band is split between two trees.
#
# The SRAMs get a tree of their own, whose chain sets their arrival like any
# other region's. Their clock pins are at the north edge of each macro, up to
# 165 um from the nearest bank register. Hung beside a register leaf, the
# lower SRAMs came 35 to 70 ps after the registers, and the upper ones
# stretched the leaf's net up the column (1.41 ns at the clock stage). Every
# root stands beside the gate, and a group without loads gets none.
set bank_west [microns [tcl::mathfunc::min {*}[lmap box $bank_box {lindex $box 0}]]]
set bank_east [microns [tcl::mathfunc::max {*}[lmap box $bank_box {lindex $box 2}]]]
set bank_bottom [microns [tcl::mathfunc::min {*}[lmap box $bank_box {lindex $box 1}]]]
set bank_sinks {south {} north {} west {} east {} sram {}}
foreach iterm [[driven_net $gate] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [pin_centre $iterm] x y
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    dict lappend bank_sinks sram $iterm
  } elseif {$y < $bank_bottom} {
    dict lappend bank_sinks south $iterm
  } elseif {$x < $bank_west} {
    dict lappend bank_sinks west $iterm
  } elseif {$x > $bank_east} {
    dict lappend bank_sinks east $iterm
  } else {
    dict lappend bank_sinks [expr {$y > $bank_y ? "north" : "south"}] $iterm
  }
}
set bank_roots {}
dict for {group sinks} $bank_sinks {
  puts [format "Bank tree %s: %d loads" $group [llength $sinks]]
  if {$sinks eq {}} continue
  set net [add_delay core_delay_bank_$group [driven_net $gate] [dict get $delay_stages bank_$group] $bank_x $bank_y]
  set root [add_stage core_bank_$group $net $bank_x $bank_y]
  foreach iterm $sinks {
    move_sink $iterm $root
  }
  lappend bank_roots $root
}
dict set branches bank [list [expr {$outward / 2}] [expr {$outward / 2}] [expr {$return_leg + abs($bank_x - $point_x)}]]

# PACKER BRANCH
# The packer gate stands at the centre of its registers, or just south of the
# keep-out where that centre falls inside it. Its leg and tap stand at the
# north-east and south-east corners of the keep-out, on the side away from
# the trunk, and move east until the branch has the partition branches'
# length.
set gate [dict get $gates packer inst]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [[driven_net $gate] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set packer_x [microns [expr {round($sum_x / $count)}]]
set packer_y [microns [expr {round($sum_y / $count)}]]
if {$packer_y > $below_keepout && $packer_x > $detour_west && $packer_x < $detour_east} {
  set packer_y $below_keepout
}
set first_leg [manhattan [list $point_x $point_y] [list $detour_east $above_keepout]]
set second_leg [expr {$above_keepout - $below_keepout}]
set third_leg [manhattan [list $detour_east $below_keepout] [list $packer_x $packer_y]]
set widening [expr {max(0.0, ($branch_length - $first_leg - $second_leg - $third_leg) / 2)}]
if {$first_leg + $second_leg + $third_leg > $branch_length} {
  utl::warn FLW 913 [format "A branch round the keep-out needs %.1f um, beyond the branch length %.1f um." \
    [expr {$first_leg + $second_leg + $third_leg}] $branch_length]
}
set packer_east [expr {$detour_east + $widening}]
set net [add_stage core_arm_packer $point_net $point_x $point_y]
set net [add_stage core_leg_packer $net $packer_east $above_keepout]
set net [add_stage core_tap_packer $net $packer_east $below_keepout]
place_centred $gate $packer_x $packer_y
move_sink [$gate findITerm CLK] $net
dict set branches packer [list [expr {$first_leg + $widening}] $second_leg [expr {$third_leg + $widening}]]

# UNGATED BRANCHES
# The registers that no gate serves are split at the keep-out into a northern
# and a southern group, so that neither tree has to reach round it. Each group
# gets a branch of the same length and stage count and a root buffer in place
# of a gate, from which the tree builder grows its tree. The northern branch
# is folded back to the distribution point. The southern one passes the
# keep-out on the trunk's side and is widened like the packer branch.
set keep_middle [expr {($keep_south + $keep_north) / 2}]
set north_sinks {}
set south_sinks {}
set south_x 0.0
set south_y 0.0
foreach iterm $ungated_sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {[microns $y] > $keep_middle} {
    lappend north_sinks $iterm
  } else {
    lappend south_sinks $iterm
    set south_x [expr {$south_x + [microns $x]}]
    set south_y [expr {$south_y + [microns $y]}]
  }
}
set south_x [expr {$south_x / max(1, [llength $south_sinks])}]
set south_y [expr {min($south_y / max(1, [llength $south_sinks]), $below_keepout)}]

set fold [expr {$branch_length / 2}]
set net [add_stage core_arm_ungated_north $point_net $point_x $point_y]
set net [add_stage core_leg_ungated_north $net [expr {$point_x + 1.0}] [expr {$point_y + $fold / 2}]]
set net [add_stage core_tap_ungated_north $net [expr {$point_x + 1.0}] [expr {$point_y + $fold}]]
set net [add_delay core_delay_ungated_north $net [dict get $delay_stages ungated_north] [expr {$point_x + 1.0}] $point_y]
set ungated_north [add_stage core_ungated_north $net [expr {$point_x + 1.0}] $point_y]
foreach iterm $north_sinks {
  move_sink $iterm $ungated_north
}
dict set branches ungated_north [list [expr {$fold / 2}] [expr {$fold / 2}] $fold]

set first_leg [manhattan [list $point_x $point_y] [list $detour_west $above_keepout]]
set second_leg [expr {$above_keepout - $below_keepout}]
set third_leg [manhattan [list $detour_west $below_keepout] [list $south_x $south_y]]
set widening [expr {max(0.0, ($branch_length - $first_leg - $second_leg - $third_leg) / 2)}]
if {$first_leg + $second_leg + $third_leg > $branch_length} {
  utl::warn FLW 913 [format "A branch round the keep-out needs %.1f um, beyond the branch length %.1f um." \
    [expr {$first_leg + $second_leg + $third_leg}] $branch_length]
}
set south_west [expr {$detour_west - $widening}]
set net [add_stage core_arm_ungated_south $point_net $point_x $point_y]
set net [add_stage core_leg_ungated_south $net $south_west $above_keepout]
set net [add_stage core_tap_ungated_south $net $south_west $below_keepout]
set net [add_delay core_delay_ungated_south $net [dict get $delay_stages ungated_south] $south_x $south_y]
set ungated_south [add_stage core_ungated_south $net $south_x $south_y]
foreach iterm $south_sinks {
  move_sink $iterm $ungated_south
}
dict set branches ungated_south [list [expr {$first_leg + $widening}] $second_leg [expr {$third_leg + $widening}]]
set ungated_nets [list $ungated_north $ungated_south]
set tree_roots [list $ungated_north $ungated_south {*}$local_roots {*}$bank_roots [driven_net [dict get $gates packer inst]]]

# ENABLE REGISTERS
# Each enable reaches its gate through at most two cells. The bank and packer
# gates move here to the middle of their trees, and in run M1 the repair then
# put two wire repeaters on the 133.6 um from the bank's enable register to
# its gate. A register more than 60 um from its gate is moved beside it, with
# the cells between them.
foreach region [dict keys $gates] {
  set gate [dict get $gates $region inst]
  set enable [$gate findITerm ENA]
  lassign [pin_centre $enable] gate_x gate_y
  set path {}
  set iterm $enable
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    lappend path $driver
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} break
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
  }
  set register [lindex $path end]
  if {$register eq "" || ![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} continue
  lassign [$register getLocation] register_x register_y
  if {[manhattan [list [microns $register_x] [microns $register_y]] [list $gate_x $gate_y]] > 60.0} {
    foreach inst $path {
      place_centred $inst $gate_x $gate_y
    }
    puts [format "Enable register %s moved beside its gate, %d cells" [$register getName] [llength $path]]
  }
}

# GATE CELLS
# The gates take the trunk's threshold voltage, like every other clock cell.
# The bank and packer gates drive the root of a large tree, where the single
# drive cell alone took about 90 ps, so they take the double drive. Each
# partition gate drives a single pin and keeps the single drive.
foreach region [dict keys $gates] {
  set gate [dict get $gates $region inst]
  set size [expr {$region in {bank packer} ? "ICGx2" : "ICGx1"}]
  $gate swapMaster [$db findMaster ${size}_ASAP7_75t_$vt_suffix]
}

puts [format "Trunk: %s, root mux %s, distribution point (%.2f, %.2f) um, %.1f um from the root mux" \
  $::trunk_cell [$root_mux getName] $point_x $point_y $trunk_length]
puts [format "Trunk: keep-out (%.2f %.2f) (%.2f %.2f) um, passed on the west at x = %.2f um" {*}$keepout $detour_west]
dict for {region legs} $branches {
  puts [format "Branch %-13s legs %6.1f %6.1f %6.1f um, total %6.1f um" $region {*}$legs [tcl::mathop::+ {*}$legs]]
}
