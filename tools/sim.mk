# Simulator commands

SIM_TOOL ?= poppy
SIM_SEED ?= 1

# Run a testbench in four states, cells without delays:
# $(call simulate,top modules,source files,defines,plusargs)
simulate = $(SIM_TOOL) sim $(2) $(addprefix -D,$(3)) -nospecify $(addprefix --top ,$(1)) \
  --threads $(THREADS) --seed $(SIM_SEED) $(4)
