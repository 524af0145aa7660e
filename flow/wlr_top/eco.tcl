utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_SOURCE names the database that the ECO starts from and the wires that
# it reads: route, the first detailed route (5_3_fillcell.odb) with its
# OpenRCX parasitics; global_route, the first global route (5_1_grt.odb)
# with the parasitics that its guides give. Its route draws every signal
# wire again in either case (eco_global.tcl, eco_route.tcl), so with
# global_route the top is routed in detail once.
set source_stage [dict get {route 5_3_fillcell global_route 5_1_grt} $::env(ECO_SOURCE)]
load_design $source_stage.odb [expr {$::env(ECO_SOURCE) eq "route" ? "5_route.sdc" : "5_1_grt.sdc"}]
source [file join [file dirname [info script]] final_layers.tcl]
source [file join [file dirname [info script]] layers.tcl]
set block [ord::get_db_block]

# PARASITICS
set spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
if {$::env(ECO_SOURCE) eq "route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
} else {
  # The estimate writes one file a corner, named with the corner's suffix;
  # its wires are the same at both, so the slow one serves the ECO.
  set stem [file rootname $spef]
  estimate_parasitics -global_routing -spef_file $stem.spef
  file rename -force ${stem}_slow.spef $spef
  file delete ${stem}_fast.spef
}
puts "ECO source: $source_stage.odb, parasitics from [expr {$::env(ECO_SOURCE) eq "route" ? "extraction" : "the global route"}]"

# The mode file is read again on the extracted wires, since its port budgets
# count from the registers' mean clock arrival at the moment it is read. The
# repairs estimate the nets that they change from placement.
proc read_mode {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
  read_spef $::eco_spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set ::eco_spef $spef
set ::clock_tree_built 1

# WIRE ESTIMATE
# The repairs estimate the nets that they change from placement, at the
# platform's capacitance per micron, and the routed wires of those nets came
# out heavier: on M9's routed top the extracted wire capacitance was 1.25
# times the estimate over the nets estimated at 3 fF or more. Run M10 scaled
# the estimate by that ratio (1.259): its repairs then changed 11,553 cells
# against M9's 7,024, and its router, which draws every signal wire again,
# fell from 32,409 to 183 violations in 16 rounds, about 8 minutes a round at
# the end, against M9's 152 in 11. The setup and slew that the estimate
# misses are now repaired on the extracted routed top by the threshold-voltage
# stage that follows (eco_vt.tcl), which moves no wire. The ratio is still
# measured and printed for the run record, and the estimate is left as the
# platform sets it.
proc signal_wire_caps {} {
  set scene [sta::cmd_scene]
  set caps [dict create]
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] ne "SIGNAL"} continue
    if {[$db_net getITermCount] + [$db_net getBTermCount] < 2} continue
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} continue
    dict set caps [$db_net getName] [$net wire_capacitance $scene max]
  }
  return $caps
}
estimate_parasitics -placement
set estimated [signal_wire_caps]
read_spef $spef
set extracted [signal_wire_caps]
set estimated_sum 0.0
set extracted_sum 0.0
set counted 0
dict for {name cap} $estimated {
  if {$cap < 3e-15 || ![dict exists $extracted $name]} continue
  set estimated_sum [expr {$estimated_sum + $cap}]
  set extracted_sum [expr {$extracted_sum + [dict get $extracted $name]}]
  incr counted
}
if {$counted < 1000} {
  utl::error FLW 921 "Wire estimate: only $counted nets estimated at 3 fF or more."
}
set wire_ratio [expr {$extracted_sum / $estimated_sum}]
puts [format "ECO wire estimate: %d nets at 3 fF or more, extracted %.1f fF against %.1f fF estimated, ratio %.3f (not applied)" \
  $counted [expr {$extracted_sum * 1e15}] [expr {$estimated_sum * 1e15}] $wire_ratio]

# STARTING POINT
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Each signal net's pins, so that the route can tell the nets that the ECO
# changed from those it left alone.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
remove_fillers

# The global router takes the routed database's guides as its starting point,
# so that only the nets that the repairs change get new guides (see ROUTE).
global_route -start_incremental

# REGIONAL GATE PINS
# The trunk's legs are balanced on estimated wires, and the router lengthens
# the partition legs in the side channels more than the spine's packer and
# bank legs (run F11: gate pins from 240.4 to 285.4 ps at SS, limit 30 ps).
# Each gate pin more than 12 ps ahead of the latest one gets delay stages in
# front of it, and as many stages come out of the chain behind the gate, so
# that its leaves keep their arrival. The packer has no such chain and its
# leaves move with the gate, as long as the insertion stays 10 ps inside the
# limit.
set vt_suffix [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt_suffix]

proc late_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* slow *(clock*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# The trunk's nets and cells are kept from the repairs (dont_touch), so each
# edit lifts that for its moment and sets it again on the new nets.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  foreach object [list $inst $old $net] {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object [list $inst $old $net] flag $kept {
    $object setDoNotTouch $flag
  }
}

proc add_delay_before {iterm count name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set first $net
  set kept [$first isDoNotTouch]
  $first setDoNotTouch 0
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $::delay_master ${name}_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  $first setDoNotTouch $kept
  $net setDoNotTouch 1
  move_pin $iterm $net
}

# Take the last stages out of a chain named prefix_1 to prefix_N, whose end
# drives the given pin.
proc remove_chain_end {prefix length count iterm} {
  set block [ord::get_db_block]
  set keep [expr {$length - $count}]
  set source [[[$block findInst ${prefix}_1] findITerm A] getNet]
  if {$keep > 0} {
    set source [[[$block findInst ${prefix}_$keep] findITerm Y] getNet]
  }
  move_pin $iterm $source
  for {set stage $length} {$stage > $keep} {incr stage -1} {
    set inst [$block findInst ${prefix}_$stage]
    set net [[$inst findITerm Y] getNet]
    set input [$inst findITerm A]
    [$input getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $source setDoNotTouch 1
}

proc chain_length {prefix} {
  set block [ord::get_db_block]
  set length 0
  while {[$block findInst ${prefix}_[expr {$length + 1}]] ne "NULL"} {
    incr length
  }
  return $length
}

set ::delay_master $delay_master
read_mode $::env(MODE_SDC)
report_worst_slack -max -digits 1
set gate_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  set driver_name ""
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_name [[$iterm getInst] getName]
    }
  }
  if {[string match core_* $driver_name]} {
    dict set gate_pins [$inst getName] [late_arrival [$inst getName]/CLK]
  }
}
if {[dict size $gate_pins] != 10} {
  utl::error FLW 920 "Found [dict size $gate_pins] regional gates behind the trunk, expected 10."
}
set stage_delay [expr {([late_arrival core_delay_part0_7/Y] - [late_arrival core_delay_part0_1/Y]) / 6.0}]
set insertion 0.0
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {$time ne "" && $time > $insertion} {
    set insertion $time
  }
}
set latest [tcl::mathfunc::max {*}[dict values $gate_pins]]
puts [format "ECO gate pins %.1f to %.1f ps at SS, delay stage %.1f ps, insertion %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $gate_pins]] $latest $stage_delay $insertion]
dict for {gate arrival} $gate_pins {
  set count [expr {round(($latest - 6.0 - $arrival) / $stage_delay)}]
  if {$latest - $arrival <= 12.0 || $count < 1} continue
  set clock_iterm [[$block findInst $gate] findITerm CLK]
  if {[regexp {g_part_gate\[([0-9])\]} $gate -> index]} {
    set prefix core_delay_part$index
    set count [expr {min($count, [chain_length $prefix])}]
    add_delay_before $clock_iterm $count eco_delay_part$index
    remove_chain_end $prefix [chain_length $prefix] $count [[$block findInst u_part$index] findITerm core_clk]
  } elseif {[string match *bank_gate* $gate]} {
    set groups {}
    foreach group {south north west east sram} {
      if {[$block findInst core_bank_$group] ne "NULL"} {
        lappend groups $group
        set count [expr {min($count, [chain_length core_delay_bank_$group])}]
      }
    }
    if {$count < 1} continue
    add_delay_before $clock_iterm $count eco_delay_bank
    foreach group $groups {
      remove_chain_end core_delay_bank_$group [chain_length core_delay_bank_$group] $count \
        [[$block findInst core_bank_$group] findITerm A]
    }
  } else {
    set count [expr {min($count, int(floor(($::env(ECO_INSERTION_LIMIT) - $insertion) / $stage_delay)))}]
    if {$count < 1} continue
    add_delay_before $clock_iterm $count eco_delay_[lindex [split $gate /] end-1]
  }
  puts [format "ECO gate %s at %.1f ps: %d stages moved ahead of it" $gate $arrival $count]
}

# SHIFT HOLD
# As after the tree, shift hold is repaired without the test_mode constant,
# which would leave the gated registers untimed in OpenSTA.
set source [open $::env(SHIFT_SDC)]
set shift_sdc $::env(OBJECTS_DIR)/shift_eco.sdc
set target [open $shift_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_case_analysis*test_mode*" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_mode $shift_sdc
puts "ECO shift before"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# FUNCTIONAL REPAIR
read_mode $::env(MODE_SDC)
puts "ECO func before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violators [sta::max_slew_violation_count] capacitance violators [sta::max_capacitance_violation_count]"

# HOLD BUFFERS ON SETUP PATHS
# The hold repair after the tree, on estimated wires, left HB4xp67 chains on
# landing paths that the routed top times with hold to spare. In run M4 two
# of them took 218 ps at SS ahead of u_column_west/landed_row[142], whose
# path missed setup by 34 ps with 116 ps of hold at FF. Each hold buffer on a
# path inside the setup margin becomes a BUFx2, and the hold repair that
# follows the setup repair adds back what either mode needs (on M4's
# parasitics, with paths inside 25 ps: 260 buffers, setup -34.0 to -25.0 ps,
# TNS -777 to -88 ps, hold unchanged at +5.3 ps func and +3.7 ps shift).
set fast_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt_suffix]
set hold_buffers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach pin [[$path_end path] pins] {
    set sta_inst [$pin instance]
    if {$sta_inst in {NULL {}}} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst in {NULL {}} || [$inst isDoNotTouch]} continue
    if {[string match HB* [[$inst getMaster] getName]]} {
      dict set hold_buffers [$inst getName] $inst
    }
  }
}
dict for {name inst} $hold_buffers {
  $inst swapMaster $fast_buffer
}
puts "ECO hold buffers on setup paths made BUFx2: [dict size $hold_buffers]"

# The masters are swapped in the database behind the estimator's back, and
# repair_design then stopped with EST-0104 (inconsistent parasitics state),
# so the mode file and the parasitics are read again.
read_mode $::env(MODE_SDC)
report_worst_slack -max -digits 1

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
# Buffer removal is left out: with the incremental global route open, the
# first removed buffer stopped the repair with GRT-0703 (no route segment at
# the pin position), on a trial of this script on the top's global route.
repair_timing -setup -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Shift hold is read again after the functional repairs, and repaired where
# the swap or the setup repair took delay off a path that shift needs. In run
# M8 the swap made hold30058 a BUFx2 on the path from the port lnk_tx_ready to
# u_link_adapter/lnk_tx_flit[200], and shift hold at SS went from the +20.0 ps
# that the first shift repair left to -11.3 ps at sign-off, since nothing
# read shift again. That port is timed against a link leaf in func and
# against a core leaf in shift (the retention bank's, 111 ps ahead of the
# link's leaf at SS on M8's routed top); the shift mode file now drops hold
# from the functional inputs, whose values no D pin captures in shift, and
# this repair covers the paths between registers. Kept from the swap
# instead, the 54 hold buffers that shift needed left func setup at -15.5 ps
# on the ECO's estimate (a trial on M8's routed top), against +74.8 ps with
# the swap. The repair below runs in shift with every net of a func path
# inside the setup margin kept from it (dont_touch), so that it cannot take
# func setup below the margin. The func figures printed after it are read
# again from the routed SPEF, which still holds the old wires of the nets
# that the repairs split, so they read lower than the repairs' own estimate.
# The set is read in the functional mode, loaded afresh. Runs M9 to M11
# printed no net kept here: the set was read straight after the functional
# hold repair and came out empty, and the last shift repair then put an
# HB4xp67 on the core reset synchronizer's output (hold31327 in run M11, for
# a removal check in shift), 161 ps at SS ahead of the reset tree and of the
# path that missed func setup by 11.6 ps at sign-off. An empty set while a
# func path lies inside the margin now stops the ECO.
read_mode $::env(MODE_SDC)
set func_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_SETUP_MARGIN)]
set func_critical [dict create]
foreach path_end $func_paths {
  foreach pin [[$path_end path] pins] {
    foreach net [get_nets -quiet -of_objects $pin] {
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && $db_net ne ""} {
        dict set func_critical [$db_net getName] $db_net
      }
    }
  }
}
puts "ECO func paths inside the setup margin: [llength $func_paths], on [dict size $func_critical] nets"
if {[llength $func_paths] > 0 && [dict size $func_critical] == 0} {
  utl::error FLW 923 "ECO: [llength $func_paths] func paths inside the setup margin, but none of their nets was found."
}
if {[llength $func_paths] == 0 && [sta::worst_slack_cmd max] < $::env(ECO_SETUP_MARGIN) * 1e-12} {
  utl::error FLW 924 "ECO: func setup lies inside the margin, but no path was found."
}
read_mode $shift_sdc
puts "ECO shift after (estimated wires on changed nets)"
report_worst_slack -min -digits 1
set held {}
dict for {name db_net} $func_critical {
  if {![$db_net isDoNotTouch]} {
    $db_net setDoNotTouch 1
    lappend held $db_net
  }
}
puts "ECO nets of func paths inside the setup margin, kept from the shift repair: [llength $held]"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach db_net $held {
  $db_net setDoNotTouch 0
}
report_worst_slack -min -digits 1

read_mode $::env(MODE_SDC)
puts "ECO func after (estimated wires on changed nets)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
puts "slew violators [sta::max_slew_violation_count] capacitance violators [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators

# LEGALIZATION
# Only new and grown cells may move: every other cell is locked around the
# placer and released after it. A cell that took a master no wider than its
# own at the same place, such as a hold buffer made BUFx2 (0.270 um against
# HB4xp67's 0.378 um), is still legal where it stands and is locked too. In
# run M8 the placer moved such cells by up to 1 um among the east landing
# column's cells, and 3 of the 13 router markers after the ECO lay there.
set changed {}
set locked {}
set kept_in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set now [list [$master getName] {*}[$inst getLocation]]
  set same_place 0
  if {[dict exists $masters $name]} {
    set before [dict get $masters $name]
    if {$before eq $now} {
      set same_place 1
    } elseif {[lrange $before 1 2] eq [lrange $now 1 2]
              && [$master getWidth] <= [[[ord::get_db] findMaster [lindex $before 0]] getWidth]} {
      set same_place 1
      incr kept_in_place
      lappend changed $inst
    }
  }
  if {$same_place} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO cells with a master no wider, kept in place: $kept_in_place"

# NORTH-WEST CORNER OF THE KEEP-OUT
# The ECO's router left 117 of run M11's 122 markers within 3.1 um west and
# 5.8 um north of the keep-out's north-west corner, on nets of u_registers
# and u_packer, where the ECO had placed 29 cells (28 of them hold buffers)
# among the 395 that the first detailed route there had left with one
# marker. New and changed cells are kept out of that corner: a hard
# placement blockage stands over it while the legalizer runs, and is taken
# away after. Cells that the ECO left alone stay where they are.
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([ord::dbu_to_microns [$box getDX]] - 30.0) < 0.5} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  utl::error FLW 925 "ECO: the keep-out's placement blockage was not found."
}
lassign $keepout keep_west keep_south keep_east keep_north
set clear_west [ord::microns_to_dbu $::env(ECO_CORNER_CLEAR_WEST)]
set clear_north [ord::microns_to_dbu $::env(ECO_CORNER_CLEAR_NORTH)]
set corner_blockages [list \
  [odb::dbBlockage_create $block [expr {$keep_west - $clear_west}] [expr {$keep_north - $clear_west}] \
     $keep_west [expr {$keep_north + $clear_north}]] \
  [odb::dbBlockage_create $block $keep_west $keep_north \
     [expr {$keep_west + $clear_west}] [expr {$keep_north + $clear_north}]]]
set corner_moved 0
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "LOCKED"} continue
  lassign [$inst getLocation] x y
  if {$x >= $keep_west - $clear_west && $x < $keep_west + $clear_west
      && $y >= $keep_north - $clear_west && $y < $keep_north + $clear_north
      && !($x >= $keep_west && $y < $keep_north)} {
    incr corner_moved
  }
}
puts "ECO new or changed cells in the keep-out's north-west corner, moved out: $corner_moved"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# ROUTE
# Run M1 routed the changed nets alone: global_route -start_incremental ahead
# of the repairs, the changed nets' wires destroyed, -end_incremental (416
# nets) and the detailed router on the rest, which broke a port net that it
# had not been given (checkConnectivity on snp3_data[247]) and crashed at the
# end of its first round. Run M2 destroyed every signal wire and routed the
# top again from a new global route: the router ran clean of crashes, but the
# new guides moved the west landing mux nets, and setup went from +15.5 ps
# read by the ECO to -74.5 ps at sign-off. The ECO therefore keeps the
# routed database's guides for every net that the repairs left alone, and
# gives new guides to the changed nets only (-end_incremental). Should the
# incremental global route stop with an error, the whole top is routed
# globally again, as in run M2, and the log says so.
#
# Runs M3 to M12 then destroyed every signal wire, so that the detailed
# router started from guides alone. The top's first detailed route (run
# M10) ends at one marker, none at the keep-out, after 132 in its fourth
# round; the ECO's router, drawing the same corner again beside the changed
# nets, left 117 of run M11's 122 markers at the keep-out's north-west
# corner and had 312 there after five rounds in run M12, whose ECO kept its
# new cells out of that corner. With ECO_KEEP_WIRES = 1 the ECO now
# destroys only the wires of the nets that it changed: a net whose pins
# differ from those it had, or that reaches a new, resized or moved cell.
# Every other net keeps the first route's wires. With 0, every signal wire
# is destroyed as before.
puts "ECO cells new, resized or moved: [llength $changed]"
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$::env(ECO_KEEP_WIRES) && ![dict exists $reroute [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "ECO nets changed: [dict size $reroute]; signal wires destroyed ahead of the detailed route: $destroyed, kept: $kept"
if {[catch {global_route -end_incremental -congestion_iterations 6 -allow_congestion -verbose \
      -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt} message]} {
  puts "ECO incremental global route stopped: $message"
  puts "ECO global route of the whole top instead, every signal wire destroyed"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 6 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
}
# The detailed route runs in a session of its own (eco_route.tcl), on the
# database written here, as the flow's own route stage reads the global
# route's database. In this session, where the repairs, the timer and the
# incremental global route had run, the router left 117 of run M11's 122
# markers at the keep-out's north-west corner (312 there after five rounds
# in M12), while the flow's route stage on the same placement leaves none
# there; and in the threshold-voltage stage a master swap inside such a
# session took the routed wires off the cell's nets, where the same swap on
# the database read alone kept them.
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_grt.sdc
