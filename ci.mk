PART_PLACED ?= build/wlr_part/results/asap7/wlr_part/base/3_3_place_gp.odb
TOP_NETLIST ?= build/wlr_top/results/asap7/wlr_top/base/1_2_yosys.v

.PHONY: ci ci-successor-case ci-part ci-top ci-reference ci-gray ci-views-part ci-synth-top ci-early-part ci-early-top ci-floorplan ci-xprop ci-targets

# A failing step leaves the others running, so one landing shows every fault.
ci:
	$(MAKE) -k -j 4 ci-part ci-top ci-reference ci-gray ci-successor-case ci-early-part ci-early-top ci-floorplan ci-xprop ci-targets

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

# The successor checks in the retention RTL must fire on two grants in a row.
ci-successor-case:
	rm -rf build/ci/successor && mkdir -p build/ci
	verilator --binary --timing -Wno-fatal --Mdir build/ci/successor --top-module successor_bad_tb \
	  tests/cases/successor_bad_tb.sv rtl/top/wlr_retention.v > build/ci/successor.log 2>&1
	! build/ci/successor/Vsuccessor_bad_tb > build/ci/successor_run.log 2>&1
	grep -q "Assertion failed in successor_bad_tb.dut" build/ci/successor_run.log
