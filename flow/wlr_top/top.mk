.PHONY: synth-top place-top cts-top route-top final-top

# The top runs on eight threads, since it is built after the partition and
# alone. The count is pinned because runs repeat only at a fixed count.
TOP_ARGS += NUM_CORES=8

synth-top: views-part
	$(TOP_FLOW) synth

place-top: synth-top
	$(TOP_FLOW) place

cts-top: place-top
	$(TOP_FLOW) cts

route-top: cts-top
	$(TOP_FLOW) route

# Fill, the final report with its parasitics, and the merged GDS
final-top: route-top
	$(TOP_FLOW) finish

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
# The partition abstract, both levels' GDS, netlists and SPEF, the mode files
# and the trunk report, collected in one folder. The trunk report's verdict
# does not stop the collection, but its files must exist.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: final-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/wlr_part $(HANDOFF)/wlr_top $(HANDOFF)/trunk
	-$(MAKE) --no-print-directory trunk-report CHECK_STAGE=6_final FLAT_OUT=$(HANDOFF)/trunk
	-$(MAKE) --no-print-directory cken-report CHECK_STAGE=6_final FLAT_OUT=$(HANDOFF)/trunk
	cp $(PART_RESULTS)/wlr_part.lef $(PART_RESULTS)/wlr_part_slow.lib $(PART_RESULTS)/wlr_part_typical.lib \
	  $(PART_RESULTS)/wlr_part_fast.lib $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.v \
	  $(PART_RESULTS)/6_final.spef $(HANDOFF)/wlr_part/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(HANDOFF)/wlr_top/
	cp constraints/wlr_part/func.sdc constraints/wlr_part/shift.sdc $(HANDOFF)/wlr_part/
	cp constraints/wlr_top/func.sdc constraints/wlr_top/shift.sdc $(HANDOFF)/wlr_top/
	for run in func_slow func_fast shift_slow shift_fast; do \
	  test -s $(HANDOFF)/trunk/trunk_$$run.txt && test -s $(HANDOFF)/trunk/trunk_$$run.log || exit 1; \
	  test -s $(HANDOFF)/trunk/cken_$$run.log || exit 1; \
	done
	ls -l $(HANDOFF)/*
