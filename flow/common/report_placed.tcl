# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# SLACK BY PATH GROUP
# Clocks are still ideal here, so the figures leave out skew and insertion.
proc group_slack {check scene delay group} {
  set worst ""
  set total 0.0
  set failing 0
  set ends [find_timing_paths -path_group [list $group] -scenes $scene -path_delay $delay \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} return
  puts [format "%-5s %-4s %-12s WNS %8.1f ps  TNS %9.1f ps  failing %4d of %5d endpoints" \
    $check $scene $group $worst $total $failing [llength $ends]]
}

set groups [lsort [sta::path_group_names]]
foreach group $groups {
  group_slack SETUP slow max $group
}
foreach group $groups {
  group_slack HOLD fast min $group
  group_slack HOLD slow min $group
}

# WORST PATHS
foreach group $groups {
  report_checks -path_group [list $group] -path_delay max -scenes slow -group_path_count 1 \
    -fields {fanout capacitance slew} -digits 1
}
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1

# SIZE
report_design_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cells [llength [get_cells *]]
set flops [llength [all_registers]]
set gates [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]
set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
puts [format "CELLS %d flops %d clock gates %d SLVT %.1f%% utilization %.1f%% (cells and taps over the core)" \
  $cells $flops $gates [expr {100.0 * $slvt / $cells}] [expr {100.0 * $cell_area / [$core area]}]]
