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

# Setup paths from the result arbiter's last_winner registers on the 1.0 base
# and the 1.1 top, and the ECO stage on the 1.0 base: both run in the rebuilt
# release 1.2, which holds those layouts and release 1.1's settings
.PHONY: arbiter-paths eco-stage
arbiter-paths eco-stage: release-1-2
	$(MAKE) --no-print-directory -C $(OLD) $@ THREADS=$(THREADS)

# Setup paths by class of logic at the placement, the tree and the final
# stage of each level
SPEED_STAGES ?= 4_global_place 6_placed 7_cts 10_final
define speed_report_rules
.PHONY: speed-report-$(1)
speed-report-$(1): $(BUILD)/$(1)/10_final.odb flow/speed_report.tcl
	@for stage in $(SPEED_STAGES); do \
	  LEVEL=$(1) STAGE=$$$$stage FLOW_THREADS=$(CHECK_THREADS) \
	    $(LAYPNR) -exit flow/speed_report.tcl > $(BUILD)/$(1)/logs/speed_$$$$stage.log 2>&1 \
	    || { tail -5 $(BUILD)/$(1)/logs/speed_$$$$stage.log; exit 1; }; \
	  sed -n '/^Setup paths/,/^$$$$/p;/^class/,/^$$$$/p' $(BUILD)/$(1)/reports/speed_$$$$stage.txt; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call speed_report_rules,$(level))))

.PHONY: speed-report
speed-report: $(foreach level,$(LEVELS),speed-report-$(level))
