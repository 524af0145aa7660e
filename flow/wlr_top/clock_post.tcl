hang_sram_clocks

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
