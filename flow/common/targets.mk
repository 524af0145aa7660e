# PROJECT TARGETS
# These run on the stage results that the project Makefile has built first.
.PHONY: views check-placed picture report-placed

views:
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner $(OPENROAD_CMD) $(PROJECT)/flow/common/views.tcl \
	    2>&1 | tee $(LOG_DIR)/views_$$corner.log || exit 1; \
	done

CHECK_DB ?= $(RESULTS_DIR)/3_3_place_gp.odb

check-placed:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_CMD) $(PROJECT)/flow/common/check_placed.tcl 2>&1 \
	  | tee $(LOG_DIR)/check_placed_$(basename $(notdir $(CHECK_DB))).log

picture:
	PICTURE_DB=$(RESULTS_DIR)/3_place.odb PICTURE_PNG=$(REPORTS_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -gui -exit -no_init $(PROJECT)/flow/common/picture.tcl

report-placed:
	$(OPENROAD_CMD) $(PROJECT)/flow/common/report_placed.tcl 2>&1 | tee $(REPORTS_DIR)/placed_timing.rpt
