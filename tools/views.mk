# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The tile hands off the LEF and Liberty that the top was laid out with. The
# top's are written here, one corner a session, with the tiles read by theirs.
rtt_tile_HANDOFF_VIEWS := $(TILE_VIEWS)
alloa_rtt_HANDOFF_VIEWS :=
$(HANDOFF)/rtt_tile/MANIFEST: $(TILE_VIEWS)
$(HANDOFF)/alloa_rtt/MANIFEST: $(alloa_rtt_VIEWS)

# The kit's extraction rules hold one RC model, so each corner's SPEF is a
# copy of the routed level's single extraction.
$(HANDOFF)/%/MANIFEST: $(BUILD)/%/10_final.odb flow/handoff.tcl flow/check_handoff.py flow/%.tcl $(FLOW_COMMON) \
    sdc/%.sdc sdc/%_shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D) $(BUILD)/$*/logs
	cp $(BUILD)/$*/final.gds $(@D)/$*.gds
	cp $(BUILD)/$*/final.v $(@D)/$*.v
	cp $(BUILD)/$*/final_power.v $(@D)/$*_power.v
	for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/$*/final.spef $(@D)/$*_$$corner.spef || exit 1; done
	$(if $($*_HANDOFF_VIEWS),cp $($*_HANDOFF_VIEWS) $(@D)/,for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$* CORNER=$$corner FLOW_THREADS=$(THREADS) $(MEASURE) $(BUILD)/$*/logs/handoff_$$corner.time \
	    $(LAYPNR) -exit flow/handoff.tcl > $(BUILD)/$*/logs/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/handoff_$$corner.log; exit 1; }; \
	done)
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=$* MODE=$$mode FLOW_THREADS=$(THREADS) $(MEASURE) $(BUILD)/$*/logs/handoff_$$mode.time \
	    $(LAYPNR) -exit flow/handoff.tcl > $(BUILD)/$*/logs/handoff_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/handoff_$$mode.log; exit 1; }; \
	done
	python3 flow/check_handoff.py $* $(@D) $(BUILD)/$*/10_final.odb

.PHONY: views $(foreach level,$(LEVELS),handoff-$(level))
$(foreach level,$(LEVELS),handoff-$(level)): handoff-%: $(HANDOFF)/%/MANIFEST
views: $(foreach level,$(LEVELS),handoff-$(level))
