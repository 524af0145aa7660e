# DESIGN
# One corner is loaded in each session, so each view carries its own
# corner's clock-to-output.
foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# CONSTRAINTS
# set_driving_cell is left out, since write_timing_model would add the clock
# port's driver into every arc.
set source [open $::env(RESULTS_DIR)/$::env(VIEW_STAGE).sdc]
set sdc_file $::env(OBJECTS_DIR)/views_$::env(VIEW_CORNER).sdc
set target [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc_file

# PARASITICS
# The routed partition is timed from its extracted SPEF with the tree
# propagated. Views of the placed partition use estimated wires.
if {$::env(VIEW_STAGE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# LATENCY AT THE CLOCK PORTS
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    report_clock_latency -clock $clock -digits 1
  }
}

# VIEWS
# They are written to VIEW_DIR; the flow's views target then copies each one
# into the results only where its content changed.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
