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
