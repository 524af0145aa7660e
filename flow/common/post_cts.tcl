# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the mode file is read again here. The
# constraints are cleared first to avoid a second copy of every exception.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
