ROOT := ../..
BUILD ?= $(ROOT)/build/h_tb/gray
BOUND_PS ?= 750
SEEDS ?= 1 2 3

SOURCES := wlr_tx_fifo_tb.v wlr_sync.v \
	$(ROOT)/rtl/top/wlr_tx_fifo.v \
	$(ROOT)/rtl/top/wlr_tx_ram.v \
	$(ROOT)/rtl/top/wlr_gray_to_binary.v \
	$(ROOT)/rtl/common/wlr_rst_sync.v \
	$(ROOT)/rtl/macros/fakeregfile_64x64.v

.PHONY: run
run: $(BUILD)/tx_fifo.vvp
	@for seed in $(SEEDS); do \
	  echo "vvp $(BUILD)/tx_fifo.vvp +bound_ps=$(BOUND_PS) +seed=$$seed"; \
	  vvp -n $(BUILD)/tx_fifo.vvp +bound_ps=$(BOUND_PS) +seed=$$seed > $(BUILD)/run_$$seed.log || exit 1; \
	  grep -E "^(bound|GRAY)" $(BUILD)/run_$$seed.log; \
	  grep -q '^GRAY PASS' $(BUILD)/run_$$seed.log || exit 1; \
	done

$(BUILD)/tx_fifo.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s wlr_tx_fifo_tb $(SOURCES)
