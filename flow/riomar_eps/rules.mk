# Top level riomar_eps

TOP := build/riomar_eps
TOP_RESULTS := $(TOP)/results/ihp-sg13g2/riomar_eps/base
TOP_SDC ?= constraints/riomar_eps_flow.sdc
TOP_CONFIG ?= flow/riomar_eps/config.mk

# Scripts that each stage reads
TOP_FLOORPLAN_FLOW := $(sort flow/riomar_eps/config.mk $(TOP_CONFIG)) flow/common/scan_swap.tcl flow/common/clock_source.tcl \
  flow/riomar_eps/partition_place.tcl flow/riomar_eps/pins.tcl flow/riomar_eps/rows.tcl \
  flow/riomar_eps/regions.tcl flow/riomar_eps/pdn.tcl flow/riomar_eps/pdn_taps.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl
TOP_PLACE_FLOW := flow/common/scan_stitch.tcl flow/common/clock_source.tcl
TOP_SPARE_FLOW := flow/common/spare_cells.tcl flow/common/supply_check.tcl
TOP_CTS_FLOW := flow/riomar_eps/clock_trunk.tcl flow/riomar_eps/clock_balance.tcl flow/riomar_eps/clock_latency.tcl \
  flow/common/cts_repair.tcl
TOP_ANTENNA_FLOW := flow/riomar_eps/partition_antennas.tcl flow/common/supply_check.tcl
TOP_GRT_FLOW := flow/common/route_adjustment.tcl
TOP_ROUTE_FLOW := flow/common/decap.tcl

# The top's own sources: the design less the partition's, with the common package
TOP_RTL ?= $(shell python3 -c 'import json; top = json.load(open("design.json"))["files"]; \
  part = set(json.load(open("designs/eps_part.json"))["files"]) - {"rtl/eps_pkg.sv"}; \
  print(*[name for name in top if name not in part])')

# Partition views: those of the routed partition, or, to start the top before
# the partition is routed (TOP_PART_VIEWS=$(TOP)/part_views), views written
# here from its global-routed database, one session for each corner
TOP_PART_VIEWS ?= $(or $(PART_VIEWS),build/eps_part/views)
TOP_VIEW_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C
TOP_VIEW_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C
TOP_VIEW_CELLS_typ := sg13g2_stdcell_typ_1p20V_25C
TOP_VIEW_SRAM_slow := slow_1p08V_125C
TOP_VIEW_SRAM_fast := fast_1p32V_m55C
TOP_VIEW_SRAM_typ := typ_1p20V_25C
TOP_VIEWS := $(TOP_PART_VIEWS)/eps_part.lef $(foreach corner,slow fast typ,$(TOP_PART_VIEWS)/eps_part_$(corner).lib)

$(TOP)/part_views/eps_part_%.lib: $(PART_RESULTS)/5_1_grt.odb flow/riomar_eps/part_views.tcl \
  $(PART_VIEW_SDC) $(SRAM_VIEWS)
	@mkdir -p $(@D)
	VIEW_LIBERTY="$(PLATFORM_DIR)/lib/$(TOP_VIEW_CELLS_$*).lib $(KIT)/$(SRAM)_$(TOP_VIEW_SRAM_$*).lib" \
	  VIEW_ODB=$(PART_RESULTS)/5_1_grt.odb VIEW_SDC=$(PART_VIEW_SDC) VIEW_CORNER=$* \
	  VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(@D)/eps_part.lef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -threads $(THREADS) -no_init -exit flow/riomar_eps/part_views.tcl 2>&1 | tee $(@D)/eps_part_$*.log

$(TOP)/part_views/eps_part.lef: $(TOP)/part_views/eps_part_slow.lib

TOP_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_PART_VIEWS)/eps_part_slow.lib
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(CURDIR)/$(TOP) \
  SDC_FILE=$(abspath $(TOP_SDC)) TOP_PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) SYNTH_NETLIST_FILES=$(abspath $(TOP)/synth.v) \
  TOP_OWN_GDS=$(abspath $(TOP)/objects/eps_part_own.gds) $(PNR_FLOW_ARGS)
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_PART_VIEWS)/eps_part.lef

.PHONY: views-riomar_eps synth-riomar_eps floorplan-riomar_eps place-riomar_eps cts-riomar_eps grt-riomar_eps \
  route-riomar_eps final-riomar_eps antennas-riomar_eps signoff-riomar_eps early-riomar_eps clean-riomar_eps
views-riomar_eps: $(TOP_VIEWS)
synth-riomar_eps: $(TOP)/synth.v
floorplan-riomar_eps: $(TOP_RESULTS)/2_floorplan.odb $(TOP)/floorplan.def $(TOP)/column_nets.rpt \
  $(TOP)/floorplan_cells.rpt $(TOP)/floorplan.png $(TOP)/power_taps.rpt
place-riomar_eps: floorplan-riomar_eps $(TOP_RESULTS)/3_place.odb $(TOP)/placed.def $(TOP)/placed.png $(TOP)/place_timing.rpt \
  $(TOP)/place_cells.rpt $(TOP)/scan_chains.rpt $(TOP)/congestion.rpt $(TOP)/spares_place.rpt
cts-riomar_eps: $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.def $(TOP)/cts.png $(TOP)/cts_timing.rpt $(TOP)/cts_clock.rpt $(TOP)/cts_cells.rpt
grt-riomar_eps: $(TOP_RESULTS)/5_1_grt.odb $(TOP)/grt.def $(TOP)/grt_timing.rpt $(TOP)/grt_clock.rpt $(TOP)/grt_congestion.rpt \
  $(TOP)/grt_cells.rpt
route-riomar_eps: $(TOP_RESULTS)/5_route.odb $(TOP)/routed.def $(TOP)/route_timing.rpt $(TOP)/route_clock.rpt \
  $(TOP)/route_cells.rpt
final-riomar_eps: $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds $(TOP)/final_timing.rpt $(TOP)/final_clock.rpt \
  $(TOP)/final_cells.rpt $(TOP)/final_supply.rpt $(TOP)/final_antennas.rpt $(TOP)/spares_final.rpt $(TOP)/final.png \
  $(TOP)/views/riomar_eps_spares.txt

# Synthesize the top with the partitions as blocks
$(TOP)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_PART_VIEWS)/eps_part_slow.lib tools/synth.tcl tools/tools.mk | build/.made
	@mkdir -p $(TOP)
	@echo "synthesis: riomar_eps"
	$(call synthesize,riomar_eps,$(abspath $@),$(abspath $(TOP)/synth_reports),$(abspath $(TOP_SDC)),$(abspath $(TOP_RTL)),$(TOP_LIBERTY),$(PLATFORM_DIR)/lef/sg13g2_tech.lef) \
	  2>&1 | tee $(TOP)/synth.log

# Synthesize the RTL as it stands and write the netlist as a DEF, with no
# layout, for the checks that read only the netlist (a planted crossing fault).
# The output goes to NETLIST_DEF, beside the layout unless the fault names
# final.def in its own copy of the build.
NETLIST_DEF ?= $(TOP)/netlist/riomar_eps.def

.PHONY: netlist-def-riomar_eps
netlist-def-riomar_eps: | build/.made
	@mkdir -p $(TOP)/netlist $(dir $(NETLIST_DEF))
	@echo "netlist: riomar_eps"
	$(call synthesize,riomar_eps,$(abspath $(TOP)/netlist/synth.v),$(abspath $(TOP)/netlist/synth_reports),$(abspath $(TOP_SDC)),$(abspath $(TOP_RTL)),$(TOP_LIBERTY),$(PLATFORM_DIR)/lef/sg13g2_tech.lef) \
	  > $(TOP)/netlist/synth.log 2>&1
	DEF_LEFS="$(TOP_LEFS)" DEF_NETLIST=$(TOP)/netlist/synth.v DEF_TOP=riomar_eps DEF_OUT=$(NETLIST_DEF) \
	  $(PNR_EXE) -threads $(THREADS) -no_init -exit flow/common/netlist_def.tcl > $(TOP)/netlist/def.log 2>&1
	test -s $(NETLIST_DEF)

# Hand the netlist to the flow as its synthesis result
$(TOP_RESULTS)/1_synth.odb: $(TOP)/synth.v $(TOP_VIEWS)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

$(TOP)/column_nets.rpt: $(TOP_RESULTS)/1_synth.odb flow/riomar_eps/column_nets.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/riomar_eps/column_nets.tcl RUN_LOG_NAME_STEM=1_column_nets \
	  REPORT_FILE=$(abspath $@)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_FLOW)
	$(TOP_ORFS) do-floorplan
	$(TOP_ORFS) 2_floorplan.odb.def

$(TOP)/floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_RESULTS)/2_floorplan.odb.def $@

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_FLOW)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(TOP_ORFS) 3_5_place_dp.odb.def

# Add the spare groups to the placed top, which then stands as the placement result
$(TOP_RESULTS)/3_6_spares.odb: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_SPARE_FLOW)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/spare_cells.tcl RUN_LOG_NAME_STEM=3_6_spares \
	  SPARE_SOURCE=3_5_place_dp SPARE_SDC=3_place.sdc SPARE_RESULT=3_6_spares
	$(TOP_ORFS) 3_6_spares.odb.def

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_6_spares.odb
	cp $< $@
	$(TOP_ORFS) 3_place.odb.def 3_place.odb.v

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.odb.def $@
	cp $(TOP_RESULTS)/3_place.odb.v $(TOP)/placed.v

# Build the clock trunk, the taps' subtrees and their padding, then repair
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_FLOW)
	$(TOP_ORFS) do-4_1_cts
	$(TOP_ORFS) 4_1_cts.odb.def

# Put the diodes at the partition edges before global routing, and let them
# stand as the clock tree result
$(TOP_RESULTS)/4_2_antennas.odb: $(TOP_RESULTS)/4_1_cts.odb $(TOP_ANTENNA_FLOW)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/riomar_eps/partition_antennas.tcl RUN_LOG_NAME_STEM=4_2_antennas \
	  ANTENNA_SOURCE=4_1_cts ANTENNA_SDC=4_cts.sdc ANTENNA_RESULT=4_2_antennas
	$(TOP_ORFS) 4_2_antennas.odb.def

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_2_antennas.odb
	cp $< $@
	$(TOP_ORFS) 4_cts.odb.def

$(TOP)/cts.def: $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/4_cts.odb.def $@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_GRT_FLOW)
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ORFS) 5_1_grt.odb.def

$(TOP)/grt.def: $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_RESULTS)/5_1_grt.odb.def $@

# Place decap in every free site, route in detail and repair antennas
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_ROUTE_FLOW)
	$(TOP_ORFS) do-5_2_route
	$(TOP_ORFS) 5_2_route.odb.def

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS) 5_route.odb.def

$(TOP)/routed.def: $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.odb.def $@

# Write the final database, netlist and parasitics, and merge the GDS
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP)/objects/eps_part_own.gds
	$(TOP_ORFS) do-gds

# Take the partition's GDS without its copies of the kit's cells, which the
# merge adds from the kit's own files
$(TOP)/objects/eps_part_own.gds: $(TOP_PART_VIEWS)/eps_part.gds flow/riomar_eps/partition_gds.py
	@mkdir -p $(@D)
	klayout -b -r flow/riomar_eps/partition_gds.py -rd input=$< -rd output=$@ \
	  -rd kit="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds"

$(TOP)/final.def: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP)/final.v: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.v $@

# Fill metal in the GDS alone, which the sign-off decks allow in the top cell.
# A layout whose fill keeps away from named nets gives its own rules and the
# wires of those nets (TOP_FILL_RULES, TOP_FILL_INPUTS, TOP_FILL_ARGS).
TOP_FILL_RULES ?= flow/riomar_eps/metal_fill.json
TOP_FILL_INPUTS ?=
TOP_FILL_ARGS ?=

$(TOP)/final.gds: $(TOP_RESULTS)/6_final.gds flow/common/metal_fill.py flow/riomar_eps/metal_fill.json $(TOP_FILL_RULES) \
  $(TOP_FILL_INPUTS)
	klayout -b -r flow/common/metal_fill.py -rd input=$< -rd output=$@ -rd rules=$(TOP_FILL_RULES) \
	  $(TOP_FILL_ARGS) 2>&1 | tee $(TOP)/metal_fill.log

# Check the filled GDS for antennas with a run-time copy of the kit's deck
# that counts a layer's area only while no diode is joined to the net below
# it. The kit's deck passes a gate as soon as any diode is on its net, also
# one that only a higher metal joins, so it misses the partition edges.
TOP_ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(TOP)/antenna_strict.lyrdb: $(TOP)/final.gds
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(TOP_ANTENNA_DECKS)'|" $(TOP_ANTENNA_DECKS)/antenna.drc > $(TOP)/antenna_strict.drc
	klayout -b -r $(TOP)/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=riomar_eps -rd report=$(abspath $@) \
	  2>&1 | tee $(TOP)/antenna_strict.log
	test -s $@

# Hand the spare cell list over with the layout
$(TOP)/views/riomar_eps_spares.txt: $(TOP)/spares_final.txt
	@mkdir -p $(@D)
	cp $< $@

antennas-riomar_eps: $(TOP)/antenna_strict.lyrdb

# Sign off the top, in full or with a few check groups (SIGNOFF_ONLY), and
# with options such as --release or --record (SIGNOFF_FLAGS)
signoff-riomar_eps: final-riomar_eps
	signoff run signoff/riomar_eps.toml $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) --out build/signoff/riomar_eps-only) \
	  -j $(SIGNOFF_JOBS)

# Draw each stage from its DEF
$(TOP)/%.png: $(TOP)/%.def flow/common/save_image.tcl
	LEFS="$(TOP_LEFS)" DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -no_splash -exit flow/common/save_image.tcl

# Reports after each stage
$(TOP)/%_cells.rpt: flow/common/report_cells.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_cells \
	  REPORT_STAGE=$(TOP_STAGE) REPORT_FILE=$(abspath $@)

$(TOP)/floorplan_cells.rpt: $(TOP_RESULTS)/2_floorplan.odb
$(TOP)/floorplan_cells.rpt: TOP_STAGE = 2_floorplan
$(TOP)/place_cells.rpt: $(TOP_RESULTS)/3_place.odb
$(TOP)/place_cells.rpt: TOP_STAGE = 3_place
$(TOP)/cts_cells.rpt: $(TOP_RESULTS)/4_cts.odb
$(TOP)/cts_cells.rpt: TOP_STAGE = 4_cts
$(TOP)/grt_cells.rpt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP)/grt_cells.rpt: TOP_STAGE = 5_1_grt
$(TOP)/route_cells.rpt: $(TOP_RESULTS)/5_route.odb
$(TOP)/route_cells.rpt: TOP_STAGE = 5_route
$(TOP)/final_cells.rpt: $(TOP_RESULTS)/6_final.odb
$(TOP)/final_cells.rpt: TOP_STAGE = 6_final

$(TOP)/%_timing.rpt: flow/common/report_timing.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing \
	  TIMING_STAGE=$(TOP_STAGE) TIMING_REPORT=$(abspath $@)

$(TOP)/place_timing.rpt: $(TOP_RESULTS)/3_place.odb
$(TOP)/place_timing.rpt: TOP_STAGE = 3_place
$(TOP)/cts_timing.rpt: $(TOP_RESULTS)/4_cts.odb
$(TOP)/cts_timing.rpt: TOP_STAGE = 4_cts
$(TOP)/grt_timing.rpt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP)/grt_timing.rpt: TOP_STAGE = 5_1_grt
$(TOP)/route_timing.rpt: $(TOP_RESULTS)/5_route.odb
$(TOP)/route_timing.rpt: TOP_STAGE = 5_route
$(TOP)/final_timing.rpt: $(TOP_RESULTS)/6_final.odb
$(TOP)/final_timing.rpt: TOP_STAGE = 6_final

# Report the core clock's arrival by register group, and its insertion and skew
$(TOP)/%_clock.rpt: flow/riomar_eps/clock_report.tcl flow/riomar_eps/clock_latency.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/riomar_eps/clock_report.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_clock \
	  REPORT_STAGE=$(TOP_STAGE) REPORT_FILE=$(abspath $@)

$(TOP)/cts_clock.rpt: $(TOP_RESULTS)/4_cts.odb
$(TOP)/cts_clock.rpt: TOP_STAGE = 4_cts
$(TOP)/grt_clock.rpt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP)/grt_clock.rpt: TOP_STAGE = 5_1_grt
$(TOP)/route_clock.rpt: $(TOP_RESULTS)/5_route.odb
$(TOP)/route_clock.rpt: TOP_STAGE = 5_route
$(TOP)/final_clock.rpt: $(TOP_RESULTS)/6_final.odb
$(TOP)/final_clock.rpt: TOP_STAGE = 6_final

# List the spare cells and measure every cell's distance to the nearest group
$(TOP)/spares_%.txt: flow/common/spare_list.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/spare_list.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_spare_list \
	  REPORT_STAGE=$(TOP_STAGE) SPARE_LIST=$(abspath $@)

$(TOP)/spares_%.rpt: $(TOP)/spares_%.txt flow/common/spare_distance.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/spare_distance.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_spare_distance \
	  REPORT_STAGE=$(TOP_STAGE) SPARE_LIST=$(abspath $<) REPORT_FILE=$(abspath $@)

$(TOP)/spares_place.txt: $(TOP_RESULTS)/3_place.odb
$(TOP)/spares_place.txt $(TOP)/spares_place.rpt: TOP_STAGE = 3_place
$(TOP)/spares_final.txt: $(TOP_RESULTS)/6_final.odb
$(TOP)/spares_final.txt $(TOP)/spares_final.rpt: TOP_STAGE = 6_final

# Check that every cell is on its supplies
$(TOP)/final_supply.rpt: $(TOP_RESULTS)/6_final.odb flow/common/supply_check.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/supply_check.tcl RUN_LOG_NAME_STEM=6_final_supply \
	  SUPPLY_STAGE=6_final SUPPLY_REPORT=$(abspath $@)

# Check that the partition edges kept their diodes through routing and repair
$(TOP)/final_antennas.rpt: $(TOP_RESULTS)/6_final.odb flow/riomar_eps/antenna_check.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/riomar_eps/antenna_check.tcl RUN_LOG_NAME_STEM=6_final_antennas \
	  REPORT_STAGE=6_final REPORT_FILE=$(abspath $@)

$(TOP)/scan_chains.rpt: $(TOP_RESULTS)/3_place.odb flow/common/scan_trace.tcl flow/common/clock_source.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_trace.tcl RUN_LOG_NAME_STEM=3_place_scan \
	  REPORT_STAGE=3_place REPORT_FILE=$(abspath $@)

# Find the supply taps on the top grid for the IR analysis
$(TOP)/power_taps.rpt: $(TOP_RESULTS)/2_floorplan.odb flow/riomar_eps/power_taps.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/riomar_eps/power_taps.tcl RUN_LOG_NAME_STEM=2_floorplan_taps \
	  REPORT_STAGE=2_floorplan REPORT_FILE=$(abspath $@)

# Route the placed top globally, and count what crosses the centre column
$(TOP)/congestion.rpt: $(TOP_RESULTS)/3_place.odb flow/riomar_eps/congestion.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/riomar_eps/congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion \
	  REPORT_STAGE=3_place REPORT_FILE=$(abspath $@)

$(TOP)/grt_congestion.rpt: $(TOP_RESULTS)/5_1_grt.odb flow/riomar_eps/congestion.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/riomar_eps/congestion.tcl RUN_LOG_NAME_STEM=5_1_grt_congestion \
	  REPORT_STAGE=5_1_grt REPORT_FILE=$(abspath $@)

# Check the placed top's constraints and taps. Views other than the routed
# partition's are linked where the sign-off configuration looks for them.
TOP_EARLY := $(TOP)/early
early-riomar_eps: $(TOP)/placed.def $(TOP_VIEWS)
ifeq ($(abspath $(TOP_PART_VIEWS)),$(abspath $(or $(PART_VIEWS),build/eps_part/views)))
	signoff run signoff/riomar_eps.toml --early $(TOP)/placed.def
else
	@mkdir -p $(TOP_EARLY)/eps_part/views $(TOP_EARLY)/riomar_eps
	ln -sf $(abspath $(TOP_VIEWS)) $(TOP_EARLY)/eps_part/views/
	ln -sf $(abspath $(TOP)/synth.v $(TOP)/placed.def) $(TOP_EARLY)/riomar_eps/
	signoff run signoff/riomar_eps.toml -D build=$(TOP_EARLY) --early $(TOP)/placed.def
endif

clean-riomar_eps:
	rm -rf $(TOP)

clean: clean-riomar_eps
