# 2.4 GS/s grade: release 1.1's function laid out afresh at 150 MHz

GRADE := build/2g4
GRADE_PERIOD := 6.666
GRADE_SOURCE := $(GRADE)/source
GRADE_PATCHES := eco/bench.patch eco/design.patch eco/status.patch $(wildcard eco/grade_2g4.patch)
GRADE_PART := $(GRADE)/eps_part
GRADE_TOP := $(GRADE)/riomar_eps
GRADE_TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(GRADE_PART)/views/eps_part.lef

# Copy the frozen sources, apply release 1.1 and the grade's patch, and
# describe the copy at the grade's period
$(GRADE_SOURCE)/design.json $(GRADE_SOURCE)/designs/eps_part.json &: $(GRADE_PATCHES) $(ECO_FROZEN_SOURCES) \
  designs/eps_part.json flow/eco/source.py flow/grade/design.py | build/.made
	python3 flow/eco/source.py --out $(GRADE_SOURCE) --patches $(GRADE_PATCHES)
	python3 flow/grade/design.py --source $(GRADE_SOURCE) --period $(GRADE_PERIOD)

# Run a target of either level's flow on the grade's folders, sources and constraints
grade_files = $(shell python3 -c 'import json; print(*json.load(open("$(1)"))["files"])')
GRADE_PART_RTL = $(call grade_files,$(GRADE_SOURCE)/designs/eps_part.json)
GRADE_TOP_RTL = $(filter-out $(filter-out %/eps_pkg.sv,$(GRADE_PART_RTL)),$(call grade_files,$(GRADE_SOURCE)/design.json))
GRADE_MAKE = $(MAKE) --no-print-directory PART=$(GRADE_PART) TOP=$(GRADE_TOP) \
  PART_CONFIG=flow/grade/eps_part.mk TOP_CONFIG=flow/grade/riomar_eps.mk \
  PART_SDC=constraints/eps_part_2g4_flow.sdc PART_VIEW_SDC=constraints/eps_part_2g4_views.sdc \
  TOP_SDC=constraints/riomar_eps_2g4_flow.sdc TOP_PART_VIEWS=$(GRADE_PART)/views \
  PART_RTL="$(GRADE_PART_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
  PART_FILL_KEEP_OUT=$(GRADE_PART_KEEP_OUT) PART_FILL_INPUTS=flow/grade/riomar_eps.mk \
  PART_FILL_ARGS="-rd strap_width=$(GRADE_STRAP_WIDTH) -rd keep_out_nets=$(GRADE_PART_KEEP_OUT)" \
  TOP_FILL_RULES=flow/grade/riomar_eps_fill.json TOP_FILL_INPUTS=$(GRADE_TOP)/fill_keep_out.tsv \
  TOP_FILL_ARGS="-rd net_shapes=$(GRADE_TOP)/fill_keep_out.tsv"

# Power grid
#
# The top's TopMetal2 straps are TOP_STRAP_WIDTH wide (flow/grade/riomar_eps.mk),
# and the partitions' TopMetal2 fill keeps out of the wider lanes, so the
# partition's fill follows that file.
GRADE_STRAP_WIDTH := $(shell sed -n 's/^export TOP_STRAP_WIDTH = //p' flow/grade/riomar_eps.mk)

# Metal fill
#
# Fill keeps 2 um away from the nets of each level's list. The lists are
# written by flow/grade/fill_nets.py from the grade's own timing and fill
# bound, and the top's also holds the clock trunk, the DAC bank's clock tap
# and its output nets.
GRADE_PART_KEEP_OUT := flow/grade/eps_part_fill_keep_out.txt
GRADE_TOP_KEEP_OUT := flow/grade/riomar_eps_fill_keep_out.txt

# Choose the nets from the grade's own fill-bound screens, which raise every
# net by its bound at once: every net of every path left short by less than
# GRADE_FILL_MARGIN, its clock nets included.
# The top adds its clock trunk, the DAC bank's clock tap and pads, and the
# bank's outputs. The lists only grow while the layout stays, and lose the
# nets that a new layout no longer has. Give the sign-off runs to read with
# CHECK_PART_SIGNOFF and CHECK_TOP_SIGNOFF, and rebuild the fill afterwards.
GRADE_FILL_PLAN := $(GRADE)/fill-plan
GRADE_FILL_MARGIN := 0.03
GRADE_FILL_RUNS = $(foreach level,eps_part riomar_eps flat,$(foreach mode,func shift bist,\
  $(foreach corner,slow fast,$(level)-$(mode)-$(corner))))
GRADE_TOP_FILL_PATTERNS := clk 'clock_trunk_[0-9]+_out' 'clock_pad_dac_bank[0-9]*' clock_tap_dac_bank_out \
  'clknet_.*_clock_tap_dac_bank_out'
grade_fill_nets = python3 flow/grade/fill_nets.py --fill $(GRADE_FILL_PLAN)/fill --level $(1) \
  --runs $(filter $(1)-% flat-%,$(GRADE_FILL_RUNS)) --margin $(GRADE_FILL_MARGIN) \
  --note "from make grade-fill-nets, a margin of $(GRADE_FILL_MARGIN) ns"

.PHONY: grade-fill-nets
grade-fill-nets: $(GRADE_SOURCE)/design.json
	$(MAKE) --no-print-directory checks-2g4-fill-screens CHECKS=$(GRADE_FILL_PLAN) FILL_LIMIT=100000 FILL_COUNT=2000
	$(call grade_fill_nets,eps_part) --def $(GRADE_PART)/final.def --list $(GRADE_PART_KEEP_OUT)
	$(call grade_fill_nets,riomar_eps) --def $(GRADE_TOP)/final.def --patterns $(GRADE_TOP_FILL_PATTERNS) \
	  --port-inputs 'dac_data\[[0-9]+\]' --list $(GRADE_TOP_KEEP_OUT)

$(GRADE_TOP)/fill_keep_out.tsv: $(GRADE_TOP)/final.def $(GRADE_TOP_KEEP_OUT) checks/net_shapes.tcl
	SHAPES_LEFS="$(GRADE_TOP_LEFS)" SHAPES_DEF=$(GRADE_TOP)/final.def SHAPES_NETS=$(GRADE_TOP_KEEP_OUT) SHAPES_OUT=$@ \
	  $(call timer_session,checks/net_shapes.tcl) > $(@:.tsv=.log) 2>&1
	test -s $@

GRADE_TARGETS := synth-eps_part floorplan-eps_part place-eps_part cts-eps_part grt-eps_part route-eps_part \
  final-eps_part views-eps_part synth-riomar_eps floorplan-riomar_eps place-riomar_eps cts-riomar_eps \
  grt-riomar_eps route-riomar_eps final-riomar_eps

.PHONY: grade-source $(addprefix grade-,$(GRADE_TARGETS))
grade-source: $(GRADE_SOURCE)/design.json

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) $*

# Sign off both levels of the grade, in full or with a few check groups
# (SIGNOFF_ONLY), the partition first because the top reads its views and
# its run
.PHONY: signoff-2g4
signoff-2g4: grade-views-eps_part grade-final-riomar_eps
	status=0; \
	signoff run signoff/eps_part_2g4.toml $(SIGNOFF_FLAGS) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) --out build/signoff/eps_part_2g4-only) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/riomar_eps_2g4.toml $(SIGNOFF_FLAGS) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY) --out build/signoff/riomar_eps_2g4-only) -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# Continuous integration
#
# The early sign-off of both levels of the grade: the partition on its placed
# database, and the top on its synthesized netlist with partition views
# written from the partition's global-routed database.
CI_GRADE_TOP := $(CI)/riomar_eps_2g4
CI_GRADE_BUILD := $(CI)/grade_build

.PHONY: ci-early-eps_part_2g4 ci-early-riomar_eps_2g4
ci-early-eps_part_2g4: grade-place-eps_part
	@mkdir -p $(CI)
	signoff run signoff/eps_part_2g4.toml --early $(GRADE_PART)/placed.def -j $(CI_JOBS) --out $(CI)/early-eps_part_2g4

ci-early-riomar_eps_2g4: $(GRADE_SOURCE)/design.json
	@mkdir -p $(CI)
	$(GRADE_MAKE) TOP=$(CI_GRADE_TOP) TOP_PART_VIEWS=$(CI_GRADE_TOP)/part_views synth-riomar_eps views-riomar_eps
	@mkdir -p $(CI_GRADE_BUILD)/2g4/eps_part $(CI_GRADE_BUILD)/2g4/riomar_eps
	ln -sfn $(abspath $(CI_GRADE_TOP)/part_views) $(CI_GRADE_BUILD)/2g4/eps_part/views
	ln -sfn $(abspath $(GRADE_SOURCE)) $(CI_GRADE_BUILD)/2g4/source
	ln -sf $(abspath $(CI_GRADE_TOP)/synth.v) $(CI_GRADE_BUILD)/2g4/riomar_eps/synth.v
	signoff run signoff/riomar_eps_2g4.toml -D build=$(CI_GRADE_BUILD) --early $(CI_GRADE_TOP)/synth.v -j $(CI_JOBS) \
	  --out $(CI)/early-riomar_eps_2g4
