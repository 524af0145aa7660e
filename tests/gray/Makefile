ROOT := ../..
BUILD ?= $(ROOT)/build/h_tb/gray
BOUND_PS ?= 750
SKEW_PS ?= 100
SEEDS ?= 1 2 3

SOURCES := wlr_tx_fifo_tb.v wlr_sync.v \
	$(ROOT)/rtl/top/wlr_tx_fifo.v \
	$(ROOT)/rtl/top/wlr_tx_ram.v \
	$(ROOT)/rtl/top/wlr_gray_to_binary.v \
	$(ROOT)/rtl/common/wlr_rst_sync.v \
	$(ROOT)/rtl/macros/fakeregfile_64x64.v

.PHONY: run case

# SKEW_PS is the core_clk skew target, which the bound leaves to the source flops.
run: $(BUILD)/tx_fifo.vvp
	@for seed in $(SEEDS); do \
	  echo "vvp $(BUILD)/tx_fifo.vvp +bound_ps=$(BOUND_PS) +skew_ps=$(SKEW_PS) +seed=$$seed"; \
	  vvp -n $(BUILD)/tx_fifo.vvp +bound_ps=$(BOUND_PS) +skew_ps=$(SKEW_PS) +seed=$$seed > $(BUILD)/run_$$seed.log; \
	  status=$$?; \
	  grep -E "^(bound|GRAY)" $(BUILD)/run_$$seed.log; \
	  test $$status -eq 0 || exit 1; \
	  grep -q '^GRAY PASS' $(BUILD)/run_$$seed.log || exit 1; \
	done

# The case takes the 1.0 ns bound that DR-11 replaced. The write pointer can
# step every 889 ps, so the bench must find its steps launched in flight.
case: $(BUILD)/tx_fifo.vvp
	! vvp -n $(BUILD)/tx_fifo.vvp +bound_ps=1000 +skew_ps=$(SKEW_PS) +seed=1 > $(BUILD)/case.log
	grep -E "^(bound|GRAY)" $(BUILD)/case.log
	grep -q '^GRAY FAIL: a step launches while an earlier one is in flight .* in wlr_tx_fifo_tb.dut.u_write_gray_sync$$' $(BUILD)/case.log
	grep -q 'write pointer, [0-9]* steps, [1-9][0-9]* launched in flight' $(BUILD)/case.log
	grep -q 'write pointer, .* [1-9][0-9]* foreign words' $(BUILD)/case.log
	! grep -q '^GRAY PASS' $(BUILD)/case.log

$(BUILD)/tx_fifo.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s wlr_tx_fifo_tb $(SOURCES)
