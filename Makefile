# Alloa-RTT: checks, flow and sign-off
# The tools behind synthesis, layout and equivalence are named in tools/.

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

include flow.mk
include tests/unit/tester/tester.mk
include murphi/model.mk
include tests/gate/gate.mk
include tools/views.mk
include flow/vt_mix.mk

.PHONY: ci model-check cases units bench function function-% signoff signoff-% own-checks mutants-%

# Continuous integration
# Each step is a make of its own, logged and timed in build/ci, and each job
# keeps the thread count that its own rule gives. The top's function run is
# the longest step, so it starts first. The flow is a lane of its own, so that
# its chain of stages never waits in make's queue behind the unit benches.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 3
CI_ROUTED := early equivalence pictures flat-timing clock-report check-floorplan check-slack \
  check-routed scan-shift reset-x check-base
CI_FLOW := synth-rtt_tile synth-alloa_rtt route-rtt_tile views-rtt_tile route-alloa_rtt $(CI_ROUTED)
CI_OTHERS := function-rtt_tile model-check units
CI_STEPS := function-alloa_rtt $(CI_FLOW) $(CI_OTHERS)

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_DIR)/function-alloa_rtt.passed ci-flow \
	  $(CI_OTHERS:%=$(CI_DIR)/%.passed); \
	status=$$?; passed=0; \
	echo "step                 result  wall, max RSS, CPU"; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_DIR)/$$step.passed ]; then result=passed; passed=$$((passed + 1)); \
	  elif [ -e $(CI_DIR)/$$step.failed ]; then result=FAILED; else result="not run"; fi; \
	  printf "%-20s %-7s %s\n" $$step "$$result" "$$(tail -1 $(CI_DIR)/$$step.time 2>/dev/null)"; \
	done; \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	exit $$status

.PHONY: ci-flow
ci-flow:
	@$(MAKE) --no-print-directory $(CI_FLOW:%=$(CI_DIR)/%.passed)

# One step, printed whole when it ends
$(CI_DIR)/%.passed:
	@/usr/bin/time -f "%e s %M KB %P" -o $(CI_DIR)/$*.time $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; \
	status=$$?; cat $(CI_DIR)/$*.log; \
	if [ $$status -eq 0 ]; then echo "== $*: passed, $$(tail -1 $(CI_DIR)/$*.time)"; touch $@; \
	else echo "== $*: FAILED, $$(tail -1 $(CI_DIR)/$*.time)"; touch $(CI_DIR)/$*.failed; exit 1; fi

# Step order
# Both gate-level steps read the cell models, which are made once before them.
$(CI_DIR)/route-rtt_tile.passed: $(CI_DIR)/synth-rtt_tile.passed
$(CI_DIR)/views-rtt_tile.passed: $(CI_DIR)/route-rtt_tile.passed
$(CI_DIR)/route-alloa_rtt.passed: $(CI_DIR)/synth-alloa_rtt.passed $(CI_DIR)/views-rtt_tile.passed
$(CI_ROUTED:%=$(CI_DIR)/%.passed): $(CI_DIR)/route-alloa_rtt.passed
$(CI_DIR)/scan-shift.passed $(CI_DIR)/reset-x.passed: $(GATE_BUILD)/cells/asap7.v

# Every level to GDS, and release 1.2 rebuilt for the frozen checks, then the
# whole sign-off of each level, tile first, the own checks and the hand-off
# views; SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff: route-rtt_tile views-rtt_tile route-alloa_rtt release-1-2
	$(MAKE) -k signoff-rtt_tile signoff-alloa_rtt own-checks views vt-mix power-report

# Checks that the sign-off command does not make
own-checks: check-base check-floorplan check-routed scan-shift reset-x flat-timing clock-report check-ir

# Reference model self-check
model-check:
	$(PYTHON) model/alloa_model.py selftest

# Bench cases, generated from the reference model
cases:
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/gen_bounds.py

# Unit benches
units: tester-unit
	tests/unit/stream/run_tests.sh
	tests/unit/tile/run.sh 1 2
	tests/unit/tile/run.sh --real 2
	tests/unit/exact/run.sh 1
	$(MAKE) -C tests/unit/results all

# Mutants of the clock gates, of the tile's control and of the result side,
# each caught by its unit bench
.PHONY: unit-mutants
unit-mutants:
	$(PYTHON) tests/unit/tester/mutants.py
	$(PYTHON) tests/unit/exact/mutants.py
	$(PYTHON) tests/unit/tile/mutants.py
	$(PYTHON) tests/unit/stream/mutants.py
	$(MAKE) -C tests/unit/results mutants

# Design, bench, coverage and mutants by the sign-off command
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$*.function

# The release bars of one level, under which an open item fails; SEED draws
# other DRC windows than the whole run's
release-%:
	signoff run signoff/$*.toml --release $(if $(SEED),--seed $(SEED)) --out $(BUILD)/signoff/$*.release

# Slack and clocks of one level's layout at release 1.2's clocks
PERIOD_1_2 := 680
at-680-%:
	CLOCK_PERIOD=$(PERIOD_1_2) signoff run signoff/$*.toml --only slack,clocks --out $(BUILD)/signoff/$*.at680

# Whole sign-off of one level
signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*
