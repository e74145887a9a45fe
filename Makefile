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

# Everything CI runs, in order
ci: model-check function-rtt_tile function-alloa_rtt units \
    synth-rtt_tile synth-alloa_rtt route-rtt_tile views-rtt_tile route-alloa_rtt \
    check-floorplan check-slack check-routed scan-shift reset-x clock-report flat-timing \
    early equivalence pictures

# Every level to GDS, the whole sign-off of each, tile first, the own checks
# and the hand-off views; SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff: route-rtt_tile views-rtt_tile route-alloa_rtt
	$(MAKE) -k signoff-rtt_tile signoff-alloa_rtt own-checks views vt-mix

# Checks that the sign-off command does not make
own-checks: check-floorplan check-routed scan-shift reset-x flat-timing clock-report check-ir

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

# Design, bench, coverage and mutants by the sign-off command
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$*.function

# The release bars of one level, under which an open item fails
release-%:
	signoff run signoff/$*.toml --release --out $(BUILD)/signoff/$*.release

# Whole sign-off of one level
signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*
