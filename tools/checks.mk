# Rules that run laypnr for the flat timing and clock checks, included by flow.mk

LAYPNR ?= laypnr
MEASURE ?= /usr/bin/time -f "%e s %M KB" -o
CHECK_THREADS ?= 4

# Flat timing of the top with the tiles' own netlists and parasitics, setup
# at SS and hold at FF in a session each. Both corners run before the rule
# fails, so that both reports are there to read.
.PHONY: flat-timing
flat-timing: $(BUILD)/alloa_rtt/10_final.odb $(BUILD)/rtt_tile/10_final.odb flow/flat_timing.tcl
	@mkdir -p $(BUILD)/alloa_rtt/logs $(BUILD)/alloa_rtt/reports
	@failed=0; \
	for corner in SS FF; do \
	  CORNER=$$corner FLOW_THREADS=$(CHECK_THREADS) $(MEASURE) $(BUILD)/alloa_rtt/logs/flat_$$corner.time \
	    $(LAYPNR) -exit flow/flat_timing.tcl > $(BUILD)/alloa_rtt/logs/flat_$$corner.log 2>&1 || failed=1; \
	  log=$(BUILD)/alloa_rtt/logs/flat_$$corner.log; \
	  grep -qE "^(pass|pending|FAIL) " $$log && grep -E "^(pass|pending|FAIL) " $$log | sed "s/^/$$corner /" \
	    || tail -5 $$log; \
	done; \
	exit $$failed

# Clock latency, skew and balance of each level's final layout
define clock_report_rules
.PHONY: clock-report-$(1)
clock-report-$(1): $(BUILD)/$(1)/10_final.odb flow/report_clocks.tcl
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@failed=0; \
	for corner in SS FF; do \
	  LEVEL=$(1) CORNER=$$$$corner FLOW_THREADS=$(CHECK_THREADS) $(MEASURE) $(BUILD)/$(1)/logs/clocks_$$$$corner.time \
	    $(LAYPNR) -exit flow/report_clocks.tcl > $(BUILD)/$(1)/logs/clocks_$$$$corner.log 2>&1 || failed=1; \
	  log=$(BUILD)/$(1)/logs/clocks_$$$$corner.log; \
	  grep -qE "^(pass|pending|FAIL) " $$$$log && grep -E "^(pass|pending|FAIL) " $$$$log | sed "s/^/$$$$corner /" \
	    || tail -5 $$$$log; \
	done; \
	exit $$$$failed
endef
$(foreach level,$(LEVELS),$(eval $(call clock_report_rules,$(level))))

.PHONY: clock-report
clock-report: $(foreach level,$(LEVELS),clock-report-$(level))

# Setup paths from the result arbiter's last_winner registers at SS, on the
# rebuilt 1.0 base and 1.1 top, each in a session of its own with release
# 1.1's settings and tile views
.PHONY: arbiter-paths
arbiter-paths: release-1-1 flow/arbiter_paths.tcl
	@for level_build in build/alloa_rtt_base build/alloa_rtt; do \
	  ( cd $(OLD) && LEVEL=alloa_rtt LEVEL_BUILD=$$level_build CORNER=SS FLOW_THREADS=$(CHECK_THREADS) \
	    $(LAYPNR) -exit $(CURDIR)/flow/arbiter_paths.tcl > $$level_build/reports/arbiter_paths.txt 2>&1 ) \
	    || { tail -5 $(OLD)/$$level_build/reports/arbiter_paths.txt; exit 1; }; \
	  echo "$$level_build:"; grep -m4 -A4 "^Endpoint" $(OLD)/$$level_build/reports/arbiter_paths.txt | grep "(MET)\|(VIOLATED)"; \
	done

# The ECO stage of this tree on the rebuilt 1.0 base, with release 1.1's
# patch, settings and tile views, in a folder of its own. Its DEF must be
# release 1.1's.
.PHONY: eco-stage
eco-stage: release-1-1 flow/eco.tcl
	@mkdir -p $(OLD)/build/alloa_rtt_stage/logs $(OLD)/build/alloa_rtt_stage/reports
	cd $(OLD) && LEVEL=alloa_rtt LEVEL_BUILD=build/alloa_rtt_stage ECO_BASE=build/alloa_rtt_base \
	  ECO_PATCH=build/alloa_rtt/eco/patch.tcl FLOW_THREADS=$(THREADS) REPAIR_SETTINGS=tools/repair.tcl \
	  $(LAYPNR) -exit $(CURDIR)/flow/eco.tcl > build/alloa_rtt_stage/logs/eco.log 2>&1 \
	  || { tail -20 build/alloa_rtt_stage/logs/eco.log; exit 1; }
	@grep -h "^patch:\|slack at the patched" $(OLD)/build/alloa_rtt_stage/logs/eco.log
	cmp $(OLD)/build/alloa_rtt_stage/final.def $(OLD)/build/alloa_rtt/final.def
