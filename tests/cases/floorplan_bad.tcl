set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Snoop pin on the inner edge
place_pin -pin_name snp_valid -layer M4 -location [list 0 [expr {$height - 2.0}]] -pin_size {0.192 0.024} -force_to_die_boundary

# Chain 0 cut before its scan output
[$block findBTerm "scan_out\[0\]"] disconnect

source scripts/check_floorplan.tcl
