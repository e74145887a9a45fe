# Threshold-flavour mix of the routed levels
# It only reads the routed DEFs and reports as they stand, so it depends on
# no layout target and can run beside the flow.
.PHONY: vt-mix
vt-mix:
	python3 flow/vt_mix.py --build $(BUILD) --out $(BUILD)/vt_mix.rst $(LEVELS)
