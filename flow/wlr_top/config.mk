PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = wlr_top
export DESIGN_NICKNAME = wlr_top
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/common/*.v)) \
                        $(sort $(wildcard $(PROJECT)/rtl/top/*.v))
export SDC_FILE ?= $(PROJECT)/constraints/wlr_top/func.sdc

# MACROS
# The partition is read through the views that its own flow writes, one
# Liberty file for each corner. The SRAMs have typical views only, which the
# mode files derate.
PART_VIEWS ?= $(PROJECT)/build/wlr_part/results/asap7/wlr_part/base
KIT_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
KIT_MACRO_LIBS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export SYNTH_BLACKBOXES = wlr_part
export ADDITIONAL_LEFS = $(PART_VIEWS)/wlr_part.lef \
                         $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(PART_VIEWS)/wlr_part_slow.lib $(KIT_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
# The final GDS merges the routed partition's own GDS into each copy.
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PART_VIEWS)/wlr_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PART_VIEWS)/wlr_part_fast.lib
# The typical list serves only the top's own hand-off view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PART_VIEWS)/wlr_part_typical.lib

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
# The footprint script redraws the die from the partition's size, so the
# utilization here only gives the flow its first outline.
export CORE_UTILIZATION = 30
export FOOTPRINT_TCL = $(PROJECT)/flow/wlr_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/wlr_top/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT)/flow/wlr_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55

# The placer's routability loop reads the broadcast buses (cfg_range to all
# eight partitions, the log rows and the bank reads) as congestion over the
# whole die, inflated the cells by 65% without gain and then diverged
# (GPL-0305). Congestion is judged by the global router instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/wlr_top/place_landing.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/wlr_top/place_stitch.tcl
export SCAN_CHAINS = core_clk {32 33} lnk_clk 34
export PRE_RESIZE_TCL = $(PROJECT)/flow/wlr_top/place_repeaters.tcl

# Slew and capacitance are repaired on estimated wires only (see GLOBAL
# ROUTE), and the extracted capacitance of the routed top came out 1.34 times
# the flow's estimate over all nets and 1.43 times at the median column mux
# net. The repair therefore aims 30% below both limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# CLOCK TREE
# The trunk to the regional gates is drawn by script ahead of the tree
# builder. Timing is repaired once the mode file is read again with the tree
# built, since the port budgets count from the registers' mean clock arrival.
export MODE_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT)/constraints/wlr_top/shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT)/flow/wlr_top/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/wlr_top/clock_post.tcl
# Hold is repaired after the tree at SS and FF, first under the shift mode
# file and then under the functional one (flow/common/post_cts.tcl). The
# snoop pins are timed against the controller clocks of the mode file, which
# carry the partition views' tree, so they no longer ask for thousands of
# buffers as they did against the partition's clock pin.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 10

# GLOBAL ROUTE
# The router stops after a bounded number of rip-up rounds and hands what is
# left to the detailed router, which reports it as violations. The repair on
# global route parasitics is skipped, because repair_design took about 2.5
# minutes per 1,000 nets there (about two hours for the top).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/wlr_top/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 6 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# The kit has no antenna rules and no diode cell. The repair found nothing and
# still left no routes for the parasitic estimate after it (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# DETAILED ROUTE
# The router gets more rounds than the flow's 12 while its violations still
# fall; run F11 was still falling at its twelfth (1,000 to 921).
export DETAILED_ROUTE_END_ITERATION = 20

# ECO
# Repaired on OpenRCX parasitics of the routed top, which read M1's and M4's
# setup as sign-off did (-146.4 and -34.0 ps). The changed nets are estimated
# from placement and the detailed router draws every wire again, so the
# margins cover what the route took back: in run M4 setup read +23.7 ps by
# the ECO came out at -34.0 ps, and in run M5 +60.1 ps came out at -1.4 ps
# and shift hold at +10.0 ps came out at -6.0 ps FF.
# Slew aims 35% below the limit. In run M7 the ECO read hold buffer
# hold27799's net at 258.4 ps on the routed parasitics and resized it to
# meet the 20% margin at 242.3 ps (the repair run again on M7's database),
# and the legalizer moved it 0.5 um: the net's new guides took it from 9.3 to
# 15.2 fF extracted and its slew to 388.7 ps against 320 at sign-off. With
# 35% (208 ps) a net that a resize alone brings only just inside the margin
# gets a buffer instead.
export ECO_SETUP_MARGIN = 75
export ECO_HOLD_MARGIN = 20
export ECO_SLEW_MARGIN = 35
export ECO_CAP_MARGIN = 15
# The ECO's router draws every signal wire again and gets 40 rounds, since
# it still fell at its twentieth in run M9 (11, 11, 11, 9, 9 over its last
# five, all at the keep-out's north-west corner); it stops at zero by itself.
export ECO_ROUTE_ITERATIONS = 40
# With 1, the ECO's router keeps the wires of the nets that the ECO left
# alone (eco.tcl, ROUTE). Run M13 did so (2,449 wires destroyed, 44,202
# kept), and the router counted 870,308 violations 30% into its first round,
# against 9,477 when every wire is drawn again (M12): the cells that the
# repairs' legalizer moved lie under the kept wires. It was stopped there.
export ECO_KEEP_WIRES = 0
# global_route: the ECO repairs on the first global route's parasitics, so
# the top is routed in detail once, after the ECO (the first detailed route
# took 1 hour 30 minutes of run M16, and the ECO drew every wire again); the
# threshold-voltage stage then repairs on the extracted routed top. route:
# the ECO starts from the first detailed route and its extraction, as in
# runs M1 to M16.
export ECO_SOURCE ?= global_route
# incremental: the ECO's global route gives new guides to the changed nets
# only; full: the whole top is routed globally again in a session of its own,
# as the flow's stage does (eco_global.tcl).
export ECO_GLOBAL_ROUTE = full
# The threshold-voltage ECO on the routed top (eco_vt.tcl) repairs setup to
# this margin on extracted parasitics, and takes back any swap on a path
# whose hold slack falls under the floor, in either mode.
# Its input and output stages: the ECO's route by default, and the fix
# stage's database in the second pass (top.mk).
export ECO_VT_IN ?= 5_4_eco
export ECO_VT_OUT ?= 5_5_eco_vt
export ECO_VT_SETUP_MARGIN = 10
export ECO_VT_HOLD_FLOOR = 5
# The hold stage on the routed top (eco_hold.tcl) puts delay cells in front
# of each endpoint under the floor in either mode, one a pass, while the
# endpoint keeps this much setup slack at SS. Sign-off read run M16's worst
# hold 6 ps below the flow's reading (-21.7 against -15.7 ps, 22 endpoints
# against 6), so the floor lies above that difference.
export ECO_HOLD_FLOOR = 15
export ECO_HOLD_SETUP_MARGIN = 30
export ECO_HOLD_PASSES = 4
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# The fix stage (eco_fix.tcl) puts delay cells in front of each endpoint of
# the top that the flat hold lists (scripts/flat_hold_list.tcl, written from
# run M17's final top read flat) put under this floor, as many as the
# shortfall needs at the cell's fast-corner delay: BUFx2_ASAP7_75t_R with
# one register input as its load, rounded down to 10 ps at FF (10.5 ps for
# its LVT twin in run M17's flat paths) and up to 25 ps at SS.
# The fix and hold stages' route (eco_reroute.tcl): touched keeps the wires
# of the nets that a stage did not touch; all routes the whole top again
# from its guides, since in run M17 the touched route stopped three times
# with DRT-1231 on pins of nets that the stage had not touched.
export ECO_REROUTE = all
export ECO_FLAT_HOLD_FLOOR = 5
export ECO_HOLD_CELL_FAST_PS = 10
export ECO_HOLD_CELL_SLOW_PS = 25
export ECO_FLAT_HOLD_LISTS = $(foreach run,func_fast func_slow shift_fast shift_slow,$(PROJECT)/flow/wlr_top/flat_hold/$(run).txt)
# The swap stage (eco_swap.tcl) reads the flat hold lists of the routed top
# after the fix stage (written by make flat-hold-lists into
# flow/wlr_top/flat_hold_swap/ from run M17's top finished after the fix
# stage): each endpoint of the top under the floor takes the slower twin of
# the cell in front of its pin, while its setup slack keeps the margin.
export ECO_SWAP_FLOOR = 5
export ECO_SWAP_SETUP_MARGIN = 30
export ECO_SWAP_LISTS = $(foreach run,func_fast func_slow shift_fast shift_slow,$(PROJECT)/flow/wlr_top/flat_hold_swap/$(run).txt)
# New and changed cells are kept out of the keep-out's north-west corner by
# the ECO's legalizer: 3.5 um on both sides of its west edge, from 3.5 um
# below to 6 um above its north edge (eco.tcl).
export ECO_CORNER_CLEAR_WEST = 3.5
export ECO_CORNER_CLEAR_NORTH = 6.0
# core_clk insertion 600 ps, less 10 ps for the extraction difference
export ECO_INSERTION_LIMIT = 590

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/wlr_top/final_layers.tcl

include $(PROJECT)/flow/common/targets.mk
