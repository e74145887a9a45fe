# Gate-level checks of the layout netlists: scan shift and reset from unknown state

include tools/gate_sim.mk

GATE_BUILD := build/gate
GATE_LEVELS := rtt_tile alloa_rtt
GATE_SEED ?= 1
GATE_TIMEOUT ?= 600
GATE_MEASURE = /usr/bin/time -f "%e s %M KB" -o

# Netlists and chain reports of the routed levels
GATE_NETLIST_rtt_tile ?= build/rtt_tile/final.v
GATE_NETLIST_alloa_rtt ?= build/alloa_rtt/final.v
GATE_SCAN_REPORT_rtt_tile ?= build/rtt_tile/reports/scan_chains.txt
GATE_SCAN_REPORT_alloa_rtt ?= build/alloa_rtt/reports/scan_chains.txt

# Cell and macro models
GATE_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_OWN_CELLS := tb/cells/ICGx1_ASAP7_75t_R.sv
GATE_CELLS := $(GATE_BUILD)/cells/asap7.v $(GATE_OWN_CELLS)
GATE_MACROS := $(sort $(wildcard tb/macros/*.sv))

# Simulation files of each level, the top with the tile netlist under its tiles
GATE_FILES_rtt_tile = rtl/alloa_pkg.sv $(GATE_CELLS) $(GATE_NETLIST_rtt_tile)
GATE_FILES_alloa_rtt = rtl/alloa_pkg.sv $(GATE_CELLS) $(GATE_MACROS) $(GATE_NETLIST_rtt_tile) $(GATE_NETLIST_alloa_rtt)
GATE_BENCH_rtt_tile := tile
GATE_BENCH_alloa_rtt := top

# The tiles' assertions are not disabled by an unknown reset, and the top's
# tile resets stay unknown until the first clock edge, so the top's RTL runs
# without assertions.
GATE_RTL_FILES_rtt_tile = $(or $(rtt_tile_RTL),$(error rtt_tile_RTL is not set: include flow.mk first)) $(GATE_OWN_CELLS)
GATE_RTL_FILES_alloa_rtt = $(or $(alloa_rtt_RTL),$(error alloa_rtt_RTL is not set: include flow.mk first)) $(GATE_OWN_CELLS) $(GATE_MACROS)
GATE_RTL_ASSERT_rtt_tile := on
GATE_RTL_ASSERT_alloa_rtt := off

.PHONY: scan-shift reset-x gate-mutants $(foreach level,$(GATE_LEVELS),scan-shift-$(level) reset-x-$(level) reset-x-rtl-$(level))

scan-shift: $(foreach level,$(GATE_LEVELS),scan-shift-$(level))
reset-x: $(foreach level,$(GATE_LEVELS),reset-x-$(level) reset-x-rtl-$(level))

# Kit models for every threshold flavour, with our clock gate in place of the kit's
$(GATE_BUILD)/cells/asap7.v: tests/gate/cell_models.py $(GATE_OWN_CELLS) $(wildcard $(GATE_KIT_MODELS)/*.v)
	python3 tests/gate/cell_models.py --models $(GATE_KIT_MODELS) --own $(GATE_OWN_CELLS) --out $@

# Chain tables
$(GATE_BUILD)/rtt_tile/scan_chains.svh: tests/gate/scan_chains.py $(GATE_SCAN_REPORT_rtt_tile) $(GATE_NETLIST_rtt_tile)
	python3 tests/gate/scan_chains.py --report $(GATE_SCAN_REPORT_rtt_tile) --netlist $(GATE_NETLIST_rtt_tile) --out $@

$(GATE_BUILD)/alloa_rtt/scan_chains.svh: tests/gate/scan_chains.py $(GATE_SCAN_REPORT_alloa_rtt) $(GATE_NETLIST_alloa_rtt) \
    $(GATE_SCAN_REPORT_rtt_tile) $(GATE_NETLIST_rtt_tile)
	python3 tests/gate/scan_chains.py --report $(GATE_SCAN_REPORT_alloa_rtt) --netlist $(GATE_NETLIST_alloa_rtt) \
	  --tile-report $(GATE_SCAN_REPORT_rtt_tile) --tile-netlist $(GATE_NETLIST_rtt_tile) --tiles 8 --out $@

# $(call gate_run,NAME,TOP,FILES,INCLUDE_DIR,PASS_LINE[,off]): one run that
# passes only on a clean exit with its pass line, into NAME.log and NAME.time
define gate_run
	@mkdir -p $(dir $(1))
	$(GATE_MEASURE) $(1).time timeout $(GATE_TIMEOUT) $(call gate_sim,$(2),$(3),$(4),$(GATE_SEED),$(6)) > $(1).log 2>&1 \
	  || { status=$$?; grep -v "^ *Time:" $(1).log | tail -20; echo "$(1): failed with status $$status, see $(1).log"; exit 1; }
	@grep -q "^$(5)" $(1).log || { tail -20 $(1).log; echo "$(1): no pass line"; exit 1; }
	@echo "$(1): $$(grep -h "^$(5)" $(1).log), $$(cat $(1).time)"
endef

# $(call gate_mutant,NAME,TOP,FILES,INCLUDE_DIR,FAIL_LINE): one run on a
# faulty netlist that must end with the bench's own failure
define gate_mutant
	@mkdir -p $(dir $(1))
	if timeout $(GATE_TIMEOUT) $(call gate_sim,$(2),$(3),$(4),$(GATE_SEED)) > $(1).log 2>&1; then \
	  echo "$(1): the check passed a faulty netlist"; exit 1; fi
	@grep -q "$(5)" $(1).log || { tail -20 $(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): found, $$(grep -h "$(5)" $(1).log | cut -c1-120)"
endef

# Bench files and result lines of each check
GATE_CHECK_FILES_scan_shift = tests/gate/scan_shift_check.sv tests/gate/scan_shift_$(GATE_BENCH_$(1)).sv
GATE_CHECK_FILES_reset_x = tests/gate/reset_x_$(GATE_BENCH_$(1)).sv
GATE_PASS_scan_shift := scan shift passed
GATE_PASS_reset_x := reset check passed
GATE_FAIL_scan_shift := scan shift failed
GATE_FAIL_reset_x := reset check failed

# Per-level checks
define gate_level
scan-shift-$(1): $(GATE_BUILD)/cells/asap7.v $(GATE_BUILD)/$(1)/scan_chains.svh
	$$(call gate_run,$(GATE_BUILD)/$(1)/scan_shift,scan_shift_$(GATE_BENCH_$(1)),$$(GATE_FILES_$(1)) $$(call GATE_CHECK_FILES_scan_shift,$(1)),$(GATE_BUILD)/$(1),$(GATE_PASS_scan_shift))

reset-x-$(1): $(GATE_BUILD)/cells/asap7.v $(GATE_NETLIST_$(1)) $(GATE_NETLIST_rtt_tile)
	$$(call gate_run,$(GATE_BUILD)/$(1)/reset_x,reset_x_$(GATE_BENCH_$(1)),$$(GATE_FILES_$(1)) $$(call GATE_CHECK_FILES_reset_x,$(1)),,$(GATE_PASS_reset_x))

reset-x-rtl-$(1):
	$$(call gate_run,$(GATE_BUILD)/$(1)/reset_x_rtl,reset_x_$(GATE_BENCH_$(1)),$$(GATE_RTL_FILES_$(1)) $$(call GATE_CHECK_FILES_reset_x,$(1)),,$(GATE_PASS_reset_x),$(GATE_RTL_ASSERT_$(1)))
endef
$(foreach level,$(GATE_LEVELS),$(eval $(call gate_level,$(level))))

# $(call gate_mutant_case,NAME,LEVEL,CHECK,NETLIST,FAULT): a copy of NETLIST
# with FAULT, run in the LEVEL bench of CHECK, which must report the failure
GATE_MUTANTS := $(GATE_BUILD)/mutants
define gate_mutant_case
	python3 tests/gate/mutate.py $(5) --netlist $(4) --out $(GATE_MUTANTS)/$(1).v
	$(call gate_mutant,$(GATE_MUTANTS)/$(1),$(3)_$(GATE_BENCH_$(2)),$(subst $(4),$(GATE_MUTANTS)/$(1).v,$(GATE_FILES_$(2))) $(call GATE_CHECK_FILES_$(3),$(2)),$(GATE_BUILD)/$(2),$(GATE_FAIL_$(3)))
endef

# Faulty copies that the checks must reject: scan chains cut, crossed,
# shortened, lengthened and inverted, one at the top through the tiles, and
# control outputs whose flop ignores the reset
gate-mutants: $(GATE_BUILD)/cells/asap7.v $(GATE_BUILD)/rtt_tile/scan_chains.svh $(GATE_BUILD)/alloa_rtt/scan_chains.svh
	@mkdir -p $(GATE_MUTANTS)
	$(call gate_mutant_case,rtt_tile_scan_cut,rtt_tile,scan_shift,$(GATE_NETLIST_rtt_tile),scan-cut --report $(GATE_SCAN_REPORT_rtt_tile) --chains 2)
	$(call gate_mutant_case,rtt_tile_scan_skip,rtt_tile,scan_shift,$(GATE_NETLIST_rtt_tile),scan-skip --report $(GATE_SCAN_REPORT_rtt_tile) --chains 0)
	$(call gate_mutant_case,rtt_tile_scan_extra,rtt_tile,scan_shift,$(GATE_NETLIST_rtt_tile),scan-extra --report $(GATE_SCAN_REPORT_rtt_tile) --chains 1)
	$(call gate_mutant_case,rtt_tile_scan_invert,rtt_tile,scan_shift,$(GATE_NETLIST_rtt_tile),scan-invert --report $(GATE_SCAN_REPORT_rtt_tile) --chains 3)
	$(call gate_mutant_case,alloa_rtt_scan_swap,alloa_rtt,scan_shift,$(GATE_NETLIST_alloa_rtt),scan-swap --report $(GATE_SCAN_REPORT_alloa_rtt) --chains 1 4)
	$(call gate_mutant_case,alloa_rtt_tile_scan_cut,alloa_rtt,scan_shift,$(GATE_NETLIST_rtt_tile),scan-cut --report $(GATE_SCAN_REPORT_rtt_tile) --chains 0)
	$(call gate_mutant_case,rtt_tile_reset_hold,rtt_tile,reset_x,$(GATE_NETLIST_rtt_tile),reset-hold --port room)
	$(call gate_mutant_case,alloa_rtt_reset_hold,alloa_rtt,reset_x,$(GATE_NETLIST_alloa_rtt),reset-hold --port hit_valid)
