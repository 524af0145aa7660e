# The functional mode file with a constant left on the packer gate's test pin.
# It overrides the 0 that test_mode propagates and holds the gate open.
source constraints/wlr_top/func.sdc
set_case_analysis 1 [get_pins u_clock_ctrl/u_packer_gate/u_icg/SE]
