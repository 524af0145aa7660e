# FLAT TIMING AND TRUNK REPORT
# Both levels' routed netlists and SPEF, read flat. Every mode and corner is a
# session of its own with one thread, and the four run side by side. A session
# that hangs is stopped after an hour and counts as failed.
FLAT_OUT ?= $(BUILD)/flat
FLAT_RUNS := func/slow func/fast shift/slow shift/fast
FLAT_STA := timeout 3600 sta -no_init -no_splash -threads 1 -exit

# $(1) script, $(2) log name, $(3) first line of the summary
define flat_sessions
	mkdir -p $(FLAT_OUT)
	status=0; pids=""; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) \
	    $(FLAT_STA) $(1) > $(FLAT_OUT)/$(2)_$${mode}_$${corner}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(FLAT_RUNS); do \
	  log=$(FLAT_OUT)/$(2)_$${run%/*}_$${run#*/}.log; \
	  if grep -q '^$(3)' $$log; then sed -n '/^$(3)/,$$p' $$log; else grep '^FAIL' $$log || tail -3 $$log; fi; \
	done; \
	exit $$status
endef

.PHONY: flat-timing trunk-report flat-case trunk-case cken-report cken-case precedence precedence-case

flat-timing:
	$(call flat_sessions,scripts/flat_timing.tcl,flat,flat timing)

# The flat hold lists that the top's fix stage reads (flow/wlr_top/config.mk,
# ECO_FLAT_HOLD_LISTS), written again from the routed results of both levels.
.PHONY: flat-hold-lists
flat-hold-lists: export FLAT_HOLD_DIR ?= $(CURDIR)/flow/wlr_top/flat_hold
flat-hold-lists: export FLAT_HOLD_FLOOR ?= 5
flat-hold-lists:
	mkdir -p $(FLAT_HOLD_DIR)
	$(call flat_sessions,scripts/flat_hold_list.tcl,flat_hold,flat hold list)

trunk-report:
	$(call flat_sessions,scripts/trunk_report.tcl,trunk,trunk report)

# The flat sessions read no placement, so the places of the clock control
# cells come from the top's database first.
CKEN_DB ?= $(BUILD)/wlr_top/results/asap7/wlr_top/base/6_final.odb
CKEN_PLACES = $(FLAT_OUT)/cken_places.txt

$(FLAT_OUT)/cken_places.txt: $(CKEN_DB) scripts/cken_places.tcl
	mkdir -p $(FLAT_OUT)
	CKEN_DB=$(CKEN_DB) CKEN_PLACES=$@ openroad -exit -no_init -no_splash -threads 1 scripts/cken_places.tcl

cken-report: $(FLAT_OUT)/cken_places.txt
	$(call flat_sessions,scripts/cken_report.tcl,cken,cken report)

# PRECEDENCE
# Overlapping exceptions and the mode constants, read as sign-off reads the
# top (its database with the partition's view) and flat, one session at a time.
PRECEDENCE_VIEW = openroad -exit -no_init -no_splash -threads 1

precedence:
	mkdir -p $(FLAT_OUT)
	status=0; for mode in func shift; do \
	  PRECEDENCE_READ=view FLAT_MODE=$$mode FLAT_OUT=$(FLAT_OUT) CKEN_DB=$(CKEN_DB) \
	    timeout 1800 $(PRECEDENCE_VIEW) scripts/precedence.tcl > $(FLAT_OUT)/precedence_view_$$mode.log 2>&1 || status=1; \
	  PRECEDENCE_READ=flat FLAT_MODE=$$mode FLAT_OUT=$(FLAT_OUT) \
	    $(FLAT_STA) scripts/precedence.tcl > $(FLAT_OUT)/precedence_flat_$$mode.log 2>&1 || status=1; \
	done; \
	for log in $(FLAT_OUT)/precedence_view_func.log $(FLAT_OUT)/precedence_view_shift.log \
	    $(FLAT_OUT)/precedence_flat_func.log $(FLAT_OUT)/precedence_flat_shift.log; do \
	  if grep -q '^precedence' $$log; then sed -n '/^precedence/,$$p' $$log; else grep '^FAIL' $$log || tail -3 $$log; fi; \
	done; \
	exit $$status

# BAD INPUTS
# Flat timing must stop on a missing SPEF, and must fail on the case's slow
# wire inside u_part5 with that register named.
flat-case:
	mkdir -p $(FLAT_OUT)
	FLAT_TOP_SPEF=$(FLAT_OUT)/missing.spef $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/flat_case_spef.log 2>&1; test $$? -eq 1
	grep -q '^FAIL input: top SPEF .*missing.spef not found' $(FLAT_OUT)/flat_case_spef.log
	FLAT_CASE=tests/cases/flat_slow_path.tcl FLAT_OUT=$(FLAT_OUT)/case \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/flat_case.log 2>&1; test $$? -eq 1
	endpoint=$$(sed -n 's/^case endpoint: //p' $(FLAT_OUT)/flat_case.log); test -n "$$endpoint" && \
	  grep '^FAIL setup mc_clk5 ' $(FLAT_OUT)/flat_case.log | grep -F "$$endpoint"

# The trunk report must fail on the case's late mc_clk6 leaf and name it.
trunk-case:
	mkdir -p $(FLAT_OUT)
	FLAT_CASE=tests/cases/trunk_late_leaf.tcl FLAT_OUT=$(FLAT_OUT)/case \
	  $(FLAT_STA) scripts/trunk_report.tcl > $(FLAT_OUT)/trunk_case.log 2>&1; test $$? -eq 1
	leaf=$$(sed -n 's/^case leaf: //p' $(FLAT_OUT)/trunk_case.log); test -n "$$leaf" && \
	  grep '^FAIL mc_clk6 insertion ' $(FLAT_OUT)/trunk_case.log | grep -F "$$leaf"

# The cken report must fail on the case's enable of g_part_gate[3], four cells
# from its register, and on the bank gate moved 400 um away from its register.
cken-case: $(FLAT_OUT)/cken_places.txt
	mkdir -p $(FLAT_OUT)/case
	awk '$$1 ~ /u_bank_gate\/u_icg$$/ {$$2 += 400} {print}' $< > $(FLAT_OUT)/case/cken_places.txt
	FLAT_CASE=tests/cases/cken_deep_enable.tcl FLAT_OUT=$(FLAT_OUT)/case CKEN_PLACES=$(FLAT_OUT)/case/cken_places.txt \
	  $(FLAT_STA) scripts/cken_report.tcl > $(FLAT_OUT)/cken_case.log 2>&1; test $$? -eq 1
	gate=$$(sed -n 's/^case gate: //p' $(FLAT_OUT)/cken_case.log); test -n "$$gate" && \
	  grep '^FAIL cken depth: ' $(FLAT_OUT)/cken_case.log | grep -F "$$gate" | grep -q ' 4 cells'
	grep -q '^FAIL cken distance: u_clock_ctrl/u_bank_gate/u_icg ' $(FLAT_OUT)/cken_case.log
	test "$$(grep -c '^FAIL cken' $(FLAT_OUT)/cken_case.log)" -eq 2

# A constant left on the packer gate's test pin must be named, since it
# overrides the propagated test_mode.
precedence-case:
	mkdir -p $(FLAT_OUT)/case
	PRECEDENCE_READ=view FLAT_MODE=func FLAT_OUT=$(FLAT_OUT)/case CKEN_DB=$(CKEN_DB) \
	  FLAT_SDC=tests/cases/precedence_stale_case.sdc \
	  $(PRECEDENCE_VIEW) scripts/precedence.tcl > $(FLAT_OUT)/precedence_case.log 2>&1; test $$? -eq 1
	grep -q '^FAIL precedence: test_mode: direct constant on gate SE u_clock_ctrl/u_packer_gate/u_icg/SE=1 ' \
	  $(FLAT_OUT)/precedence_case.log
	grep -q '^FAIL precedence: test_mode: 1 gate SE pins at 1 ' $(FLAT_OUT)/precedence_case.log
