.PHONY: synth-top place-top cts-top grt-top route-top final-top

# The top runs on twelve threads, since it is built after the partition and
# alone. The count is pinned because runs repeat only at a fixed count.
TOP_ARGS += NUM_CORES=12

synth-top: views-part
	$(TOP_FLOW) synth

place-top: synth-top
	$(TOP_FLOW) place

cts-top: place-top
	$(TOP_FLOW) cts

route-top: cts-top
	$(TOP_FLOW) route

grt-top: cts-top
	$(TOP_FLOW) grt

# ECO: repair on the parasitics of the first global route (ECO_SOURCE =
# global_route) or of the first detailed route (route), then a global and a
# detailed route of the whole top, then threshold-voltage swaps on the
# extracted routed top, which change no wire, then the fix stage (a copy of
# the driver beside each pin still over the slew limit, a buffer of their own
# for clock sinks behind the keep-out from their leaf buffer, and delay cells
# in front of the endpoints that the flat hold lists name) with the whole
# top routed again, the threshold-voltage swaps again, the swap stage
# (slower twins in front of the endpoints that the flat hold lists of that
# routed top still name) and the clock stage (twins of clock cells that a
# committed list names), neither with a route. The hold stage (delay cells in front of
# each endpoint still under the hold floor, routed again) is an alternative
# last stage. The last database takes the place of the routed one, and the
# flow's finishing stages read it without its own route stages ahead of them.
ECO_SOURCE ?= global_route
TOP_ARGS += ECO_SOURCE=$(ECO_SOURCE)
ECO_START := $(TOP_RESULTS)/$(if $(filter route,$(ECO_SOURCE)),5_3_fillcell,5_1_grt).odb
ECO_BASE := $(if $(filter route,$(ECO_SOURCE)),route-top,grt-top)
ECO_GRT_DB := $(TOP_RESULTS)/5_4_eco_grt.odb
ECO_GLOBAL_DB := $(TOP_RESULTS)/5_4_eco_global.odb
ECO_DB := $(TOP_RESULTS)/5_4_eco.odb
ECO_VT_DB := $(TOP_RESULTS)/5_5_eco_vt.odb
ECO_FIX_DB := $(TOP_RESULTS)/5_6_eco_fix.odb
ECO_FIX_VT_DB := $(TOP_RESULTS)/5_6_eco_fix_vt.odb
ECO_CLOCK_DB := $(TOP_RESULTS)/5_6_eco_clock.odb
ECO_SWAP_DB := $(TOP_RESULTS)/5_6_eco_swap.odb
ECO_HOLD_DB := $(TOP_RESULTS)/5_7_eco_hold.odb

# ECO_FINAL names the stage whose database the finishing stages read: vt
# (the threshold-voltage stage's, as run M17 was first finished), fix_vt
# (after the fix stage and the threshold-voltage stage again), swap (after
# those and the swap stage), clock (after the swap and clock stages) or hold
# (after the fix and hold stages).
ECO_FINAL ?= clock
ECO_LAST_DB := $(or $(if $(filter vt,$(ECO_FINAL)),$(ECO_VT_DB)),$(if $(filter fix_vt,$(ECO_FINAL)),$(ECO_FIX_VT_DB)),$(if $(filter clock,$(ECO_FINAL)),$(ECO_CLOCK_DB)),$(if $(filter swap,$(ECO_FINAL)),$(ECO_SWAP_DB)),$(if $(filter hold,$(ECO_FINAL)),$(ECO_HOLD_DB)),$(error ECO_FINAL = $(ECO_FINAL) names no stage))

.PHONY: eco-top
eco-top: $(ECO_BASE)
	$(MAKE) --no-print-directory $(ECO_LAST_DB)

# The ECO's repairs with their incremental global route, the global route
# of the whole top (ECO_GLOBAL_ROUTE = full) and the detailed route are
# targets of their own, so that a stopped run goes on from the last one.
$(ECO_GRT_DB): $(ECO_START)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(ECO_GLOBAL_DB): $(ECO_GRT_DB)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/eco_global.tcl RUN_LOG_NAME_STEM=5_4_eco_global

$(ECO_DB): $(ECO_GLOBAL_DB)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

# $(1) input stage, $(2) output stage, $(3) the script that chooses the
# swaps (eco_vt.tcl unless named)
define vt_stage
	rm -f $(TOP_RESULTS)/$(2)_swaps.txt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/$(or $(3),eco_vt.tcl) RUN_LOG_NAME_STEM=$(2) ECO_VT_IN=$(1) ECO_VT_OUT=$(2)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/eco_vt_apply.tcl RUN_LOG_NAME_STEM=$(2)_apply ECO_VT_IN=$(1) ECO_VT_OUT=$(2)
endef

$(ECO_VT_DB): $(ECO_DB)
	$(call vt_stage,5_4_eco,5_5_eco_vt)

# A stage whose detailed route stops with DRT-1231 (a pin without access
# point, on a net that the stage did not touch) runs again with that pin
# listed in the stage's access file, whose net is then routed again too
# (eco_reroute.tcl), up to ECO_ACCESS_ATTEMPTS times in all. Each attempt's
# log is kept.
ECO_ACCESS_ATTEMPTS ?= 4
TOP_LOGS := $(BUILD)/wlr_top/logs/asap7/wlr_top/base
TOP_OBJECTS := $(BUILD)/wlr_top/objects/asap7/wlr_top/base

# $(1) stage name, $(2) script
define eco_attempts
	rm -f $(TOP_OBJECTS)/$(1)_access.txt
	for attempt in $$(seq $(ECO_ACCESS_ATTEMPTS)); do \
	  if $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/$(2) RUN_LOG_NAME_STEM=$(1); then \
	    cp $(TOP_LOGS)/$(1).log $(TOP_LOGS)/$(1)_attempt$$attempt.log; exit 0; fi; \
	  cp $(TOP_LOGS)/$(1).log $(TOP_LOGS)/$(1)_attempt$$attempt.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_LOGS)/$(1).log); \
	  if [ -z "$$pins" ]; then echo "$(1): attempt $$attempt failed, not on DRT-1231"; exit 1; fi; \
	  echo "$(1): attempt $$attempt stopped on DRT-1231 at $$pins"; \
	  echo "$$pins" >> $(TOP_OBJECTS)/$(1)_access.txt; \
	done; \
	echo "$(1): $(ECO_ACCESS_ATTEMPTS) attempts failed"; exit 1
endef

$(ECO_FIX_DB): $(ECO_VT_DB)
	$(call eco_attempts,5_6_eco_fix,eco_fix.tcl)

# The threshold-voltage stage again, on the fix stage's routed top: the fix
# stage routes the whole top again (ECO_REROUTE = all), and in run M17 its
# route left func hold at -3.0 ps and two new pins over the slew limit on
# the stage's own reading.
$(ECO_FIX_VT_DB): $(ECO_FIX_DB)
	$(call vt_stage,5_6_eco_fix,5_6_eco_fix_vt)

# The swap stage: endpoints that the flat hold lists of the routed top still
# put under the floor (ECO_SWAP_LISTS) take a slower twin of the cell in
# front of their pin, with no route (eco_swap.tcl).
$(ECO_SWAP_DB): $(ECO_FIX_VT_DB)
	$(call vt_stage,5_6_eco_fix_vt,5_6_eco_swap,eco_swap.tcl)

# The clock stage: the clock buffers, clock gate and scan clock cells that
# flow/wlr_top/clock_swaps.txt names take the twin that it names (same size,
# no wire changes), to bring the core clock's leaves within the insertion
# and skew limits; the file gives the reasons. Its lines without comments
# are the swap list that eco_vt_apply.tcl reads.
ECO_CLOCK_SWAPS := $(CURDIR)/flow/wlr_top/clock_swaps.txt
$(ECO_CLOCK_DB): $(ECO_SWAP_DB) $(ECO_CLOCK_SWAPS)
	grep -v '^#' $(ECO_CLOCK_SWAPS) | grep . > $(TOP_RESULTS)/5_6_eco_clock_swaps.txt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_clock_apply ECO_VT_IN=5_6_eco_swap ECO_VT_OUT=5_6_eco_clock
	cp $(TOP_RESULTS)/5_6_eco_swap.sdc $(TOP_RESULTS)/5_6_eco_clock.sdc

$(ECO_HOLD_DB): $(ECO_FIX_DB)
	$(call eco_attempts,5_7_eco_hold,eco_hold.tcl)

# Fill, the final report with its parasitics, and the merged GDS, from the
# database that ECO_FINAL names, copied as the flow's routed database.
TOP_FINAL_GDS := $(TOP_RESULTS)/6_final.gds
$(TOP_FINAL_GDS): $(ECO_LAST_DB)
	cp $(ECO_LAST_DB) $(TOP_RESULTS)/5_route.odb
	cp $(basename $(ECO_LAST_DB)).sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

final-top: eco-top
	$(MAKE) --no-print-directory $(TOP_FINAL_GDS)

# The run record's picture: drawn fine enough to show the cells, then scaled
# down to a small file.
.PHONY: picture-top
picture-top:
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(BUILD)/wlr_top/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init $(CURDIR)/flow/wlr_top/picture.tcl
	convert $(BUILD)/wlr_top/placed_full.png -resize 450x -colors 32 runs/wlr_top_place.png

# Slack by path group, Gray bounds and landing distances at placement, read
# with the committed mode file.
.PHONY: report-top
report-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/wlr_top/report_placed.tcl RUN_LOG_NAME_STEM=report_top

# The routed top's picture, drawn the same way from the final database.
.PHONY: picture-route
picture-route:
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$(BUILD)/wlr_top/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init $(CURDIR)/flow/wlr_top/picture.tcl
	convert $(BUILD)/wlr_top/routed_full.png -resize 450x -colors 32 runs/wlr_top_route.png

# HAND-OFF
# Abstracts, GDS, netlists and SPEF of both levels, the mode files with their
# port delays resolved to numbers, and the trunk and enable reports, in one
# folder. The reports' verdicts do not stop the collection, but their files
# must exist.
HANDOFF := $(BUILD)/handoff
HANDOFF_JOBS ?= 2
PYTHON_EXE ?= python3

.PHONY: handoff handoff-files handoff-lef handoff-reports handoff-sdc handoff-case handoff-lef-case

handoff: final-top
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-reports
	ls -l $(HANDOFF)/*

handoff-files:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/wlr_part $(HANDOFF)/wlr_top
	$(TOP_FLOW) views
	cp $(PART_RESULTS)/wlr_part.lef $(PART_RESULTS)/wlr_part_slow.lib $(PART_RESULTS)/wlr_part_typical.lib \
	  $(PART_RESULTS)/wlr_part_fast.lib $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.v \
	  $(PART_RESULTS)/6_final.spef $(HANDOFF)/wlr_part/
	$(MAKE) --no-print-directory handoff-lef
	cp $(TOP_RESULTS)/wlr_top_slow.lib $(TOP_RESULTS)/wlr_top_typical.lib \
	  $(TOP_RESULTS)/wlr_top_fast.lib $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  $(TOP_RESULTS)/6_final.spef $(HANDOFF)/wlr_top/
	$(PYTHON_EXE) scripts/gds_merged.py $(HANDOFF)/wlr_top/6_final.gds 8
	cp constraints/wlr_part/func.sdc constraints/wlr_part/shift.sdc $(HANDOFF)/wlr_part/
	cp constraints/wlr_top/func.sdc constraints/wlr_top/shift.sdc $(HANDOFF)/wlr_top/
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sdc

handoff-reports:
	-$(MAKE) --no-print-directory trunk-report CHECK_STAGE=6_final FLAT_OUT=$(HANDOFF)/trunk
	-$(MAKE) --no-print-directory cken-report CHECK_STAGE=6_final FLAT_OUT=$(HANDOFF)/cken
	for run in func_slow func_fast shift_slow shift_fast; do \
	  test -s $(HANDOFF)/trunk/trunk_$$run.txt && test -s $(HANDOFF)/trunk/trunk_$$run.log || exit 1; \
	  test -s $(HANDOFF)/cken/cken_$$run.log || exit 1; \
	done

# TOP LEF
# write_abstract_lef obstructs every layer that holds a shape of the top
# over the whole die, and the keep-out's obstructions take that up to Pad.
# The hand-off LEF leaves out the layers above MAX_ROUTING_LAYER, once the
# final database shows no wire, via, strap, pin, fill or master shape of the
# top on them (scripts/handoff_lef.tcl).
LEF_DB ?= $(TOP_RESULTS)/6_final.odb
LEF_IN ?= $(TOP_RESULTS)/wlr_top.lef
LEF_OUT ?= $(HANDOFF)/wlr_top/wlr_top.lef
LEF_LOG ?= handoff_lef

handoff-lef:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=$(LEF_LOG) \
	  LEF_DB=$(abspath $(LEF_DB)) LEF_IN=$(abspath $(LEF_IN)) LEF_OUT=$(abspath $(LEF_OUT))

# RESOLVED MODE FILES
# The mode files take the port budgets' reference from the sign-off command's
# own helper. Each mode and corner of each level is read once with the mode
# file, which writes the constraints with every reference resolved to a
# number, and once with that result, which must give every port's worst slack
# within 1 ps.
SDC_OUT ?= $(HANDOFF)/sdc
SDC_STA := timeout 1800 sta -no_init -no_splash -threads 1 -exit
SDC_RUNS := $(foreach level,wlr_part wlr_top,$(foreach mode,func shift,$(foreach corner,slow typical fast,sdc/$(level)/$(mode)/$(corner))))

# $(1) level, $(2) mode, $(3) corner, $(4) step, $(5) log
define sdc_session
	mkdir -p $(SDC_OUT)
	SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_STEP=$(4) SDC_OUT=$(SDC_OUT) \
	  SDC_FILE=constraints/$(1)/$(2).sdc SDC_RESOLVED=$(SDC_OUT)/$(1)_$(2)_$(3).sdc \
	  SDC_NETLIST=$(if $(filter wlr_top,$(1)),$(TOP_RESULTS),$(PART_RESULTS))/6_final.v \
	  SDC_SPEF=$(if $(filter wlr_top,$(1)),$(TOP_RESULTS),$(PART_RESULTS))/6_final.spef \
	  SDC_PART_LIB=$(PART_RESULTS)/wlr_part_$(3).lib \
	  $(SDC_STA) scripts/mode_sdc.tcl > $(5) 2>&1 || { grep '^FAIL' $(5) || tail -3 $(5); exit 1; }
endef

handoff-sdc: $(SDC_RUNS)
	grep -h '^compared' $(SDC_OUT)/*_check.log

.PHONY: $(SDC_RUNS)
$(SDC_RUNS): sdc/%:
	$(call sdc_session,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)),$(word 3,$(subst /, ,$*)),resolve,$(SDC_OUT)/$(subst /,_,$*)_resolve.log)
	$(call sdc_session,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)),$(word 3,$(subst /, ,$*)),check,$(SDC_OUT)/$(subst /,_,$*)_check.log)
	grep '^compared' $(SDC_OUT)/$(subst /,_,$*)_check.log

# BAD INPUTS
# The comparison must fail on a resolution that drops the reference with its
# arrival, naming snoop ports, and on a file that still calls the helper. The
# merge check must fail on a top GDS whose partition is an empty cell.
HANDOFF_CASE := $(BUILD)/handoff_case

handoff-case:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	$(MAKE) --no-print-directory sdc/wlr_part/func/slow SDC_OUT=$(HANDOFF_CASE) \
	  SDC_STA='SDC_CASE=$(CURDIR)/tests/cases/sdc_dropped_reference.tcl $(SDC_STA)'; test $$? -ne 0
	grep -q '^FAIL snp_valid max: ' $(HANDOFF_CASE)/wlr_part_func_slow_check.log
	grep -q '^FAIL compare: ' $(HANDOFF_CASE)/wlr_part_func_slow_check.log
	SDC_LEVEL=wlr_part SDC_MODE=func SDC_CORNER=slow SDC_STEP=check SDC_OUT=$(HANDOFF_CASE) \
	  SDC_RESOLVED=tests/cases/sdc_helper_left.sdc SDC_NETLIST=$(PART_RESULTS)/6_final.v \
	  SDC_SPEF=$(PART_RESULTS)/6_final.spef $(SDC_STA) scripts/mode_sdc.tcl > $(HANDOFF_CASE)/helper.log 2>&1; test $$? -eq 1
	grep -q '^FAIL helper: .* still names sdc.tcl' $(HANDOFF_CASE)/helper.log
	$(PYTHON_EXE) tests/cases/gds_empty_part.py $(HANDOFF_CASE)/empty_part.gds
	! $(PYTHON_EXE) scripts/gds_merged.py $(HANDOFF_CASE)/empty_part.gds 8 > $(HANDOFF_CASE)/gds.log 2>&1
	grep -q '^FAIL gds: wlr_part is an empty abstract' $(HANDOFF_CASE)/gds.log

# The LEF step must fail on a copy of the top with an M8 strap and an M8
# wire, and on a LEF whose M4 pins are moved to a layer that the kit lacks.
# It writes no LEF in either case.
LEF_CASE := $(BUILD)/handoff_lef_case

handoff-lef-case:
	rm -rf $(LEF_CASE) && mkdir -p $(LEF_CASE)
	CASE_DB_IN=$(LEF_DB) CASE_DB_OUT=$(LEF_CASE)/m8_route.odb openroad -exit -no_init -no_splash -threads 1 \
	  tests/cases/lef_m8_route.tcl > $(LEF_CASE)/m8_route_db.log 2>&1
	$(MAKE) --no-print-directory handoff-lef LEF_DB=$(LEF_CASE)/m8_route.odb LEF_OUT=$(LEF_CASE)/m8_route.lef \
	  LEF_LOG=handoff_lef_m8_route > $(LEF_CASE)/m8_route.log 2>&1; test $$? -ne 0
	grep '^FAIL' $(LEF_CASE)/m8_route.log
	grep -q '^FAIL swires: 1 on M8, first VDD ' $(LEF_CASE)/m8_route.log
	grep -q '^FAIL wires: .* on M8, first lef_case_m8$$' $(LEF_CASE)/m8_route.log
	grep -q '^FAIL vias: 1 on V7, first VIA78 in lef_case_m8$$' $(LEF_CASE)/m8_route.log
	test ! -e $(LEF_CASE)/m8_route.lef
	sed -f tests/cases/lef_unknown_layer.sed $(LEF_IN) > $(LEF_CASE)/unknown_layer_in.lef
	$(MAKE) --no-print-directory handoff-lef LEF_IN=$(LEF_CASE)/unknown_layer_in.lef LEF_OUT=$(LEF_CASE)/unknown_layer.lef \
	  LEF_LOG=handoff_lef_unknown_layer > $(LEF_CASE)/unknown_layer.log 2>&1; test $$? -ne 0
	grep '^FAIL' $(LEF_CASE)/unknown_layer.log
	grep -q '^FAIL lef/shapes: ' $(LEF_CASE)/unknown_layer.log
	test ! -e $(LEF_CASE)/unknown_layer.lef
