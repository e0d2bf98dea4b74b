# Riomar-EPS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
VIEWER ?= openroad

.PHONY: all synth floorplan place cts grt clean
all: place

synth: synth-eps_part
floorplan: floorplan-eps_part
place: place-eps_part
cts: cts-eps_part
grt: grt-eps_part

# Create the build folder, or the folder that its link points to
build/.made:
	@if [ -L build ]; then mkdir -p "$$(readlink -f build)"; else mkdir -p build; fi
	@touch $@

# Fix the SRAM views' output load limit, which is written in farads where the
# library counts picofarads (6.4e-14 for 0.064), so no load could meet it
KIT := build/kit
SRAM_VIEWS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(KIT)/$(SRAM)_$(corner).lib)

$(KIT)/%.lib: $(PLATFORM_DIR)/lib/%.lib | build/.made
	@mkdir -p $(KIT)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

include flow/eps_part/rules.mk
include flow/riomar_eps/rules.mk

# Release 1.1 is the top of release 1.0 changed in metal and via layers
ECO := build/eco
ECO_TOP := $(ECO)/riomar_eps
ECO_TOP_RESULTS := $(ECO_TOP)/results/ihp-sg13g2/riomar_eps/base

# Sign-off of every level from the RTL
#
# The layouts come first, those of release 1.0 and its metal change for
# release 1.1 beside those of the 2.4 GS/s grade. Three chains of sign-off
# runs and own checks then run side by side: release 1.0 (the partition, the
# top, its checks), release 1.1 (its top and its checks) and the grade (its
# partition, its top, its checks). The tops of 1.0 and 1.1 wait for the 1.0
# partition's run, which their levels checks read. Each sign-off run and each
# chain's checks take SIGNOFF_JOBS threads, so that three of them fill the
# machine without crowding it, while the layouts keep THREADS, on which their
# byte-for-byte rebuild rests. A failed step is noted and the chains go on,
# so that one run reports every miss.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CHAIN_JOBS ?= 5
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_STEP = $(MAKE) --no-print-directory -j1 SIGNOFF_JOBS=$(SIGNOFF_CHAIN_JOBS)
signoff_step = echo "signoff: $(2) started $$(date -u +%H:%M:%S)"; \
  $(SIGNOFF_STEP) $(3) >> $(SIGNOFF_LOGS)/$(1).log 2>&1 || { touch "$(SIGNOFF_LOGS)/$(2).failed"; echo "signoff: $(2) failed"; }; \
  echo "signoff: $(2) ended $$(date -u +%H:%M:%S)"

.PHONY: signoff signoff-layouts-1.0 signoff-layouts-2g4 signoff-run-eps_part signoff-chain-1.0 signoff-chain-1.1 \
  signoff-chain-2g4
signoff: | build/.made
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 signoff-chain-1.0 signoff-chain-1.1 signoff-chain-2g4; \
	minutes=$$(( ($$(date +%s) - start) / 60 )); \
	grep '^SIGNOFF \|^checks: \|^eco \(spares\|tracks\): \(PASS\|FAIL\)\|^status skew: \(PASS\|FAIL\)\|^status-skew-faults: \(PASS\|FAIL\)' $(SIGNOFF_LOGS)/*.log \
	  | sed 's|^$(SIGNOFF_LOGS)/||; s|\.log:|: |' | awk '!seen[$$0]++'; \
	echo "signoff: every level and check in $$minutes min, logs in $(SIGNOFF_LOGS)"; \
	if ls $(SIGNOFF_LOGS)/*.failed > /dev/null 2>&1; then \
	  echo "signoff: FAIL in $$(cd $(SIGNOFF_LOGS) && ls *.failed | sed 's/.failed$$//' | tr '\n' ' ')"; exit 1; fi

signoff-layouts-1.0: $(SRAM_VIEWS)
	@$(call signoff_step,layouts-1.0,layouts-1.0,THREADS=$(THREADS) final-eps_part views-eps_part final-riomar_eps final-eco)

signoff-layouts-2g4: $(SRAM_VIEWS)
	@$(call signoff_step,layouts-2g4,layouts-2g4,THREADS=$(THREADS) grade-views-eps_part grade-final-riomar_eps)

signoff-run-eps_part: signoff-layouts-1.0
	@$(call signoff_step,release-1.0,eps_part,signoff-eps_part)

signoff-chain-1.0: signoff-run-eps_part
	@$(call signoff_step,release-1.0,riomar_eps,signoff-riomar_eps)
	@$(call signoff_step,release-1.0,checks,checks THREADS=$(SIGNOFF_CHAIN_JOBS))

signoff-chain-1.1: signoff-run-eps_part
	@$(call signoff_step,release-1.1,riomar_eps_eco,signoff-eco)
	@$(call signoff_step,release-1.1,checks-eco,checks-eco THREADS=$(SIGNOFF_CHAIN_JOBS))

signoff-chain-2g4: signoff-layouts-2g4
	@$(call signoff_step,grade,eps_part_2g4+riomar_eps_2g4,signoff-2g4)
	@$(call signoff_step,grade,checks-2g4,checks-2g4 THREADS=$(SIGNOFF_CHAIN_JOBS))

# Continuous integration
#
# The function checks of the top (its bench drives all four partitions) and
# the bench of release 1.1 on its patched copy of the sources, the
# partition flow through placement with its equivalence and floorplan checks,
# and the early sign-off of both levels. The top is judged on its synthesized
# netlist, read with partition views written from the partition's
# global-routed database.
CI := build/ci
CI_FUNCTION ?= lock,design,bench,coverage,mutants
CI_JOBS ?= $(THREADS)
CI_TOP := $(CI)/riomar_eps
CI_TOP_VIEWS := $(CI_TOP)/part_views
CI_TOP_BUILD := $(CI)/top_build

.PHONY: ci ci-function ci-eco-function ci-floorplan ci-early-eps_part ci-early-riomar_eps
ci: ci-function ci-eco-function ci-floorplan equiv-eps_part ci-early-eps_part ci-early-riomar_eps \
  ci-early-eps_part_2g4 ci-early-riomar_eps_2g4
	@echo "ci: every check passed"

ci-function: | build/.made
	@mkdir -p $(CI)
	signoff run signoff/riomar_eps.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI)/function

# Run the bench of release 1.1 on its patched copy of the sources, and the
# engine status crossing under skew on that copy and on one without the repair
ci-eco-function: eco-source
	signoff run signoff/riomar_eps_eco.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI)/eco-function
	$(MAKE) --no-print-directory status-skew status-skew-faults STATUS_SKEW=$(CI)/status_skew \
	  STATUS_SKEW_FAULTS=$(CI)/faults/status-skew

ci-floorplan: place-eps_part
	CHECK_LEVEL=eps_part CHECK_LEFS="$(PART_LEFS)" CHECK_CONFIG=flow/eps_part/config.mk \
	  CHECK_FLOORPLAN=$(PART_RESULTS)/2_floorplan.odb.def CHECK_PLACED=$(PART)/placed.def \
	  CHECK_CHAINS=$(PART)/scan_chains.rpt \
	  openroad -exit -no_init flow/common/check_floorplan.tcl 2>&1 | tee $(PART)/check_floorplan.log

ci-early-eps_part: place-eps_part
	@mkdir -p $(CI)
	signoff run signoff/eps_part.toml --early $(PART)/placed.def -j $(CI_JOBS) --out $(CI)/early-eps_part

ci-early-riomar_eps: | build/.made
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory TOP=$(CI_TOP) TOP_PART_VIEWS=$(CI_TOP_VIEWS) synth-riomar_eps views-riomar_eps
	@mkdir -p $(CI_TOP_BUILD)/eps_part $(CI_TOP_BUILD)/riomar_eps
	ln -sfn $(abspath $(CI_TOP_VIEWS)) $(CI_TOP_BUILD)/eps_part/views
	ln -sf $(abspath $(CI_TOP)/synth.v) $(CI_TOP_BUILD)/riomar_eps/synth.v
	signoff run signoff/riomar_eps.toml -D build=$(CI_TOP_BUILD) --early $(CI_TOP)/synth.v -j $(CI_JOBS) \
	  --out $(CI)/early-riomar_eps

include checks/checks.mk
include checks/status_skew.mk
include checks/power_breakdown.mk
include flow/handoff/rules.mk
include checks/abstract.mk
include flow/eco/rules.mk
include flow/grade/rules.mk
include flow/grade/checks.mk
include flow/grade/handoff.mk
