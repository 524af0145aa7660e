FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
NUM_CORES := 4

# The platform sets its own DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin, and ICG stays barred to the mapper because the
# clock gates come from the RTL wrapper.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
PART_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wlr_part/config.mk WORK_HOME=$(BUILD)/wlr_part $(PART_ARGS)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wlr_top/config.mk WORK_HOME=$(BUILD)/wlr_top $(TOP_ARGS)
PART_RESULTS := $(BUILD)/wlr_part/results/asap7/wlr_part/base
TOP_RESULTS := $(BUILD)/wlr_top/results/asap7/wlr_top/base

.PHONY: synth-part place-part views-part ci-flow model

# PARTITION
synth-part:
	$(PART_FLOW) synth

place-part: synth-part
	$(PART_FLOW) place

views-part: place-part
	$(PART_FLOW) views

ci-flow: synth-part
	$(PART_FLOW) $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_FLOW) check-placed

# TOP
include flow/wlr_top/top.mk

# MODELS
model:
	$(MAKE) -C model

include ci.mk
