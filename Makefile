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

# Partition eps_part

PART := build/eps_part
PART_RESULTS := $(PART)/results/ihp-sg13g2/eps_part/base
PART_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/eps_part.json"))["files"])')
PART_SDC ?= constraints/eps_part_flow.sdc
PART_FLOW := flow/eps_part/config.mk $(wildcard flow/eps_part/*.tcl flow/common/*.tcl)
PART_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/$(SRAM)_slow_1p08V_125C.lib
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/eps_part/config.mk WORK_HOME=$(CURDIR)/$(PART) \
  SDC_FILE=$(abspath $(PART_SDC)) $(PNR_FLOW_ARGS)

.PHONY: synth-eps_part floorplan-eps_part place-eps_part cts-eps_part grt-eps_part clean-eps_part
synth-eps_part: $(PART)/synth.v
floorplan-eps_part: $(PART_RESULTS)/2_floorplan.odb $(PART)/floorplan_cells.rpt
place-eps_part: floorplan-eps_part $(PART_RESULTS)/3_place.odb $(PART)/place.png $(PART)/place_timing.rpt \
  $(PART)/place_cells.rpt $(PART)/scan_chains.rpt
cts-eps_part: $(PART_RESULTS)/4_cts.odb $(PART)/cts_timing.rpt
grt-eps_part: $(PART_RESULTS)/5_1_grt.odb $(PART)/grt_timing.rpt

# Synthesize the partition alone
$(PART)/synth.v: $(PART_RTL) $(PART_SDC) $(SRAM_VIEWS) tools/synth.tcl tools/tools.mk | build/.made
	@mkdir -p $(PART)
	@echo "synthesis: eps_part"
	$(call synthesize,eps_part,$(abspath $@),$(abspath $(PART)/synth_reports),$(abspath $(PART_SDC)),$(abspath $(PART_RTL)),$(PART_LIBERTY),$(PLATFORM_DIR)/lef/sg13g2_tech.lef) \
	  2>&1 | tee $(PART)/synth.log

# Hand the netlist to the flow as its synthesis result
$(PART_RESULTS)/1_synth.odb: $(PART)/synth.v
	@mkdir -p $(PART_RESULTS)
	cp $(PART)/synth.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ORFS) do-1_synth

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(PART_FLOW)
	$(PART_ORFS) do-floorplan
	$(PART_ORFS) 2_1_floorplan.odb.def 2_2_floorplan_macro.odb.def 2_3_floorplan_tapcell.odb.def 2_floorplan.odb.def

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/2_floorplan.odb
	$(PART_ORFS) do-place
	$(PART_ORFS) 3_3_place_gp.odb.def 3_4_place_resized.odb.def 3_place.odb.def 3_place.odb.v
	cp $(PART_RESULTS)/3_place.odb.def $(PART)/placed.def
	cp $(PART_RESULTS)/3_place.odb.v $(PART)/placed.v

$(PART)/place.png: $(PART_RESULTS)/3_place.odb
	LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef" \
	  DEF=$(PART)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -no_splash -exit flow/common/save_image.tcl

# Report timing at the slow and fast corners after each stage
$(PART)/place_timing.rpt: $(PART_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  TIMING_STAGE=3_place TIMING_REPORT=$(abspath $@)

$(PART)/cts_timing.rpt: $(PART_RESULTS)/4_cts.odb flow/common/report_timing.tcl
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=4_cts_timing \
	  TIMING_STAGE=4_cts TIMING_REPORT=$(abspath $@)

$(PART)/grt_timing.rpt: $(PART_RESULTS)/5_1_grt.odb flow/common/report_timing.tcl
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=5_1_grt_timing \
	  TIMING_STAGE=5_1_grt TIMING_REPORT=$(abspath $@)

$(PART)/floorplan_cells.rpt: $(PART_RESULTS)/2_floorplan.odb flow/common/report_cells.tcl
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl RUN_LOG_NAME_STEM=2_floorplan_cells \
	  REPORT_STAGE=2_floorplan REPORT_FILE=$(abspath $@)

$(PART)/place_cells.rpt: $(PART_RESULTS)/3_place.odb flow/common/report_cells.tcl
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl RUN_LOG_NAME_STEM=3_place_cells \
	  REPORT_STAGE=3_place REPORT_FILE=$(abspath $@)

$(PART)/scan_chains.rpt: $(PART_RESULTS)/3_place.odb flow/common/scan_trace.tcl
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_trace.tcl RUN_LOG_NAME_STEM=3_place_scan \
	  REPORT_STAGE=3_place REPORT_FILE=$(abspath $@)

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) do-cts
	$(PART_ORFS) 4_cts.odb.def

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb
	$(PART_ORFS) do-5_1_grt
	$(PART_ORFS) 5_1_grt.odb.def

clean-eps_part:
	rm -rf $(PART)

clean: clean-eps_part
