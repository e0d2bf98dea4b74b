# Partition eps_part

PART := build/eps_part
PART_RESULTS := $(PART)/results/ihp-sg13g2/eps_part/base
PART_VIEWS := $(PART)/views
PART_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/eps_part.json"))["files"])')
PART_SDC ?= constraints/eps_part_flow.sdc
PART_VIEW_SDC ?= constraints/eps_part_views.sdc
PART_CONFIG ?= flow/eps_part/config.mk
PART_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/$(SRAM)_slow_1p08V_125C.lib
PART_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PART_CONFIG)) WORK_HOME=$(CURDIR)/$(PART) \
  SDC_FILE=$(abspath $(PART_SDC)) SYNTH_NETLIST_FILES=$(abspath $(PART)/synth.v) $(PNR_FLOW_ARGS)
PART_RUN = $(PART_ORFS) run

# Scripts that each stage reads
PART_FLOORPLAN_FLOW := $(sort flow/eps_part/config.mk $(PART_CONFIG)) flow/eps_part/macro_place.tcl flow/eps_part/pins.tcl \
  flow/eps_part/pdn.tcl flow/common/scan_swap.tcl flow/common/clock_source.tcl flow/common/make_tracks.tcl
PART_PLACE_FLOW := flow/common/scan_stitch.tcl flow/common/clock_source.tcl
PART_SPARE_FLOW := flow/common/spare_cells.tcl flow/common/supply_check.tcl
PART_CTS_FLOW := flow/common/cts_repair.tcl
PART_GRT_FLOW := flow/common/fastroute.tcl flow/common/route_adjustment.tcl
PART_ROUTE_FLOW := flow/common/decap.tcl

.PHONY: synth-eps_part floorplan-eps_part place-eps_part spares-eps_part cts-eps_part grt-eps_part \
  route-eps_part final-eps_part views-eps_part signoff-eps_part clean-eps_part
synth-eps_part: $(PART)/synth.v
floorplan-eps_part: $(PART_RESULTS)/2_floorplan.odb $(PART)/floorplan_cells.rpt
spares-eps_part: $(PART_RESULTS)/3_6_spares.odb $(PART)/spares_place.rpt
place-eps_part: floorplan-eps_part spares-eps_part $(PART_RESULTS)/3_place.odb $(PART)/place.png \
  $(PART)/place_timing.rpt $(PART)/place_cells.rpt $(PART)/scan_chains.rpt
cts-eps_part: $(PART_RESULTS)/4_cts.odb $(PART)/cts_timing.rpt
grt-eps_part: $(PART_RESULTS)/5_1_grt.odb $(PART)/grt_timing.rpt
route-eps_part: $(PART_RESULTS)/5_route.odb $(PART)/route_timing.rpt $(PART)/route_cells.rpt
final-eps_part: $(PART)/final.def $(PART)/final.gds $(PART)/final.v $(PART)/final_timing.rpt \
  $(PART)/final_cells.rpt $(PART)/spares_final.rpt $(PART)/final.png $(PART)/scan_chains.rpt
views-eps_part: final-eps_part $(PART_VIEWS)/eps_part.lef $(PART_VIEWS)/eps_part.gds $(PART_VIEWS)/eps_part_spares.txt \
  $(foreach corner,slow typ fast,$(PART_VIEWS)/eps_part_$(corner).lib) $(PART)/views_check.rpt

.PHONY: route final views
route: route-eps_part
final: final-eps_part
views: views-eps_part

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

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(PART_FLOORPLAN_FLOW)
	$(PART_ORFS) do-floorplan
	$(PART_ORFS) 2_1_floorplan.odb.def 2_2_floorplan_macro.odb.def 2_3_floorplan_tapcell.odb.def 2_floorplan.odb.def

$(PART_RESULTS)/3_5_place_dp.odb: $(PART_RESULTS)/2_floorplan.odb $(PART_PLACE_FLOW)
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(PART_ORFS) 3_3_place_gp.odb.def 3_4_place_resized.odb.def 3_5_place_dp.odb.def

# Add the spare groups to the placed design, which then stands as the placement result
$(PART_RESULTS)/3_6_spares.odb: $(PART_RESULTS)/3_5_place_dp.odb $(PART_SPARE_FLOW)
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/spare_cells.tcl RUN_LOG_NAME_STEM=3_6_spares \
	  SPARE_SOURCE=3_5_place_dp SPARE_SDC=3_place.sdc SPARE_RESULT=3_6_spares
	$(PART_ORFS) 3_6_spares.odb.def

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_6_spares.odb
	cp $< $@
	$(PART_ORFS) 3_place.odb.def 3_place.odb.v
	cp $(PART_RESULTS)/3_place.odb.def $(PART)/placed.def
	cp $(PART_RESULTS)/3_place.odb.v $(PART)/placed.v

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_CTS_FLOW)
	$(PART_ORFS) do-cts
	$(PART_ORFS) 4_cts.odb.def

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(PART_GRT_FLOW)
	$(PART_ORFS) do-5_1_grt
	$(PART_ORFS) 5_1_grt.odb.def

# Place decap, route in detail and repair antennas
$(PART_RESULTS)/5_2_route.odb: $(PART_RESULTS)/5_1_grt.odb $(PART_ROUTE_FLOW)
	$(PART_ORFS) do-5_2_route
	$(PART_ORFS) 5_2_route.odb.def

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_2_route.odb
	$(PART_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(PART_ORFS) 5_route.odb.def

# Fill metal, write the final database, netlist and parasitics, and merge the GDS
$(PART_RESULTS)/6_1_fill.odb: $(PART_RESULTS)/5_route.odb
	$(PART_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(PART_ORFS) 6_1_fill.odb.def

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/6_1_fill.odb
	$(PART_ORFS) do-6_final.sdc do-6_report

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_ORFS) do-gds

$(PART)/final.def: $(PART_RESULTS)/6_final.odb
	cp $(PART_RESULTS)/6_final.def $@

$(PART)/final.v: $(PART_RESULTS)/6_final.odb
	cp $(PART_RESULTS)/6_final.v $@

# Fill metal in the GDS alone, which the sign-off decks allow in the top cell.
# The TopMetal2 fill keeps out of the lanes where the top's straps cross the
# partition, so it is redone when the top's outline or grid changes.
# Fill also keeps away from the nets of flow/eps_part/fill_keep_out.txt,
# whose wires are read from the final DEF.
#
# A grade with wider straps of the top passes their width and its own list
# of nets (PART_FILL_ARGS, PART_FILL_KEEP_OUT).
PART_FILL_KEEP_OUT ?= flow/eps_part/fill_keep_out.txt
PART_FILL_ARGS ?=
PART_FILL_INPUTS ?=

$(PART)/final.gds: $(PART_RESULTS)/6_final.gds flow/common/metal_fill.py flow/eps_part/metal_fill.json \
  flow/riomar_eps/config.mk flow/riomar_eps/pdn.tcl $(PART)/fill_keep_out.tsv $(PART_FILL_INPUTS)
	klayout -b -r flow/common/metal_fill.py -rd input=$< -rd output=$@ -rd rules=flow/eps_part/metal_fill.json \
	  -rd net_shapes=$(PART)/fill_keep_out.tsv $(PART_FILL_ARGS) 2>&1 | tee $(PART)/metal_fill.log

# Write the wires of the nets that fill keeps away from
$(PART)/fill_keep_out.tsv: $(PART)/final.def $(PART_FILL_KEEP_OUT) checks/net_shapes.tcl
	SHAPES_LEFS="$(PART_LEFS)" SHAPES_DEF=$(PART)/final.def SHAPES_NETS=$(PART_FILL_KEEP_OUT) SHAPES_OUT=$@ \
	  $(call timer_session,checks/net_shapes.tcl) > $(@:.tsv=.log) 2>&1
	test -s $@

# Write a timing view for each corner in a session of its own, so that no
# view takes another corner's delays, and the abstract with the typical one
PART_VIEW_RUN = $(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl VIEW_STAGE=6_final \
  VIEW_SDC=$(abspath $(PART_VIEW_SDC))

$(PART_VIEWS)/eps_part_slow.lib $(PART_VIEWS)/eps_part_fast.lib: $(PART_VIEWS)/eps_part_%.lib: \
  $(PART_RESULTS)/6_final.odb $(PART_VIEW_SDC) flow/common/write_views.tcl
	@mkdir -p $(PART_VIEWS)
	$(PART_VIEW_RUN) RUN_LOG_NAME_STEM=views_$* CORNERS=$* VIEW_LIB=$(abspath $@)

$(PART_VIEWS)/eps_part_typ.lib $(PART_VIEWS)/eps_part.lef &: \
  $(PART_RESULTS)/6_final.odb $(PART_VIEW_SDC) flow/common/write_views.tcl
	@mkdir -p $(PART_VIEWS)
	$(PART_VIEW_RUN) RUN_LOG_NAME_STEM=views_typ CORNERS=typ VIEW_LIB=$(abspath $(PART_VIEWS)/eps_part_typ.lib) \
	  VIEW_LEF=$(abspath $(PART_VIEWS)/eps_part.lef)

$(PART_VIEWS)/eps_part.gds: $(PART)/final.gds
	@mkdir -p $(PART_VIEWS)
	cp $< $@

$(PART_VIEWS)/eps_part_spares.txt: $(PART)/spares_final.txt
	@mkdir -p $(PART_VIEWS)
	cp $< $@

# Hold the abstract and the timing views to the layout
PART_VIEW_LIBS := $(foreach corner,slow typ fast,$(PART_VIEWS)/eps_part_$(corner).lib)

$(PART)/views_check.rpt: $(PART_VIEWS)/eps_part.lef $(PART_VIEW_LIBS) flow/common/check_views.tcl
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/check_views.tcl RUN_LOG_NAME_STEM=views_check VIEW_STAGE=6_final \
	  VIEW_LEF=$(abspath $(PART_VIEWS)/eps_part.lef) VIEW_LIBS="$(abspath $(PART_VIEW_LIBS))" \
	  VIEW_SUPPLY_LAYER=TopMetal1 VIEW_OBS_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	  REPORT_FILE=$(abspath $@)

# Sign off the partition, in full or with a few check groups (SIGNOFF_ONLY), and
# with options such as --release or --record (SIGNOFF_FLAGS)
signoff-eps_part: final-eps_part views-eps_part
	signoff run signoff/eps_part.toml $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) --out build/signoff/eps_part-only) \
	  -j $(SIGNOFF_JOBS)

# Pictures
part_picture = LEFS="$(PART_LEFS)" DEF=$(1) IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
  $(VIEWER) -no_init -no_splash -exit flow/common/save_image.tcl

$(PART)/place.png: $(PART_RESULTS)/3_place.odb flow/common/save_image.tcl
	$(call part_picture,$(PART)/placed.def,$@)

$(PART)/final.png: $(PART)/final.def flow/common/save_image.tcl
	$(call part_picture,$<,$@)

# Report timing at the slow and fast corners after each stage
$(PART)/%_timing.rpt: flow/common/report_timing.tcl
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=$(PART_STAGE)_timing \
	  TIMING_STAGE=$(PART_STAGE) TIMING_REPORT=$(abspath $@)

$(PART)/place_timing.rpt: $(PART_RESULTS)/3_place.odb
$(PART)/place_timing.rpt: PART_STAGE = 3_place
$(PART)/cts_timing.rpt: $(PART_RESULTS)/4_cts.odb
$(PART)/cts_timing.rpt: PART_STAGE = 4_cts
$(PART)/grt_timing.rpt: $(PART_RESULTS)/5_1_grt.odb
$(PART)/grt_timing.rpt: PART_STAGE = 5_1_grt
$(PART)/route_timing.rpt: $(PART_RESULTS)/5_route.odb
$(PART)/route_timing.rpt: PART_STAGE = 5_route
$(PART)/final_timing.rpt: $(PART_RESULTS)/6_final.odb
$(PART)/final_timing.rpt: PART_STAGE = 6_final

# Count cells by class after each stage
$(PART)/%_cells.rpt: flow/common/report_cells.tcl
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl RUN_LOG_NAME_STEM=$(PART_STAGE)_cells \
	  REPORT_STAGE=$(PART_STAGE) REPORT_FILE=$(abspath $@)

$(PART)/floorplan_cells.rpt: $(PART_RESULTS)/2_floorplan.odb
$(PART)/floorplan_cells.rpt: PART_STAGE = 2_floorplan
$(PART)/place_cells.rpt: $(PART_RESULTS)/3_place.odb
$(PART)/place_cells.rpt: PART_STAGE = 3_place
$(PART)/route_cells.rpt: $(PART_RESULTS)/5_route.odb
$(PART)/route_cells.rpt: PART_STAGE = 5_route
$(PART)/final_cells.rpt: $(PART_RESULTS)/6_final.odb
$(PART)/final_cells.rpt: PART_STAGE = 6_final

$(PART)/scan_chains.rpt: $(PART_RESULTS)/3_place.odb flow/common/scan_trace.tcl flow/common/clock_source.tcl
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/scan_trace.tcl RUN_LOG_NAME_STEM=3_place_scan \
	  REPORT_STAGE=3_place REPORT_FILE=$(abspath $@)

# List the spare cells and measure every cell's distance to the nearest group
$(PART)/spares_%.txt: flow/common/spare_list.tcl
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/spare_list.tcl RUN_LOG_NAME_STEM=$(PART_STAGE)_spare_list \
	  REPORT_STAGE=$(PART_STAGE) SPARE_LIST=$(abspath $@)

$(PART)/spares_%.rpt: $(PART)/spares_%.txt flow/common/spare_distance.tcl
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/spare_distance.tcl RUN_LOG_NAME_STEM=$(PART_STAGE)_spare_distance \
	  REPORT_STAGE=$(PART_STAGE) SPARE_LIST=$(abspath $<) REPORT_FILE=$(abspath $@)

$(PART)/spares_place.txt: $(PART_RESULTS)/3_6_spares.odb
$(PART)/spares_place.txt $(PART)/spares_place.rpt: PART_STAGE = 3_6_spares
$(PART)/spares_final.txt: $(PART_RESULTS)/6_final.odb
$(PART)/spares_final.txt $(PART)/spares_final.rpt: PART_STAGE = 6_final

clean-eps_part:
	rm -rf $(PART)

clean: clean-eps_part
