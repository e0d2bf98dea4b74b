# Simulator commands

SIM_TOOL ?= poppy
SIM_SEED ?= 1

# Run a testbench in four states, cells without delays:
# $(call simulate,top modules,source files,defines,plusargs)
simulate = $(SIM_TOOL) sim $(2) $(addprefix -D,$(3)) -nospecify $(addprefix --top ,$(1)) \
  --threads $(THREADS) --seed $(SIM_SEED) $(4)

# Run every bench run of releases 1.0 and 1.1 and the grade at each core
# period, and from random and all-ones starts at two of them
BENCH_SWEEP ?= build/bench-sweep
BENCH_SWEEP_PERIODS ?= 6.60 6.65 6.666 6.70 6.80 6.89 7.0 7.25 7.5 7.6
BENCH_SWEEP_START_PERIODS ?= 6.666 7.5
BENCH_SWEEP_STARTS ?= random:1 random:2 random:3 1
BENCH_SWEEP_MODELS = $(CHECK_CELL_MODELS) tb/eps_sram_fault_pkg.sv $(CHECK_SRAM_CORE) tb/eps_sram_model.sv

.PHONY: bench-sweep
bench-sweep: eco-source grade-source
	python3 $(TOOLS_DIR)bench_sweep.py --design 1.0=design.json --design 1.1=$(ECO_SOURCE)/design.json \
	  --design 2g4=$(GRADE_SOURCE)/design.json --models $(BENCH_SWEEP_MODELS) --defines $(CHECK_DEFINES) \
	  --periods $(BENCH_SWEEP_PERIODS) --start-periods $(BENCH_SWEEP_START_PERIODS) --starts $(BENCH_SWEEP_STARTS) \
	  --jobs $(THREADS) --out $(BENCH_SWEEP) --simulator $(SIM_TOOL) 2>&1 | tee $(BENCH_SWEEP).log
