source [file join [file dirname [file normalize [info script]]] ../../constraints/wlr_part/func.sdc]

# Bound to a synchronizer that the RTL does not have
set_max_delay 889 -ignore_clock_latency -from [get_cells u_write/write_gray*] -to [get_cells u_read/u_missing_sync/stage1*]
set_false_path -hold -from [get_cells u_write/write_gray*] -to [get_cells u_read/u_missing_sync/stage1*]
