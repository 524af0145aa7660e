PART_PLACED ?= build/wlr_part/results/asap7/wlr_part/base/3_3_place_gp.odb
TOP_NETLIST ?= build/wlr_top/results/asap7/wlr_top/base/1_2_yosys.v

.PHONY: ci ci-successor-case ci-part ci-top ci-reference ci-gray ci-views-part ci-synth-top ci-early-part ci-early-top ci-floorplan ci-xprop ci-targets ci-bench-fault-case ci-bench-fault-range ci-bench-fault-choice

# A failing step leaves the others running, so one landing shows every fault.
ci:
	$(MAKE) -k -j 4 ci-part ci-top ci-reference ci-gray ci-successor-case ci-early-part ci-early-top ci-floorplan ci-xprop ci-targets ci-bench-fault-case

# FUNCTION
ci-part:
	signoff run signoff/wlr_part.toml --only lock,design,bench,coverage,mutants --out build/ci/part

ci-top:
	signoff run signoff/wlr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top

ci-reference:
	python3 tests/test_ref.py

ci-gray:
	$(MAKE) -C tests/gray run case

ci-xprop:
	$(MAKE) --no-print-directory xprop xprop-case

# FLOW
ci-early-part: ci-flow
	signoff run signoff/wlr_part.toml --early $(PART_PLACED) --out build/ci/part_early

# The top reads the partition's views, which need the whole placement.
ci-views-part: ci-flow
	$(PART_FLOW) place
	$(PART_FLOW) views

ci-synth-top: ci-views-part
	$(TOP_FLOW) synth

ci-early-top: ci-synth-top
	signoff run signoff/wlr_top.toml --early $(TOP_NETLIST) --out build/ci/top_early

ci-targets: ci-views-part
	$(MAKE) --no-print-directory targets-part targets-part-case CHECK_PART_DB=$(PART_RESULTS)/3_place.odb

ci-floorplan: ci-flow
	openroad -exit -no_init -no_splash -db $(PART_PLACED) scripts/check_floorplan.tcl

# The top bench on RTL with a one-line fault (tests/cases/fault_*.sed): each
# fault must change its file and fail its test in the named case. Verilator
# builds the bench with the timescale, timing and unique initial values of
# sign-off's bench runs and the project's clock gate model, as unoptimized
# C++ (-O0), since the build takes far longer than the short runs.
BENCH_FAULT_DIR = build/ci/bench_fault
BENCH_FAULT_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/part/*.v)) \
  $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/macros/*.v))

# $(1) case file, $(2) RTL file it changes, $(3) test, $(4) the case that
# must fail, and the only one (the bench stops after its failures)
define bench_fault
rm -rf $(BENCH_FAULT_DIR)/$(1) && mkdir -p $(BENCH_FAULT_DIR)/$(1)/rtl
cp $(BENCH_FAULT_RTL) $(BENCH_FAULT_DIR)/$(1)/rtl/
sed -f tests/cases/$(1).sed $(2) > $(BENCH_FAULT_DIR)/$(1)/rtl/$(notdir $(2))
! cmp -s $(2) $(BENCH_FAULT_DIR)/$(1)/rtl/$(notdir $(2))
test "$$(diff $(2) $(BENCH_FAULT_DIR)/$(1)/rtl/$(notdir $(2)) | grep -c '^>')" -eq 1
cd $(BENCH_FAULT_DIR)/$(1) && timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module wlr_tb --Mdir obj --build-jobs 4 -j 4 \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' -I$(CURDIR)/tb \
  $(CURDIR)/scripts/scan_shift/icg.v $(addprefix rtl/,$(notdir $(BENCH_FAULT_RTL))) \
  $(CURDIR)/tb/wlr_tb_pkg.sv $(CURDIR)/tb/wlr_tb.sv > build.log 2>&1
cd $(BENCH_FAULT_DIR)/$(1) && ln -sfn $(CURDIR)/tests . && (timeout 600 obj/Vwlr_tb +test=$(3) +seed=1 > run.log 2>&1; test $$? -ne 124)
grep -q '^BENCH FAIL' $(BENCH_FAULT_DIR)/$(1)/run.log
grep -q '^CHECK FAILED at [0-9.]* ns ($(3), case $(4)):' $(BENCH_FAULT_DIR)/$(1)/run.log
! grep '^CHECK FAILED' $(BENCH_FAULT_DIR)/$(1)/run.log | grep -v ', case $(4)):'
endef

ci-bench-fault-case: ci-bench-fault-range ci-bench-fault-choice

ci-bench-fault-range:
	$(call bench_fault,fault_range_limit_reset,rtl/top/wlr_registers.v,config,registers_reset_to_zero)

ci-bench-fault-choice:
	$(call bench_fault,fault_choice_index,rtl/top/wlr_arbiter.v,logfull,round_robin_behind_full_log)

# The successor checks in the retention RTL must fire on two grants in a row.
ci-successor-case:
	rm -rf build/ci/successor && mkdir -p build/ci
	verilator --binary --timing -Wno-fatal --Mdir build/ci/successor --top-module successor_bad_tb \
	  tests/cases/successor_bad_tb.sv rtl/top/wlr_retention.v > build/ci/successor.log 2>&1
	! build/ci/successor/Vsuccessor_bad_tb > build/ci/successor_run.log 2>&1
	grep -q "Assertion failed in successor_bad_tb.dut" build/ci/successor_run.log
