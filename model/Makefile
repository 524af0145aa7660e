BUILD ?= ../build/h_model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIME_LIMIT ?= 300

MODELS := msg pipe

.PHONY: all $(MODELS) clean
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# The message model runs faster unpacked, at about 8 GB.
$(BUILD)/msg.c: RUMUR_FLAGS := --pack-state off --set-capacity 4294967296

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection stuck $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run past the time limit fails like a counterexample does.
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	sed -n '/^Status:/,$$p' $(BUILD)/$@.log; \
	grep -A2 'error trace for the error' $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "$@: time limit of $(TIME_LIMIT) s reached"; fi; \
	exit $$status

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(MODELS:=.c) $(MODELS:=.log))
