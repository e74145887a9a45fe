# Unit benches of the result side, the register slave and the top wiring
ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/results/unit
SEED ?= 1
JOBS ?= 4

# Unused bits and undriven stand-in outputs are expected; bench idioms are allowed
VERILATOR_FLAGS := --binary --timing --assert --timescale 1ps/1ps -j $(JOBS) \
	--x-assign unique --x-initial unique -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	-Wno-UNDRIVEN -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-COMBDLY
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED)

RESULTS_RTL := $(addprefix $(ROOT)/rtl/, alloa_pkg.sv rtt_regfile_128x64.sv \
	alloa_result_input.sv alloa_result_arbiter.sv alloa_commit.sv alloa_hit_table.sv \
	alloa_retire.sv alloa_hit_output.sv alloa_results.sv)
TOP_RTL := $(RESULTS_RTL) $(addprefix $(ROOT)/rtl/, rtt_clock_gate.sv alloa_reset.sv \
	alloa_counters.sv alloa_axi.sv alloa_rtt.sv)
MODELS := $(ROOT)/tb/macros/fakeregfile_128x64.sv
CELLS := $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: all results top strict mutants clean

# The result bench runs with the strict round-robin check
all: strict top

results: $(BUILD)/results/Vtb_results
	$< $(RUN_FLAGS)

top: $(BUILD)/top/Vtb_top
	$< $(RUN_FLAGS)

# Adds the specification's strict round robin to the checks of results
strict: $(BUILD)/results/Vtb_results
	$< $(RUN_FLAGS) +strict_round_robin

$(BUILD)/results/Vtb_results: $(RESULTS_RTL) $(MODELS) tb_results.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_results $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(BUILD)/top/Vtb_top: $(TOP_RTL) $(MODELS) $(CELLS) bench_stream.sv bench_tile.sv tb_top.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module tb_top $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

# Each mutant must make its bench fail
mutants:
	./mutants.sh $(BUILD)/mutants

clean:
	rm -rf $(BUILD)
