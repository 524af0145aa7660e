PART_PLACED ?= build/wlr_part/results/asap7/wlr_part/base/3_3_place_gp.odb
TOP_NETLIST ?= build/wlr_top/results/asap7/wlr_top/base/1_2_yosys.v

.PHONY: ci ci-part ci-top ci-early-part ci-early-top ci-floorplan

# A failing step leaves the others running, so one landing shows every fault.
ci:
	$(MAKE) -k -j 3 ci-part ci-top ci-early-part ci-early-top ci-floorplan

ci-part:
	signoff run signoff/wlr_part.toml --only lock,design,bench,mutants --out build/ci/part

ci-top:
	signoff run signoff/wlr_top.toml --only lock,design,bench,mutants --out build/ci/top

ci-early-part: ci-flow
	signoff run signoff/wlr_part.toml --early $(PART_PLACED) --out build/ci/part_early

ci-early-top: ci-flow
	signoff run signoff/wlr_top.toml --early $(TOP_NETLIST) --out build/ci/top_early

ci-floorplan: ci-flow
	openroad -exit -no_init -no_splash -db $(PART_PLACED) scripts/check_floorplan.tcl
