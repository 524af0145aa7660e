.PHONY: synth-top place-top

synth-top: views-part
	$(TOP_FLOW) synth

place-top: synth-top
	$(TOP_FLOW) place
