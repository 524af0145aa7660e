FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(CURDIR)/build/checks

# The checks read the placed databases unless CHECK_STAGE names another stage
# (6_final at sign-off).
CHECK_STAGE ?= 3_place
CHECK_PART_DB ?= $(CURDIR)/build/wlr_part/results/asap7/wlr_part/base/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(CURDIR)/build/wlr_top/results/asap7/wlr_top/base/$(CHECK_STAGE).odb
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 4

.PHONY: scan-shift scan-shift-case xprop-rtl xprop xprop-case targets-part targets-part-case targets-top targets-top-case

# SCAN SHIFT
# Cell models come from the kit's typical Liberty at run time. read_liberty
# leaves out the clock gates, so scripts/scan_shift/icg.v is copied under the
# name of every ICG cell in the same files, since the flow may resize a gate or
# change its threshold.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_LIBS = $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
SCAN_SOURCES = scripts/scan_shift/scan_shift_tb.sv $(SCAN_DIR)/cells.v \
  $(sort $(wildcard rtl/macros/*.v))

# Netlists of both levels from one folder, built and shifted there
define scan_run
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  --timescale 1ns/1ps --Mdir $(1)/obj --build-jobs 4 -j 4 \
  $(SCAN_SOURCES) $(1)/wlr_part.v $(1)/wlr_top.v > $(1)/build.log 2>&1 && \
timeout 600 $(1)/obj/Vscan_shift_tb +part_flops=$$(grep -c '^ *SDFH' $(1)/wlr_part.v) \
  +top_flops=$$(grep -c '^ *SDFH' $(1)/wlr_top.v) > $(1)/shift.log 2>&1; \
status=$$?; cat $(1)/shift.log; exit $$status
endef

$(SCAN_DIR)/cells.v:
	test -n "$(SCAN_LIBS)"
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(SCAN_LIBS),read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	gates=$$(zcat -f $(SCAN_LIBS) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); \
	  test -n "$$gates" && for gate in $$gates; do \
	    sed "s/ICGx1_ASAP7_75t_R/$$gate/" scripts/scan_shift/icg.v >> $@.tmp; \
	  done
	mv $@.tmp $@

scan-shift: $(SCAN_DIR)/cells.v
	rm -rf $(SCAN_DIR)/netlist && mkdir -p $(SCAN_DIR)/netlist
	SCAN_NETLIST=$(SCAN_DIR)/netlist/wlr_part.v $(CHECK_OPENROAD) -db $(CHECK_PART_DB) scripts/scan_shift/netlist.tcl
	SCAN_NETLIST=$(SCAN_DIR)/netlist/wlr_top.v $(CHECK_OPENROAD) -db $(CHECK_TOP_DB) scripts/scan_shift/netlist.tcl
	$(call scan_run,$(SCAN_DIR)/netlist)
	grep -q '^SCAN PASS' $(SCAN_DIR)/netlist/shift.log
	! grep -q '^SCAN FAIL' $(SCAN_DIR)/netlist/shift.log

# The case skips a flop of partition chain 1 and cuts top chain 33. The bench
# must report exactly those two chains and nothing else.
scan-shift-case: $(SCAN_DIR)/cells.v
	rm -rf $(SCAN_DIR)/case && mkdir -p $(SCAN_DIR)/case
	SCAN_NETLIST=$(SCAN_DIR)/case/wlr_part.v $(CHECK_OPENROAD) -db $(CHECK_PART_DB) tests/cases/scan_broken.tcl
	SCAN_NETLIST=$(SCAN_DIR)/case/wlr_top.v $(CHECK_OPENROAD) -db $(CHECK_TOP_DB) tests/cases/scan_broken.tcl
	! ( $(call scan_run,$(SCAN_DIR)/case) )
	grep -q '^SCAN FAIL: top chain 33: the pattern at scan_in\[33\] never arrives' $(SCAN_DIR)/case/shift.log
	test "$$(grep -c '^SCAN FAIL: u_part[0-7] chains hold' $(SCAN_DIR)/case/shift.log)" -eq 8
	test "$$(grep -c '^SCAN FAIL' $(SCAN_DIR)/case/shift.log)" -eq 9

# FOUR-STATE RESET
# The bench runs on copies of the RTL in which every if condition and case
# select reports an unknown value after the release (scripts/xprop_conditions.tcl).
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/part/*.v)) \
  $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/macros/*.v))
XPROP_SOURCES = tb/wlr_xprop_tb.v scripts/scan_shift/icg.v $(addprefix $(XPROP_DIR)/rtl/,$(notdir $(XPROP_RTL)))

xprop-rtl:
	rm -rf $(XPROP_DIR)/rtl
	tclsh scripts/xprop_conditions.tcl $(XPROP_DIR)/rtl $(XPROP_RTL)

xprop: xprop-rtl
	iverilog -g2012 -o $(XPROP_DIR)/sim -s wlr_xprop_tb $(XPROP_SOURCES)
	timeout 300 vvp -n $(XPROP_DIR)/sim > $(XPROP_DIR)/run.log 2>&1; \
	  status=$$?; cat $(XPROP_DIR)/run.log; exit $$status
	grep -q '^XPROP PASS' $(XPROP_DIR)/run.log

# The first case holds partition 0's write side out of reset: its credit output
# must be reported unknown, and the bench's first ten reports must name no
# other output. The second leaves the configuration change flag unknown, which
# no output shows over the run, so only the condition checks may report it.
xprop-case: xprop-rtl
	iverilog -g2012 -o $(XPROP_DIR)/case -s wlr_xprop_tb -s xprop_no_reset tests/cases/xprop_no_reset.v $(XPROP_SOURCES)
	! timeout 300 vvp -n $(XPROP_DIR)/case > $(XPROP_DIR)/case.log 2>&1
	grep -q '^XPROP FAIL: snp0_credit is unknown' $(XPROP_DIR)/case.log
	! grep '^XPROP FAIL: [a-z0-9_]* is unknown' $(XPROP_DIR)/case.log | grep -v snp0_credit
	iverilog -g2012 -o $(XPROP_DIR)/flag_case -s wlr_xprop_tb -s xprop_unknown_flag tests/cases/xprop_unknown_flag.v $(XPROP_SOURCES)
	! timeout 300 vvp -n $(XPROP_DIR)/flag_case > $(XPROP_DIR)/flag_case.log 2>&1
	grep '^XPROP FAIL' $(XPROP_DIR)/flag_case.log
	grep -q '^XPROP FAIL: condition at wlr_registers.v:[0-9]* is unknown in wlr_xprop_tb.dut.u_registers' $(XPROP_DIR)/flag_case.log
	! grep -q '^XPROP FAIL: [a-z0-9_]* is unknown' $(XPROP_DIR)/flag_case.log
	! grep -q 'samples unknown' $(XPROP_DIR)/flag_case.log

# TARGETS
targets-part:
	$(CHECK_OPENROAD) -db $(CHECK_PART_DB) scripts/targets.tcl

targets-top:
	$(CHECK_OPENROAD) -db $(CHECK_TOP_DB) scripts/targets.tcl

# The partition case swaps every LVT cell for SLVT and draws the core out to
# the die edge, and the top case moves u_part3 6 um toward the spine and the
# east bank pair 4.32 um east. Each must miss exactly what it broke.
targets-part-case:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) -db $(CHECK_PART_DB) tests/cases/targets_part_bad.tcl > $(CHECKS_DIR)/targets_part_case.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(CHECKS_DIR)/targets_part_case.log
	test "$$(grep -c '^FAIL' $(CHECKS_DIR)/targets_part_case.log)" -eq 2
	grep -q '^FAIL slvt:' $(CHECKS_DIR)/targets_part_case.log
	grep -q '^FAIL utilization:' $(CHECKS_DIR)/targets_part_case.log

targets-top-case:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) -db $(CHECK_TOP_DB) tests/cases/targets_top_bad.tcl > $(CHECKS_DIR)/targets_top_case.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(CHECKS_DIR)/targets_top_case.log
	test "$$(grep -c '^FAIL' $(CHECKS_DIR)/targets_top_case.log)" -eq 4
	grep -q '^FAIL channel/u_part3 east edge:' $(CHECKS_DIR)/targets_top_case.log
	test "$$(grep -c '^FAIL channel/g_bank\[1\].u_bank/u_[a-z]* - g_bank\[2\].u_bank/u_[a-z]*: 16.200 um' $(CHECKS_DIR)/targets_top_case.log)" -eq 3
