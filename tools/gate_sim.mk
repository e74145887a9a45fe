# The simulator behind the gate-level checks in tests/gate

POPPY ?= poppy
GATE_SIM_THREADS ?= 4

# $(call gate_sim,TOP,FILES,INCLUDE_DIRS,SEED[,off]) compiles and runs one
# four-state simulation, which exits 1 on an error or a failed assertion. Cell
# timing is off, and files without a time unit take the cells' 1ns/10ps. A
# fifth argument "off" drops the assertions.
gate_sim = $(POPPY) sim -nospecify --timescale 1ns/10ps \
  --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) --seed $(4) \
  $(if $(filter off,$(5)),--no-assert) $(addprefix -I ,$(3)) --top $(1) $(2)
