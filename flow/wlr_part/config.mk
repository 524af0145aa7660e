PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = wlr_part
export DESIGN_NICKNAME = wlr_part
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/common/*.v)) \
                        $(sort $(wildcard $(PROJECT)/rtl/part/*.v))
export SDC_FILE ?= $(PROJECT)/constraints/wlr_part/func.sdc
export MODE_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT)/constraints/wlr_part/shift.sdc

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical view serves the SRAMs' own corner at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export POST_SYNTH_TCL = $(PROJECT)/flow/common/scan_swap.tcl

# FLOORPLAN
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.6
export FOOTPRINT_TCL = $(PROJECT)/flow/wlr_part/floorplan.tcl
export PDN_TCL = $(PROJECT)/flow/wlr_part/pdn.tcl
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = mc_clk {0 1 2} core_clk 3

# CLOCK TREE
# Timing is repaired after the SDC is read again with the tree built. Hold
# keeps 10 ps because the top's flat timing reads hold inside the partition
# 4 to 6 ps worse than the partition alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

include $(PROJECT)/flow/common/targets.mk
