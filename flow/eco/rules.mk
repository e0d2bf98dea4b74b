# Release 1.1: metal-only change of the top

ECO_SOURCE ?= $(ECO)/source
ECO_PATCHES ?= eco/bench.patch eco/design.patch eco/status.patch
ECO_FROZEN_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)

.PHONY: eco eco-source eco-synth eco-patch eco-timing
eco: eco-synth eco-patch eco-timing equiv-eco
eco-source: $(ECO_SOURCE)/design.json

# Copy the frozen sources and apply the change to the copy
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) $(ECO_FROZEN_SOURCES) flow/eco/source.py | build/.made
	python3 flow/eco/source.py --out $(ECO_SOURCE) --patches $(ECO_PATCHES)

# Synthesize the changed top as the release was synthesized, against the
# partition's timing view of the 1.0 layout
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.v: $(ECO_SOURCE)/design.json $(TOP_SDC) $(TOP_PART_VIEWS)/eps_part_slow.lib tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_TOP)
	@echo "synthesis: riomar_eps 1.1"
	$(call synthesize,riomar_eps,$(abspath $@),$(abspath $(ECO_TOP)/synth_reports),$(abspath $(TOP_SDC)),$(abspath $(ECO_TOP_RTL)),$(TOP_LIBERTY),$(PLATFORM_DIR)/lef/sg13g2_tech.lef) \
	  2>&1 | tee $(ECO_TOP)/synth.log

# Connect the change on the top's spare cells in the routed 1.0 database, and
# leave the changed nets unrouted
ECO_START_DB := $(TOP_RESULTS)/6_final.odb
ECO_SPARES := $(ECO_TOP)/release-1.0/riomar_eps_spares.txt
ECO_TOP_RUN = $(TOP_ORFS) run LOG_DIR=$(abspath $(ECO_TOP)/logs)
ECO_PATCH_OUTPUTS := $(addprefix $(ECO_TOP)/,patched.odb patched.def patched.v changed_nets.txt patch_spares.txt)

eco-patch: $(ECO_TOP)/patched.odb

# List the spare cells of release 1.0 as the hand-off lists them, since the
# hand-off of release 1.1 leaves out the used ones
$(ECO_SPARES): $(TOP_RESULTS)/6_final.odb $(TOP)/final.def $(HANDOFF_PART)/eps_part_spares.txt flow/handoff/spare_table.tcl
	@mkdir -p $(@D)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/spare_table.tcl RUN_LOG_NAME_STEM=eco_spares_1.0 \
	  SPARE_TABLE=$(abspath $@) SPARE_PARTITION_TABLE=$(abspath $(HANDOFF_PART)/eps_part_spares.txt) \
	  SPARE_PARTITION_MASTER=eps_part SPARE_DEF=$(abspath $(TOP)/final.def)

$(ECO_PATCH_OUTPUTS) &: $(ECO_START_DB) $(ECO_SPARES) flow/eco/patch.tcl flow/eco/blocked_spares.txt
	@mkdir -p $(ECO_TOP)
	@echo "eco patch: riomar_eps"
	$(ECO_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco/patch.tcl RUN_LOG_NAME_STEM=patch \
	  ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_SPARES=$(abspath $(ECO_SPARES)) \
	  ECO_BLOCKED_SPARES=$(abspath flow/eco/blocked_spares.txt) \
	  ECO_DB=$(abspath $(ECO_TOP)/patched.odb) ECO_DEF=$(abspath $(ECO_TOP)/patched.def) \
	  ECO_NETLIST=$(abspath $(ECO_TOP)/patched.v) ECO_NETS=$(abspath $(ECO_TOP)/changed_nets.txt) \
	  ECO_REPORT=$(abspath $(ECO_TOP)/patch_spares.txt)

# Estimate the changed paths from placement in function mode, before and after the patch
ECO_TIMING_RUN = $(ECO_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl TIMING_SDC=$(abspath constraints/riomar_eps_func.sdc) \
  TIMING_SPARES=$(abspath $(ECO_TOP)/patch_spares.txt)

eco-timing: $(ECO_TOP)/patch_timing.rpt

$(ECO_TOP)/patch_timing_1.0.rpt $(ECO_TOP)/patch_timing.rpt &: $(ECO_TOP)/patched.odb flow/eco/timing.tcl \
  $(wildcard constraints/riomar_eps_*.sdc)
	@echo "eco timing: riomar_eps 1.0 and patched"
	$(ECO_TIMING_RUN) RUN_LOG_NAME_STEM=timing_1.0 TIMING_LABEL="1.0" \
	  TIMING_DB=$(abspath $(ECO_START_DB)) TIMING_REPORT=$(abspath $(ECO_TOP)/patch_timing_1.0.rpt)
	$(ECO_TIMING_RUN) RUN_LOG_NAME_STEM=timing TIMING_LABEL="patched" \
	  TIMING_DB=$(abspath $(ECO_TOP)/patched.odb) TIMING_REPORT=$(abspath $(ECO_TOP)/patch_timing.rpt)

# Routing of the change
#
# The logic patch leaves the patched database and DEF of the top and the list
# of nets whose connections it changed, one name a line as the DEF writes it.
# Only those nets are routed, in a session read from the DEF, and their
# wiring is spliced into the patched DEF and database. The GDS is streamed
# and filled as for 1.0.
ECO_PATCHED_ODB ?= $(ECO_TOP)/patched.odb
ECO_PATCHED_DEF ?= $(ECO_TOP)/patched.def
ECO_CHANGED_NETS ?= $(ECO_TOP)/changed_nets.txt
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/riomar_eps/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP) \
  TOP_PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) $(PNR_FLOW_ARGS)

include $(TOOLS_DIR)eco.mk

.PHONY: eco-route eco-gds eco-layout
eco-route: $(ECO_TOP)/final.def $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP)/untouched_nets.rpt $(ECO_TOP)/route_check.rpt
eco-gds: $(ECO_TOP)/final.gds $(ECO_TOP)/base_layers.rpt
eco-layout: eco-route eco-gds

# Route the changed nets with every other net held as special wiring
$(ECO_TOP)/routed_nets.def: $(ECO_PATCHED_DEF) $(ECO_CHANGED_NETS) flow/eco/route_nets.tcl \
  flow/common/fastroute.tcl $(TOP_GRT_FLOW) flow/riomar_eps/config.mk
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_nets.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_PATCHED_DEF=$(abspath $(ECO_PATCHED_DEF)) ECO_CHANGED_NETS=$(abspath $(ECO_CHANGED_NETS)) \
	  ECO_ROUTED_DEF=$(abspath $@)

# Put their wiring in place of the patched entries
$(ECO_TOP_RESULTS)/6_final.def: $(ECO_PATCHED_DEF) $(ECO_TOP)/routed_nets.def $(ECO_CHANGED_NETS) \
  flow/eco/splice_nets.py flow/eco/def_nets.py
	@mkdir -p $(@D)
	python3 flow/eco/splice_nets.py --patched $(ECO_PATCHED_DEF) --routed $(ECO_TOP)/routed_nets.def \
	  --nets $(ECO_CHANGED_NETS) --out $@ --report $(ECO_TOP)/wire_length.rpt

$(ECO_TOP)/final.def: $(ECO_TOP_RESULTS)/6_final.def
	cp $< $@

# Rewire the patched database, and check that it writes the spliced DEF
$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_PATCHED_ODB) $(ECO_TOP_RESULTS)/6_final.def $(ECO_CHANGED_NETS) \
  flow/eco/write_database.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/write_database.tcl RUN_LOG_NAME_STEM=eco_database \
	  ECO_PATCHED_ODB=$(abspath $(ECO_PATCHED_ODB)) ECO_CHANGED_NETS=$(abspath $(ECO_CHANGED_NETS)) \
	  ECO_FINAL_DEF=$(abspath $(ECO_TOP_RESULTS)/6_final.def) ECO_FINAL_ODB=$(abspath $@) \
	  ECO_CHECK_DEF=$(abspath $(ECO_TOP_RESULTS)/6_final_odb.def)
	cmp <(sed -n '/^VERSION/,$$p' $(ECO_TOP_RESULTS)/6_final.def) <(sed -n '/^VERSION/,$$p' $(ECO_TOP_RESULTS)/6_final_odb.def)
	@echo "eco database: writes the spliced DEF"

# Compare every other net, the cells and the supply wiring with 1.0
$(ECO_TOP)/untouched_nets.rpt: $(TOP)/final.def $(ECO_TOP)/final.def $(ECO_CHANGED_NETS) \
  flow/eco/compare_nets.py flow/eco/def_nets.py
	python3 flow/eco/compare_nets.py --before $(TOP)/final.def --after $(ECO_TOP)/final.def \
	  --nets $(ECO_CHANGED_NETS) --report $@

# Check the layer limit, the router's rules, the wiring and antennas
$(ECO_TOP)/route_check.rpt: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_CHANGED_NETS) flow/eco/check_route.tcl \
  $(PNR_WIRING_CHECK)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/check_route.tcl RUN_LOG_NAME_STEM=eco_check \
	  ECO_FINAL_ODB=$(abspath $<) ECO_CHANGED_NETS=$(abspath $(ECO_CHANGED_NETS)) \
	  ECO_DRC_REPORT=$(abspath $(ECO_TOP)/route_drc.rpt) ECO_ANTENNA_REPORT=$(abspath $(ECO_TOP)/route_antennas.rpt) \
	  ECO_WIRING_CHECK=$(PNR_WIRING_CHECK) ECO_CHECK_REPORT=$(abspath $@)

# Stream the DEF and merge the partitions and the SRAM as for 1.0
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.def $(TOP)/objects/eps_part_own.gds
	$(ECO_ORFS) do-gds

# Fill the metal layers again; the base layers keep their cells' shapes.
# The fill also keeps away from the nets of flow/eco/fill_keep_out.txt.
$(ECO_TOP)/final.gds: $(ECO_TOP_RESULTS)/6_final.gds flow/common/metal_fill.py flow/riomar_eps/metal_fill.json \
  flow/eco/metal_fill.json $(ECO_TOP)/fill_keep_out.tsv
	klayout -b -r flow/common/metal_fill.py -rd input=$< -rd output=$@ -rd rules=flow/eco/metal_fill.json \
	  -rd net_shapes=$(ECO_TOP)/fill_keep_out.tsv 2>&1 | tee $(ECO_TOP)/metal_fill.log

# Write the wires of the nets that fill keeps away from
$(ECO_TOP)/fill_keep_out.tsv: $(ECO_TOP)/final.def flow/eco/fill_keep_out.txt checks/net_shapes.tcl
	SHAPES_LEFS="$(TOP_LEFS)" SHAPES_DEF=$(ECO_TOP)/final.def SHAPES_NETS=flow/eco/fill_keep_out.txt SHAPES_OUT=$@ \
	  $(call timer_session,checks/net_shapes.tcl) > $(@:.tsv=.log) 2>&1
	test -s $@

# Compare every layer below Metal1 with the 1.0 GDS
$(ECO_TOP)/base_layers.rpt: $(TOP)/final.gds $(ECO_TOP)/final.gds flow/eco/base_xor.py
	klayout -b -r flow/eco/base_xor.py -rd before=$(TOP)/final.gds -rd after=$(ECO_TOP)/final.gds \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd threads=$(THREADS) -rd report=$@ 2>&1 | tee $(ECO_TOP)/base_xor.log

# Write the final netlist, which the own checks simulate
$(ECO_TOP)/final.v: $(ECO_TOP_RESULTS)/6_final.odb flow/eco/netlist.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/netlist.tcl RUN_LOG_NAME_STEM=eco_netlist ECO_NETLIST=$(abspath $@)

# Build release 1.1 from the 1.0 layout
.PHONY: final-eco signoff-eco checks-eco
final-eco: $(ECO_TOP)/synth.v $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/untouched_nets.rpt \
  $(ECO_TOP)/route_check.rpt $(ECO_TOP)/base_layers.rpt $(EQUIV_ECO_DIR)/equivalent

# Sign off release 1.1, in full or with a few check groups (SIGNOFF_ONLY)
signoff-eco: final-eco
	signoff run signoff/riomar_eps_eco.toml $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) --out build/signoff/riomar_eps_eco-only) \
	  -j $(SIGNOFF_JOBS)

# Run the own checks on release 1.1: those of 1.0 on its netlist and
# sign-off run, and the spare and track checks of the change
ECO_CHECK_ARGS = CHECKS=$(ECO)/checks CHECK_TOP_NETLIST=$(ECO_TOP)/final.v CHECK_RUN_TOP_NETLIST=$(ECO_TOP)/final.v \
  CHECK_TOP_DEF=$(ECO_TOP)/final.def CHECK_TOP_SIGNOFF=build/signoff/riomar_eps_eco FILL_GDS_riomar_eps=$(ECO_TOP)/final.gds \
  CHECK_PACKAGE=$(ECO_SOURCE)/rtl/eps_pkg.sv CHECK_BENCH=$(ECO_SOURCE)

checks-eco: | build/.made
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-spares eco-tracks || status=1; \
	$(MAKE) --no-print-directory status-skew status-skew-faults STATUS_SKEW=$(ECO)/checks/status_skew \
	  STATUS_SKEW_FAULTS=$(ECO)/checks/faults/status-skew || status=1; \
	exit $$status

# Spare cells of the changed top
#
# The check holds the top's spares to the hand-off list, finds the used ones
# by their connections, and measures every standard cell against the groups
# that keep an unused gate or flop. Every input of an unused spare must stay
# on a tie cell. Give another layout with ECO_TOP_DEF.
ECO_TOP_DEF ?= $(ECO)/riomar_eps/final.def
ECO_LEFS = $(TOP_LEFS)
ECO_SPARE_LIST ?= $(ECO_SPARES)
ECO_SPARE_LIMIT ?= 150
ECO_CHECKS ?= $(ECO)/checks

.PHONY: eco-spares eco-tracks eco-spares-faults

eco-spares: | build/.made
	$(call need,eco spares,$(ECO_TOP_DEF) $(ECO_LEFS) $(ECO_SPARE_LIST))
	@mkdir -p $(ECO_CHECKS)
	@echo "eco spares: spare cells of $(ECO_TOP_DEF)"
	@ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_TOP_DEF) ECO_SPARE_LIST=$(ECO_SPARE_LIST) ECO_SPARE_LIMIT=$(ECO_SPARE_LIMIT) \
	  ECO_SPARE_REPORT=$(ECO_CHECKS)/spares.rpt $(call timer_session,flow/eco/spare_check.tcl) 2>&1 \
	  | tee $(ECO_CHECKS)/spares.log; \
	  $(call judge,eco spares,$(ECO_CHECKS)/spares.log,eco spares: PASS,$(ECO_CHECKS)/spares.verdict)
	@cat $(ECO_CHECKS)/spares.verdict

# Free tracks over the used groups and over the untouched groups that serve
# the cells farthest from any group, from Metal1 up to ECO_TRACK_TOP
ECO_TRACK_GROUPS ?= 10
ECO_TRACK_TOP ?= TopMetal1

eco-tracks: | build/.made
	$(call need,eco tracks,$(ECO_TOP_DEF) $(ECO_LEFS))
	@mkdir -p $(ECO_CHECKS)
	@echo "eco tracks: free tracks over the spare groups of $(ECO_TOP_DEF)"
	@ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_TOP_DEF) ECO_TRACK_GROUPS=$(ECO_TRACK_GROUPS) ECO_TRACK_TOP=$(ECO_TRACK_TOP) \
	  ECO_TRACK_REPORT=$(ECO_CHECKS)/tracks.rpt $(call timer_session,flow/eco/spare_tracks.tcl) 2>&1 \
	  | tee $(ECO_CHECKS)/tracks.log; \
	  $(call judge,eco tracks,$(ECO_CHECKS)/tracks.log,eco tracks: PASS,$(ECO_CHECKS)/tracks.verdict)
	@cat $(ECO_CHECKS)/tracks.verdict

# Faults that the spare check must catch
#
# Each fault is planted in a copy of the release layout, whose spares are all
# unused. A fault target passes only when the check fails with the expected words.
ECO_FAULTS := $(ECO_CHECKS)/faults
ECO_FAULT_DEF ?= $(TOP)/final.def
ECO_FAULT_TARGETS := eco-fault-untied eco-fault-floating eco-fault-area eco-fault-moved
SPARE_EDIT = python3 flow/eco/spare_edit.py

.PHONY: $(ECO_FAULT_TARGETS)

eco-spares-faults: | build/.made
	@failed=0; \
	for target in $(ECO_FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-spares-faults: $$failed of $(words $(ECO_FAULT_TARGETS)) faults not caught"; exit 1; fi; \
	echo "eco-spares-faults: all $(words $(ECO_FAULT_TARGETS)) faults caught"

# Run the spare check on a planted layout: $(call eco_expect_failure,fault,layout,expected words)
eco_expect_failure = $(MAKE) --no-print-directory eco-spares ECO_TOP_DEF=$(2) ECO_CHECKS=$(ECO_FAULTS)/$(1) \
  > $(ECO_FAULTS)/$(1).log 2>&1; \
  status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(ECO_FAULTS)/$(1).log; then \
    echo "$(1): PASS caught, $$(grep -m1 '$(3)' $(ECO_FAULTS)/$(1).log)"; \
  else echo "$(1): FAIL not caught, see $(ECO_FAULTS)/$(1).log"; exit 1; fi

# Cut one input of an unused NAND from its tie cell
eco-fault-untied:
	@mkdir -p $(ECO_FAULTS)
	@$(SPARE_EDIT) cut $(ECO_FAULT_DEF) $(ECO_FAULTS)/untied.def
	@$(call eco_expect_failure,$@,$(ECO_FAULTS)/untied.def,of an unused spare is not tied (open))

# Load a NAND's output and leave one of its inputs open
eco-fault-floating:
	@mkdir -p $(ECO_FAULTS)
	@$(SPARE_EDIT) cut --load $(ECO_FAULT_DEF) $(ECO_FAULTS)/floating.def
	@$(call eco_expect_failure,$@,$(ECO_FAULTS)/floating.def,of a used spare has no driver (open))

# Use every cell of two neighbouring groups of the south strip, spare_0_7_1
# and spare_0_8_1, so that the cells between them lose their nearest groups
ECO_FAULT_AREA ?= 1470,235,1700,265

eco-fault-area:
	@mkdir -p $(ECO_FAULTS)
	@$(SPARE_EDIT) use-area --box $(ECO_FAULT_AREA) $(ECO_FAULT_DEF) $(ECO_FAULTS)/area.def
	@$(call eco_expect_failure,$@,$(ECO_FAULTS)/area.def,cells beyond $(ECO_SPARE_LIMIT) um of a group)

# Move one spare by a site, which a metal-only change never does
eco-fault-moved:
	@mkdir -p $(ECO_FAULTS)
	@$(SPARE_EDIT) shift $(ECO_FAULT_DEF) $(ECO_FAULTS)/moved.def
	@$(call eco_expect_failure,$@,$(ECO_FAULTS)/moved.def,the hand-off list has)
