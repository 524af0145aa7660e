# PROJECT TARGETS
# These run on the stage results that the project Makefile has built first.
.PHONY: views check-placed picture report-placed report-stage

# Views come from the routed partition. VIEW_STAGE=3_place writes them from
# placement, for a top that must start before the partition is routed.
VIEW_STAGE ?= 6_final

# The views are written to a folder of their own and copied into the results
# only where their content changed, since the top's synthesis depends on
# them by date: rewritten with the same content on every call, they made a
# second `make signoff` build the top again from synthesis.
VIEW_DIR = $(OBJECTS_DIR)/views

views:
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	for corner in slow fast typical; do \
	  VIEW_DIR=$(VIEW_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$corner $(OPENROAD_CMD) $(PROJECT)/flow/common/views.tcl \
	    2>&1 | tee $(LOG_DIR)/views_$$corner.log || exit 1; \
	done
	for view in $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib $(DESIGN_NAME)_typical.lib; do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $$view was not written"; exit 1; }; \
	  cmp -s $(VIEW_DIR)/$$view $(RESULTS_DIR)/$$view || cp $(VIEW_DIR)/$$view $(RESULTS_DIR)/$$view; \
	done

CHECK_DB ?= $(RESULTS_DIR)/3_3_place_gp.odb

check-placed:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_CMD) $(PROJECT)/flow/common/check_placed.tcl 2>&1 \
	  | tee $(LOG_DIR)/check_placed_$(basename $(notdir $(CHECK_DB))).log

PICTURE_STAGE ?= 3_place
PICTURE_WIRES ?= 0

picture:
	PICTURE_DB=$(RESULTS_DIR)/$(PICTURE_STAGE).odb PICTURE_PNG=$(REPORTS_DIR)/$(PICTURE_STAGE).png \
	  PICTURE_WIRES=$(PICTURE_WIRES) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -gui -exit -no_init $(PROJECT)/flow/common/picture.tcl

report-placed:
	$(OPENROAD_CMD) $(PROJECT)/flow/common/report_placed.tcl 2>&1 | tee $(REPORTS_DIR)/placed_timing.rpt

REPORT_STAGE ?= 4_cts

report-stage:
	REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD_CMD) $(PROJECT)/flow/common/report_stage.tcl 2>&1 \
	  | tee $(REPORTS_DIR)/$(REPORT_STAGE)_timing.rpt
