# Rules that run gatesyn, laypnr and eqcheck, included by flow.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
MEASURE = /usr/bin/time -f "%e s %M KB" -o
TOOL_SETTINGS := tools/repair.tcl

# Synthesis of one build folder
define synth_rules
$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	rm -rf $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/synth/sources
	mkdir -p $(BUILD)/$(1)/synth/sources
	cp $($(1)_RTL) $(BUILD)/$(1)/synth/sources/
	SYNTH_TOP=$($(1)_TOP) SYNTH_FILES="$($(1)_RTL)" SYNTH_SDC=$($(1)_SDC) SYNTH_OUT=$(BUILD)/$(1)/synth \
	  SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_THREADS=$(THREADS) \
	  $(MEASURE) $(BUILD)/$(1)/reports/synth.time $(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log
endef
$(foreach level,$(SYNTHESES),$(eval $(call synth_rules,$(level))))

# Layout stages of one build folder, with the settings of its level
define layout_rules
$(foreach stage,$(STAGES),
$(BUILD)/$(1)/$(stage).odb: $(BUILD)/$(1)/stamps/$(stage).sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(2) LEVEL_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(THREADS) REPAIR_SETTINGS=tools/repair.tcl \
	  $(MEASURE) $(BUILD)/$(1)/reports/$(stage).time \
	  $(LAYPNR) -exit $(call $(stage)_SCRIPT,$(2)) > $(BUILD)/$(1)/logs/$(stage).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(stage).log; exit 1; }
)
endef
$(foreach layout,$(LAYOUTS),$(eval $(call layout_rules,$(layout),$($(layout)_SETTINGS))))

# Views of the routed tile, one session a corner
$(TILE_VIEWS) &: $(BUILD)/rtt_tile/stamps/views.sha
	@mkdir -p $(BUILD)/rtt_tile/logs
	for corner in SS TT FF; do \
	  LEVEL=rtt_tile CORNER=$$corner FLOW_THREADS=$(THREADS) $(MEASURE) $(BUILD)/rtt_tile/reports/views_$$corner.time \
	    $(LAYPNR) -exit flow/abstract.tcl > $(BUILD)/rtt_tile/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/rtt_tile/logs/views_$$corner.log; exit 1; }; \
	done

# Equivalence of the routed netlist with the RTL, in two proofs: the RTL
# against the synthesized netlist, guided by the synthesis stages, and that
# netlist against the routed one, register by register. The reference is read
# from the copy of the sources that synthesis took. eqcheck refuses paths
# through links and inputs in its working folder, so each proof runs in the
# real build folder with its inputs one folder below. The stitched scan
# outputs leave both proofs; scan_en is held at 0.
define eqcheck_rules
$(BUILD)/$(1)/eqcheck/passed: $(BUILD)/$(1)/10_final.odb $(BUILD)/$(1)/synth/netlist.v tools/eqcheck_job.tcl flow/drop_ports.tcl
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/rtl/in $(BUILD)/$(1)/eqcheck/routed/in
	$(GATESYN) ref --top $(1) --names slang $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  $$(foreach lib,$$(shell tclsh flow/libs.tcl SS),--lib $$(lib)) \
	  --findings $(BUILD)/$(1)/eqcheck/rtl/in/findings.txt -o $(BUILD)/$(1)/eqcheck/rtl/in/ref.v \
	  $(addprefix $(BUILD)/$(1)/synth/sources/,$(notdir $($(1)_RTL))) > $(BUILD)/$(1)/logs/reference.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/reference.log; exit 1; }
	tclsh flow/drop_ports.tcl scan_out < $(BUILD)/$(1)/synth/netlist.v > $(BUILD)/$(1)/eqcheck/rtl/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/rtl/in/stages
	cp $(BUILD)/$(1)/eqcheck/rtl/in/ref.v.boxes $(BUILD)/$(1)/eqcheck/routed/in/ref.v.boxes
	cp $(BUILD)/$(1)/eqcheck/rtl/in/net.v $(BUILD)/$(1)/eqcheck/routed/in/synth.v
	tclsh flow/drop_ports.tcl scan_out < $(BUILD)/$(1)/final.v > $(BUILD)/$(1)/eqcheck/routed/in/net.v
	for proof in rtl routed; do \
	  kind=$$$$([ $$$$proof = rtl ] && echo rtl || echo netlist); \
	  tclsh tools/eqcheck_job.tcl $$$$kind $(1) "$($(1)_CLOCKS)" "$($(1)_RESETS)" $(THREADS) > $(BUILD)/$(1)/eqcheck/$$$$proof/job.yaml; \
	  ( cd $$$$(realpath $(BUILD)/$(1)/eqcheck/$$$$proof) && $(MEASURE) ../../reports/eqcheck_$$$$proof.time \
	      $(EQCHECK) --config job.yaml > ../../logs/eqcheck_$$$$proof.log 2>&1 ) \
	    || { tail -5 $(BUILD)/$(1)/logs/eqcheck_$$$$proof.log; exit 1; }; \
	  grep -h Verdict $(BUILD)/$(1)/logs/eqcheck_$$$$proof.log | cut -c1-160; \
	done
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_rules,$(level))))

# Targets for the top Makefile
.PHONY: $(foreach level,$(LEVELS),synth-$(level) place-$(level) route-$(level) eqcheck-$(level)) views-rtt_tile eqcheck
$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(BUILD)/%/synth/netlist.v
$(foreach level,$(LEVELS),place-$(level)): place-%: FORCE
	$(MAKE) --no-print-directory $($*_PLACED)/6_placed.odb
$(foreach level,$(LEVELS),route-$(level)): route-%: $(BUILD)/%/10_final.odb
$(foreach level,$(LEVELS),eqcheck-$(level)): eqcheck-%: $(BUILD)/%/eqcheck/passed
views-rtt_tile: $(TILE_VIEWS)
eqcheck: eqcheck-rtt_tile eqcheck-alloa_rtt

# Tool-neutral name for the equivalence targets
.PHONY: equivalence
equivalence: eqcheck
