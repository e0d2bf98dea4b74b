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

# Sign-off of every level from the RTL, the partition first because the top
# reads its views and its verdict, then the project's own checks, then
# release 1.1, the top of 1.0 changed in metal, with its own checks, and then
# the 2.4 GS/s grade with its own checks
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-eps_part || status=1; \
	$(MAKE) --no-print-directory signoff-riomar_eps || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	$(MAKE) --no-print-directory signoff-2g4 || status=1; \
	$(MAKE) --no-print-directory checks-2g4 || status=1; \
	exit $$status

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

# Run the bench of release 1.1 on its patched copy of the sources
ci-eco-function: eco-source
	signoff run signoff/riomar_eps_eco.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI)/eco-function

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
include flow/handoff/rules.mk
include checks/abstract.mk
include flow/eco/rules.mk
include flow/grade/rules.mk
include flow/grade/checks.mk
include flow/grade/handoff.mk
