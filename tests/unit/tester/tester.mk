# Tester unit bench in Verilator, against vectors of the reference model
TESTER_DIR := tests/unit/tester
TESTER_BUILD ?= build/tester/bench
TESTER_THREADS ?= 4
TESTER_SEED ?= 1
TESTER_VECTOR_DIR ?= $(TESTER_BUILD)
TESTER_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTER_RTL ?= rtl/alloa_pkg.sv rtl/rtt_clock_gate.sv rtl/rtt_tester_booth_encode.sv \
              rtl/rtt_tester_compressor.sv rtl/rtt_tester_multiply.sv rtl/rtt_tester.sv

TESTER_VECTORS := $(addprefix $(TESTER_VECTOR_DIR)/,random_$(TESTER_SEED).txt near_$(TESTER_SEED).txt directed_$(TESTER_SEED).txt)

.PHONY: tester-unit

tester-unit: $(TESTER_BUILD)/tb_rtt_tester $(TESTER_VECTORS) $(TESTER_DIR)/edge_settled.py
	python3 $(TESTER_DIR)/edge_settled.py $(TESTER_VECTORS) > $(TESTER_BUILD)/pairs_$(TESTER_SEED).txt
	$(TESTER_BUILD)/tb_rtt_tester +vectors=$(TESTER_BUILD)/pairs_$(TESTER_SEED).txt +seed=$(TESTER_SEED)

$(TESTER_BUILD)/tb_rtt_tester: $(TESTER_RTL) $(TESTER_DIR)/tb_rtt_tester.sv $(TESTER_CELLS)
	mkdir -p $(TESTER_BUILD)/obj
	verilator --binary --timing --timescale 1ps/1ps -j $(TESTER_THREADS) \
	  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_rtt_tester \
	  -Mdir $(TESTER_BUILD)/obj -o ../tb_rtt_tester \
	  $(TESTER_RTL) $(TESTER_DIR)/tb_rtt_tester.sv -v $(TESTER_CELLS)

$(TESTER_VECTOR_DIR)/random_$(TESTER_SEED).txt: model/alloa_model.py
	mkdir -p $(@D)
	python3 model/alloa_model.py vectors --count 20000 --seed $(TESTER_SEED) > $@

$(TESTER_VECTOR_DIR)/near_$(TESTER_SEED).txt: model/alloa_model.py
	mkdir -p $(@D)
	python3 model/alloa_model.py vectors --count 10000 --seed $(TESTER_SEED) --hits 0.95 > $@

$(TESTER_VECTOR_DIR)/directed_$(TESTER_SEED).txt: $(TESTER_DIR)/tester_vectors.py model/alloa_model.py
	mkdir -p $(@D)
	python3 $(TESTER_DIR)/tester_vectors.py --seed $(TESTER_SEED) > $@
