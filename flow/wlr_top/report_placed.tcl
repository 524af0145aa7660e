# DESIGN
# The committed mode file is read rather than the flow's copy, so the figures
# follow the constraints as they stand. Clocks are ideal and wires estimated.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set block [ord::get_db_block]
puts "DATABASE $database"

# SLACK BY PATH GROUP
# Setup at the slow corner, hold at the fast one. OpenSTA's own groups for the
# set_max_delay bounds and gating checks have a space in their names and are
# counted under the endpoints below instead.
foreach group [sta::path_group_names] {
  if {[string match "* *" $group]} continue
  set worst 0.0
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_group $group -scenes slow -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  set hold ""
  foreach path_end [find_timing_paths -path_group $group -scenes fast -path_delay min -group_path_count 1] {
    set hold [format %.1f [expr {[$path_end slack] * 1e12}]]
  }
  puts [format "GROUP %-12s setup WNS %7.1f ps TNS %9.1f ps failing %4d  hold WNS %s ps" \
    $group [expr {$worst * 1e12}] [expr {$total * 1e12}] $count $hold]
}

# FAILING ENDPOINTS
# Counted by register or pin name with the bit index taken out.
set names [dict create]
set slacks [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [[$path_end path] pin]]
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
  regsub {\$.*} $name {} name
  dict incr names $name
  dict lappend slacks $name [$path_end slack]
}
dict for {name count} $names {
  set slacks_of_name [lsort -real [dict get $slacks $name]]
  puts [format "FAILING %4d %-45s worst %7.1f ps" $count $name [expr {[lindex $slacks_of_name 0] * 1e12}]]
}

# GRAY BUSES
foreach sync {u_tx_fifo/u_write_gray_sync u_tx_fifo/u_read_gray_sync u_rx_fifo/u_write_gray_sync u_rx_fifo/u_read_gray_sync} {
  set path_end [lindex [find_timing_paths -to [get_pins $sync/stage1*/D] -scenes slow -path_delay max -group_path_count 1] 0]
  puts [format "GRAY %-28s arrival %6.1f ps slack %6.1f ps" $sync \
    [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end slack] * 1e12}]]
}

# LANDING DISTANCE
# Manhattan distance from each partition's log_row pin to the landing
# register of the same bit in its column.
foreach {column parts} {east {0 1 2 3} west {4 5 6 7}} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^u_column_$column/landed_row\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit]} {
      dict set flops $bit $inst
    }
  }
  set worst 0.0
  set total 0.0
  set count 0
  foreach index $parts {
    foreach iterm [[$block findInst u_part$index] getITerms] {
      if {![regexp {^log_row\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] || ![dict exists $flops $bit]} continue
      set box [$iterm getBBox]
      lassign [[dict get $flops $bit] getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
      set worst [expr {max($worst, $distance)}]
      set total [expr {$total + $distance}]
      incr count
    }
  }
  puts [format "LANDING %s: %d pins, mean %.1f um, worst %.1f um" $column $count [expr {$total / $count}] $worst]
}

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 -fields {fanout} -digits 1
report_design_area
