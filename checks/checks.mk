# Checks beyond the sign-off command

include $(TOOLS_DIR)sim.mk
include $(TOOLS_DIR)timer.mk

CHECKS ?= build/checks
CHECK_TARGETS := scan-shift reset-x mbist-final flat-timing clock-tree decap utilization power overlap coupling \
  fill-bound

# Remake every check on each request
# No check lists a file of the flow as a prerequisite, so that a check never
# starts a layout run. A missing input fails it.
.PHONY: checks $(CHECK_TARGETS) check-always
check-always:

# Run every check, and report each miss before failing
checks: | build/.made
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -k $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks: $$failed of $(words $(CHECK_TARGETS)) checks failed"; exit 1; fi; \
	echo "checks: all $(words $(CHECK_TARGETS)) checks passed"

# Fail at once on an input that is missing: $(call need,check,files)
need = @for file in $(2); do [ -f $$file ] || { echo "$(1): FAIL $$file is missing"; exit 1; }; done

# Judge a run by its exit status and its pass line, and keep the verdict:
# $(call judge,check,log,pass prefix,verdict file,note)
judge = status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^$(3)' $(2); then \
    grep -m1 '^$(3)' $(2) | sed 's|^$(3)|$(1): PASS|; s|$$|$(5)|' > $(4); \
  else echo "$(1): FAIL, see $(2)"; exit 1; fi

# Models and netlists
#
# The SRAM model takes its functional branch (FUNCTIONAL), because the other
# one reads delayed copies of its inputs that only its timing checks drive.
CHECK_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAM_CORE ?= $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_MODELS = $(CHECK_CELL_MODELS) $(CHECK_SRAM_CORE) $(CHECK_KIT)/sg13g2_sram/verilog/$(SRAM).v
CHECK_DEFINES := FUNCTIONAL

CHECK_PART_NETLIST ?= $(PART)/final.v
CHECK_TOP_NETLIST ?= $(TOP)/final.v
CHECK_PART_DEF ?= $(PART)/final.def
CHECK_TOP_DEF ?= $(TOP)/final.def
CHECK_PART_VIEWS ?= $(PART_VIEWS)

# Package and testbench of the netlists' release
CHECK_PACKAGE ?= rtl/eps_pkg.sv
CHECK_BENCH ?= .

# Runs of the whole block take the top's placed netlist until its final one exists
CHECK_RUN_TOP_NETLIST ?= $(or $(wildcard $(TOP)/final.v),$(TOP)/placed.v)

# Sign-off runs, whose layout netlists and extracted parasitics the flat sessions read
CHECK_PART_SIGNOFF ?= build/signoff/eps_part
CHECK_TOP_SIGNOFF ?= build/signoff/riomar_eps

# Constraints of each level and mode: $(call check_sdc,level,mode)
# Give another release's file with CHECK_SDC_level_mode.
check_sdc = $(or $(CHECK_SDC_$(1)_$(2)),constraints/$(1)_$(2).sdc)

# Core clock period of the netlists' release, in ns, for the simulations
# that run at core speed
CHECK_PERIOD_NS ?= 7.5

# Corners by their Liberty names
CHECK_CORNER_slow := slow_1p08V_125C
CHECK_CORNER_fast := fast_1p32V_m40C
CHECK_CORNER_typ := typ_1p20V_25C
CHECK_SRAM_CORNER_slow := slow_1p08V_125C
CHECK_SRAM_CORNER_fast := fast_1p32V_m55C
CHECK_SRAM_CORNER_typ := typ_1p20V_25C
check_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CHECK_CORNER_$(1)).lib $(KIT)/$(SRAM)_$(CHECK_SRAM_CORNER_$(1)).lib
check_spef = $(1)/parasitics/$(CHECK_CORNER_$(2)).spef

# Scan shift
#
# Every chain is flushed at 40 ns with scan_en and test_mode high, and the
# chain lengths must add up to the scan flops of the netlists.
SCAN_MAX_LENGTH ?= 4096
count_scan_flops = $$(grep -cE '^\s*sg13g2_sdf\w+\s' $(1))
count_parts = $$(grep -cE '^\s*eps_part\s' $(1))

.PHONY: scan-shift-eps_part scan-shift-riomar_eps
scan-shift: scan-shift-eps_part scan-shift-riomar_eps

SCAN_PART_SOURCES = $(CHECK_MODELS) $(CHECK_PACKAGE) $(CHECK_PART_NETLIST) checks/scan_flush.sv checks/scan_part_tb.sv

scan-shift-eps_part:
	$(call need,scan-shift eps_part,$(SCAN_PART_SOURCES))
	@mkdir -p $(CHECKS)/eps_part
	@echo "scan-shift eps_part: flushing the chains of $(CHECK_PART_NETLIST)"
	@$(call simulate,scan_part_tb,$(SCAN_PART_SOURCES),$(CHECK_DEFINES),+max_length=$(SCAN_MAX_LENGTH) \
	  +scan_flops=$(call count_scan_flops,$(CHECK_PART_NETLIST))) 2>&1 | tee $(CHECKS)/eps_part/scan_shift.log; \
	  $(call judge,scan-shift eps_part,$(CHECKS)/eps_part/scan_shift.log,scan: PASS,$(CHECKS)/eps_part/scan_shift.verdict)
	@cat $(CHECKS)/eps_part/scan_shift.verdict

SCAN_TOP_SOURCES = $(CHECK_MODELS) $(CHECK_PACKAGE) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) checks/scan_flush.sv \
  checks/scan_top_tb.sv

scan-shift-riomar_eps:
	$(call need,scan-shift riomar_eps,$(SCAN_TOP_SOURCES))
	@mkdir -p $(CHECKS)/riomar_eps
	@echo "scan-shift riomar_eps: flushing the chains of $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(call simulate,scan_top_tb,$(SCAN_TOP_SOURCES),$(CHECK_DEFINES),+max_length=$(SCAN_MAX_LENGTH) \
	  +scan_flops=$$(( $(call count_scan_flops,$(CHECK_TOP_NETLIST)) + $(call count_parts,$(CHECK_TOP_NETLIST)) \
	  * $(call count_scan_flops,$(CHECK_PART_NETLIST)) ))) 2>&1 | tee $(CHECKS)/riomar_eps/scan_shift.log; \
	  $(call judge,scan-shift riomar_eps,$(CHECKS)/riomar_eps/scan_shift.log,scan: PASS,$(CHECKS)/riomar_eps/scan_shift.verdict)
	@cat $(CHECKS)/riomar_eps/scan_shift.verdict

# Outputs after reset, from an unknown state
.PHONY: reset-x-eps_part reset-x-riomar_eps
reset-x: reset-x-eps_part reset-x-riomar_eps

RESET_PART_SOURCES = $(CHECK_MODELS) $(CHECK_PACKAGE) $(CHECK_PART_NETLIST) checks/reset_part_tb.sv

reset-x-eps_part:
	$(call need,reset-x eps_part,$(RESET_PART_SOURCES))
	@mkdir -p $(CHECKS)/eps_part
	@echo "reset-x eps_part: resetting $(CHECK_PART_NETLIST)"
	@$(call simulate,reset_part_tb,$(RESET_PART_SOURCES),$(CHECK_DEFINES)) 2>&1 | tee $(CHECKS)/eps_part/reset_x.log; \
	  $(call judge,reset-x eps_part,$(CHECKS)/eps_part/reset_x.log,reset: PASS,$(CHECKS)/eps_part/reset_x.verdict)
	@cat $(CHECKS)/eps_part/reset_x.verdict

RESET_TOP_SOURCES = $(CHECK_MODELS) $(CHECK_PACKAGE) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) checks/reset_top_tb.sv

reset-x-riomar_eps:
	$(call need,reset-x riomar_eps,$(RESET_TOP_SOURCES))
	@mkdir -p $(CHECKS)/riomar_eps
	@echo "reset-x riomar_eps: resetting $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(call simulate,reset_top_tb,$(RESET_TOP_SOURCES),$(CHECK_DEFINES)) 2>&1 | tee $(CHECKS)/riomar_eps/reset_x.log; \
	  $(call judge,reset-x riomar_eps,$(CHECKS)/riomar_eps/reset_x.log,reset: PASS,$(CHECKS)/riomar_eps/reset_x.verdict)
	@cat $(CHECKS)/riomar_eps/reset_x.verdict

# Memory BIST from the TAP
#
# The testbench sets the SRAM fault controls, so their package comes first.
# The kit's SRAM model never reads them.
BENCH_SOURCES = $(addprefix $(CHECK_BENCH)/,tb/eps_sram_fault_pkg.sv model/eps_model.sv tb/eps_tb_if.sv tb/eps_tb_pkg.sv)
BLOCK_SOURCES = $(CHECK_MODELS) $(CHECK_PACKAGE) $(CHECK_PART_NETLIST) $(CHECK_RUN_TOP_NETLIST) $(BENCH_SOURCES)

mbist-final:
	$(call need,mbist-final,$(BLOCK_SOURCES) checks/mbist_tb.sv)
	@mkdir -p $(CHECKS)/riomar_eps
	@echo "mbist-final: memory BIST of $(CHECK_RUN_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(call simulate,mbist_tb,$(BLOCK_SOURCES) checks/mbist_tb.sv,$(CHECK_DEFINES),+period_ns=$(CHECK_PERIOD_NS)) 2>&1 \
	  | tee $(CHECKS)/riomar_eps/mbist.log; \
	  $(call judge,mbist-final,$(CHECKS)/riomar_eps/mbist.log,mbist: PASS,$(CHECKS)/riomar_eps/mbist.verdict, on $(CHECK_RUN_TOP_NETLIST))
	@cat $(CHECKS)/riomar_eps/mbist.verdict

# Flat timing across the levels
#
# The top and every partition instance are read from their sign-off layout
# netlists, each with the parasitics that sign-off extracted, one session for
# each mode and corner.
FLAT := $(CHECKS)/flat
FLAT_LEVEL ?= riomar_eps
FLAT_BLOCKS ?= u_part0 u_part1 u_part2 u_part3
FLAT_SIGNOFF ?= $(CHECK_TOP_SIGNOFF)
FLAT_BLOCK_SIGNOFF ?= $(CHECK_PART_SIGNOFF)
FLAT_MODES := func shift bist
FLAT_CORNERS ?= slow fast

# Flat timing and the clock tree can take more corners than the bounds below
FLAT_TIMING_CORNERS ?= $(FLAT_CORNERS)
CLOCK_CORNERS ?= $(FLAT_CORNERS)
FLAT_INPUT_CORNERS = $(FLAT_CORNERS) $(sort $(filter-out $(FLAT_CORNERS),$(FLAT_TIMING_CORNERS) $(CLOCK_CORNERS)))
FLAT_NETLISTS = $(FLAT_SIGNOFF)/layout/final.v $(if $(FLAT_BLOCKS),$(FLAT_BLOCK_SIGNOFF)/layout/final.v)
flat_sdc = $(or $(FLAT_SDC_$(1)),$(call check_sdc,$(FLAT_LEVEL),$(1)))
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
FLAT_INPUTS = $(FLAT_NETLISTS) $(foreach corner,$(FLAT_INPUT_CORNERS),$(call check_liberty,$(corner)) \
  $(call check_spef,$(FLAT_SIGNOFF),$(corner)) $(if $(FLAT_BLOCKS),$(call check_spef,$(FLAT_BLOCK_SIGNOFF),$(corner)))) \
  $(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(mode)))

.PHONY: flat-inputs
flat-inputs:
	$(call need,flat $(FLAT_LEVEL),$(FLAT_INPUTS))

# Run a flat session for the stem MODE_CORNER: $(call flat_session,script)
flat_environment = FLAT_LIBERTY="$(call check_liberty,$(flat_corner))" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_TOP=$(FLAT_LEVEL) FLAT_TOP_SPEF=$(call check_spef,$(FLAT_SIGNOFF),$(flat_corner)) FLAT_BLOCKS="$(FLAT_BLOCKS)" \
  FLAT_BLOCK_SPEF=$(call check_spef,$(FLAT_BLOCK_SIGNOFF),$(flat_corner)) FLAT_SDC=$(call flat_sdc,$(flat_mode)) \
  FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner)
flat_session = $(flat_environment) FLAT_REPORT=$(@:.sum=.rpt) FLAT_SUMMARY=$@ \
  $(call timer_session,$(1)) 2>&1 | tee $(@:.sum=.log)

FLAT_TIMING := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT)/timing_$(mode)_$(corner).sum))

flat-timing: $(FLAT_TIMING)
	@python3 checks/summarize.py --name flat-timing timing $(FLAT_TIMING) 2>&1 | tee $(FLAT)/timing.verdict

$(FLAT)/timing_%.sum: flat-inputs
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat-timing: $(FLAT_LEVEL) $(flat_mode) mode at the $(flat_corner) corner"
	@$(call flat_session,checks/flat_timing.tcl)

# Core clock insertion and skew, flat over both levels, against the plan's targets
CLOCK_INSERTION_NS ?= 5.1
CLOCK_SKEW_NS ?= 0.7
FLAT_CLOCK := $(foreach corner,$(CLOCK_CORNERS),$(FLAT)/clock_func_$(corner).sum)

clock-tree: $(FLAT_CLOCK)
	@python3 checks/summarize.py --name clock-tree clock --insertion $(CLOCK_INSERTION_NS) --skew $(CLOCK_SKEW_NS) \
	  $(FLAT_CLOCK) 2>&1 | tee $(FLAT)/clock.verdict

$(FLAT)/clock_%.sum: flat-inputs
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock-tree: $(FLAT_LEVEL) at the $(flat_corner) corner"
	@$(call flat_session,checks/clock_tree.tcl)

# Decap and filler in every free row site of the final layouts
.PHONY: decap-eps_part decap-riomar_eps
decap: decap-eps_part decap-riomar_eps

decap-eps_part: DECAP_DEF = $(CHECK_PART_DEF)
decap-eps_part: DECAP_LEFS = $(PART_LEFS)
decap-riomar_eps: DECAP_DEF = $(CHECK_TOP_DEF)
decap-riomar_eps: DECAP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(CHECK_PART_VIEWS)/eps_part.lef

decap-eps_part decap-riomar_eps: decap-%:
	$(call need,decap $*,$(DECAP_DEF) $(DECAP_LEFS))
	@mkdir -p $(CHECKS)/$*
	@echo "decap $*: walking the rows of $(DECAP_DEF)"
	@DECAP_LEVEL=$* DECAP_LEFS="$(DECAP_LEFS)" DECAP_DEF=$(DECAP_DEF) DECAP_REPORT=$(CHECKS)/$*/decap.rpt \
	  $(call timer_session,checks/decap.tcl) 2>&1 | tee $(CHECKS)/$*/decap.log; \
	  $(call judge,decap $*,$(CHECKS)/$*/decap.log,decap: PASS,$(CHECKS)/$*/decap.verdict)
	@cat $(CHECKS)/$*/decap.verdict

# Top wires over and beside the partitions
#
# No top signal wire may cross a partition outline except where it ends on a
# pin of the partition. Every top shape within OVERLAP_DISTANCE of an outline
# is listed with its run along the edge, for the coupling bound below.
OVERLAP_DISTANCE ?= 2.0
OVERLAP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_PART_VIEWS)/eps_part.lef
OVERLAP_EDGES = $(CHECKS)/riomar_eps/overlap_edges.tsv

overlap:
	$(call need,overlap riomar_eps,$(CHECK_TOP_DEF) $(OVERLAP_LEFS))
	@mkdir -p $(CHECKS)/riomar_eps
	@echo "overlap riomar_eps: top wires over and beside the partitions of $(CHECK_TOP_DEF)"
	@OVERLAP_LEFS="$(OVERLAP_LEFS)" OVERLAP_DEF=$(CHECK_TOP_DEF) OVERLAP_MASTER=eps_part \
	  OVERLAP_DISTANCE=$(OVERLAP_DISTANCE) OVERLAP_REPORT=$(CHECKS)/riomar_eps/overlap.rpt OVERLAP_EDGES=$(OVERLAP_EDGES) \
	  $(call timer_session,checks/partition_overlap.tcl) 2>&1 | tee $(CHECKS)/riomar_eps/overlap.log; \
	  $(call judge,overlap riomar_eps,$(CHECKS)/riomar_eps/overlap.log,overlap: PASS,$(CHECKS)/riomar_eps/overlap.verdict)
	@cat $(CHECKS)/riomar_eps/overlap.verdict

# Coupling between the levels on the worst flat paths
#
# The flat sessions give each level its own parasitics, so no wire of one
# level sees the other's. The worst paths of each mode and corner are timed
# again with each net's capacitance raised by what the other level could add
# at most: the top's TopMetal2 straps and the partition's TopMetal2 fill over
# the partition's wires, and top wires beside the partition's edges. Only the
# side of a path that the extra capacitance slows is raised, and every path
# must keep a slack of at least zero.
COUPLING := $(CHECKS)/coupling
COUPLING_COUNT ?= 4
COUPLING_CHECK_slow := max
COUPLING_CHECK_fast := min
COUPLING_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
COUPLING_TECH := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech
COUPLING_STACK ?= $(COUPLING_TECH)/parasitics/itf/sg13g2_typ.itf
COUPLING_RULES ?= $(COUPLING_TECH)/librelane/openrcx/IHP_rcx_patterns.rules
COUPLING_BLOCK_DEF ?= $(CHECK_PART_DEF)
COUPLING_PLANS := $(foreach run,$(COUPLING_RUNS),$(COUPLING)/plan_$(run).tsv)
COUPLING_SLACKS := $(foreach run,$(COUPLING_RUNS),$(COUPLING)/slack_$(run).txt)

$(COUPLING)/paths_%.tsv: flat-inputs
	@mkdir -p $(@D)
	@rm -f $@
	@echo "coupling: worst $(COUPLING_CHECK_$(flat_corner)) paths, $(flat_mode) mode at the $(flat_corner) corner"
	@$(flat_environment) COUPLING_CHECK=$(COUPLING_CHECK_$(flat_corner)) COUPLING_COUNT=$(COUPLING_COUNT) \
	  COUPLING_PATHS=$@ $(call timer_session,checks/coupling_paths.tcl) 2>&1 | tee $(@:.tsv=.log)

$(COUPLING)/block_nets.txt: $(foreach run,$(COUPLING_RUNS),$(COUPLING)/paths_$(run).tsv)
	@python3 checks/coupling_bound.py nets --blocks "$(FLAT_BLOCKS)" --out $@ $^

$(COUPLING)/block_shapes.tsv: $(COUPLING)/block_nets.txt
	$(call need,coupling,$(COUPLING_BLOCK_DEF) $(PART_LEFS))
	@echo "coupling: shapes of those nets in $(COUPLING_BLOCK_DEF)"
	@SHAPES_LEFS="$(PART_LEFS)" SHAPES_DEF=$(COUPLING_BLOCK_DEF) SHAPES_NETS=$< SHAPES_OUT=$@ \
	  $(call timer_session,checks/net_shapes.tcl) 2>&1 | tee $(@:.tsv=.log)
	@test -s $@

$(COUPLING)/plan_%.tsv: $(COUPLING)/paths_%.tsv $(COUPLING)/block_shapes.tsv | overlap
	$(call need,coupling,$(COUPLING_STACK) $(COUPLING_RULES) $(CHECK_TOP_DEF) $(OVERLAP_EDGES))
	@echo "coupling: bound of each path, $(flat_mode) mode at the $(flat_corner) corner"
	@python3 checks/coupling_bound.py prepare --stack $(COUPLING_STACK) --ceiling TopMetal2 --rules $(COUPLING_RULES) \
	  --top-def $(CHECK_TOP_DEF) --master eps_part --shapes $(COUPLING)/block_shapes.tsv --edges $(OVERLAP_EDGES) \
	  --distance $(OVERLAP_DISTANCE) --paths $< --top-spef $(call check_spef,$(FLAT_SIGNOFF),$(flat_corner)) \
	  --block-spef $(call check_spef,$(FLAT_BLOCK_SIGNOFF),$(flat_corner)) --blocks "$(FLAT_BLOCKS)" \
	  --out $(COUPLING)/$* --plan $@ --details $(COUPLING)/details_$*.tsv 2>&1 | tee $(@:.tsv=.log)

$(COUPLING)/slack_%.txt: $(COUPLING)/plan_%.tsv
	@echo "coupling: timing the paths with their bound, $(flat_mode) mode at the $(flat_corner) corner"
	@$(flat_environment) COUPLING_PLAN=$< COUPLING_SLACKS=$@ $(call timer_session,checks/coupling_rerun.tcl) 2>&1 \
	  | tee $(@:.txt=.log)

coupling: $(COUPLING_SLACKS)
	@python3 checks/coupling_bound.py report --runs $(COUPLING_RUNS) --plans $(COUPLING_PLANS) --slacks $^ \
	  --out $(COUPLING)/bound.rpt 2>&1 | tee $(COUPLING)/bound.log; \
	  $(call judge,coupling,$(COUPLING)/bound.log,coupling: PASS,$(COUPLING)/bound.verdict)
	@cat $(COUPLING)/bound.verdict

# Metal fill on the lower layers
#
# Both levels draw fill on Metal2 to TopMetal1 in the GDS alone, so no
# extraction sees it. Each wire of every net is bounded by the fill drawn
# beside, over and under it, taken as grounded, and every endpoint of each
# level on its own (the top with the partition's timing views) and of flat
# timing is timed again with the raised parasitics on the late side only.
# Setup then raises launch clock and data, hold the capture clock, and the
# common clock cancels. Every endpoint must keep a slack of at least zero.
# The paths of the endpoints that keep the least are also timed with only
# their own nets raised, as the coupling bound does.
FILL := $(CHECKS)/fill
FILL_LEVELS ?= eps_part riomar_eps flat
FILL_MODES ?= $(FLAT_MODES)
FILL_COUNT ?= 20
FILL_LIMIT ?= 200
FILL_RUNS = $(foreach level,$(FILL_LEVELS),$(foreach mode,$(FILL_MODES),\
  $(foreach corner,$(FLAT_CORNERS),$(level)-$(mode)-$(corner))))
fill_level = $(word 1,$(subst -, ,$*))
fill_mode = $(word 2,$(subst -, ,$*))
fill_corner = $(word 3,$(subst -, ,$*))

# Fill rules and layouts of each design, and the top's fill around the partition
FILL_MAP ?= $(PLATFORM_DIR)/sg13g2.map
FILL_RULES_eps_part ?= flow/eps_part/metal_fill.json
FILL_RULES_riomar_eps ?= flow/riomar_eps/metal_fill.json
FILL_GDS_eps_part ?= $(PART)/final.gds
FILL_GDS_riomar_eps ?= $(TOP)/final.gds
FILL_DEF_eps_part = $(CHECK_PART_DEF)
FILL_DEF_riomar_eps = $(CHECK_TOP_DEF)
FILL_LEFS_eps_part = $(PART_LEFS)
FILL_LEFS_riomar_eps = $(OVERLAP_LEFS)
FILL_OUTER_eps_part = --outer $(FILL_RULES_riomar_eps)
FILL_SIGNOFF_eps_part = $(CHECK_PART_SIGNOFF)
FILL_SIGNOFF_riomar_eps = $(CHECK_TOP_SIGNOFF)

# Designs whose nets each level times, its own first
FILL_DESIGN_eps_part := eps_part
FILL_DESIGN_riomar_eps := riomar_eps
FILL_DESIGN_flat := riomar_eps eps_part
FILL_DESIGNS = $(sort $(foreach level,$(FILL_LEVELS),$(FILL_DESIGN_$(level))))
fill_design = $(firstword $(FILL_DESIGN_$(fill_level)))

# Timing sessions of each level, the top with the partition's views
FILL_TOP_eps_part := eps_part
FILL_TOP_riomar_eps := riomar_eps
FILL_TOP_flat = $(FLAT_LEVEL)
FILL_NETLISTS_eps_part = $(CHECK_PART_SIGNOFF)/layout/final.v
FILL_NETLISTS_riomar_eps = $(CHECK_TOP_SIGNOFF)/layout/final.v
FILL_NETLISTS_flat = $(FLAT_NETLISTS)
FILL_BLOCKS_flat = $(FLAT_BLOCKS)
fill_views_riomar_eps = $(CHECK_PART_VIEWS)/eps_part_$(1).lib
fill_liberty = $(call check_liberty,$(fill_corner)) $(call fill_views_$(fill_level),$(fill_corner))
fill_sdc = $(if $(filter flat,$(fill_level)),$(call flat_sdc,$(fill_mode)),$(call check_sdc,$(fill_level),$(fill_mode)))
fill_spef = $(call check_spef,$(FILL_SIGNOFF_$(fill_design)),$(fill_corner))
fill_block_spef = $(call check_spef,$(FILL_SIGNOFF_eps_part),$(fill_corner))
fill_raised = $(FILL)/raised_$(1)-$(fill_corner).spef
fill_environment = FLAT_LIBERTY="$(fill_liberty)" FLAT_NETLISTS="$(FILL_NETLISTS_$(fill_level))" \
  FLAT_TOP=$(FILL_TOP_$(fill_level)) FLAT_TOP_SPEF=$(fill_spef) FLAT_BLOCKS="$(FILL_BLOCKS_$(fill_level))" \
  FLAT_BLOCK_SPEF=$(fill_block_spef) FLAT_SDC=$(fill_sdc) FLAT_MODE=$(fill_mode) FLAT_CORNER=$(fill_corner) \
  CHECK_NAME=fill-bound
fill_inputs = $(FILL_NETLISTS_$(fill_level)) $(fill_liberty) $(fill_spef) $(fill_sdc) \
  $(if $(FILL_BLOCKS_$(fill_level)),$(fill_block_spef))
FILL_TABLES = $(foreach design,$(FILL_DESIGNS),$(FILL)/layers_$(design).tsv)
FILL_CACHE ?=

# Check each design's fill and solve what fill adds per length of wire
$(FILL_TABLES) &: check-always
	$(call need,fill-bound,$(COUPLING_STACK) $(COUPLING_RULES) $(FILL_MAP) \
	  $(foreach design,$(FILL_DESIGNS),$(FILL_RULES_$(design)) $(FILL_GDS_$(design))))
	@mkdir -p $(FILL)
	@rm -f $(FILL_TABLES)
	@echo "fill-bound: fill of $(FILL_DESIGNS) and its cross sections"
	@OPENBLAS_NUM_THREADS=1 python3 checks/fill_bound.py tables --stack $(COUPLING_STACK) --patterns $(COUPLING_RULES) \
	  --map $(FILL_MAP) --threads $(THREADS) $(if $(FILL_CACHE),--cache $(FILL_CACHE)) \
	  $(foreach design,$(FILL_DESIGNS),--level $(design) $(FILL_GDS_$(design)) $(FILL_RULES_$(design)) \
	  $(FILL)/layers_$(design).tsv) 2>&1 | tee $(FILL)/layers.log

# Write every signal net's wires, and bound each by the fill drawn around it
$(FILL)/shapes_%.tsv: check-always
	$(call need,fill-bound,$(FILL_DEF_$*) $(FILL_LEFS_$*))
	@mkdir -p $(@D)
	@rm -f $@
	@echo "fill-bound: wires of every net in $(FILL_DEF_$*)"
	@SHAPES_LEFS="$(FILL_LEFS_$*)" SHAPES_DEF=$(FILL_DEF_$*) SHAPES_NETS=all SHAPES_OUT=$@ \
	  $(call timer_session,checks/net_shapes.tcl) 2>&1 | tee $(@:.tsv=.log)
	@test -s $@ || { echo "fill-bound: FAIL $@ was not written"; exit 1; }

$(FILL)/bound_%.tsv: $(FILL)/layers_%.tsv $(FILL)/shapes_%.tsv
	@echo "fill-bound: bound of every net of $* from the fill in $(FILL_GDS_$*)"
	@python3 checks/fill_bound.py measure --name $* --table $< --gds $(FILL_GDS_$*) --rules $(FILL_RULES_$*) \
	  --map $(FILL_MAP) --shapes $(FILL)/shapes_$*.tsv $(FILL_OUTER_$*) --threads $(THREADS) --out $@ 2>&1 \
	  | tee $(@:.tsv=.log)

# Raise every net of each design's sign-off parasitics at each corner
FILL_BOUNDS = $(foreach design,$(FILL_DESIGNS),$(FILL)/bound_$(design).tsv)
FILL_RAISED = $(foreach design,$(FILL_DESIGNS),$(foreach corner,$(FLAT_CORNERS),\
  $(FILL)/raised_$(design)-$(corner).spef))

$(FILL_RAISED) &: $(FILL_BOUNDS)
	$(call need,fill-bound,$(foreach design,$(FILL_DESIGNS),$(foreach corner,$(FLAT_CORNERS),\
	  $(call check_spef,$(FILL_SIGNOFF_$(design)),$(corner)))))
	@$(foreach design,$(FILL_DESIGNS),$(foreach corner,$(FLAT_CORNERS),python3 checks/fill_bound.py raise \
	  --bound $(FILL)/bound_$(design).tsv --spef $(call check_spef,$(FILL_SIGNOFF_$(design)),$(corner)) \
	  --out $(FILL)/raised_$(design)-$(corner).spef &&)) true

# Time every endpoint with the late side raised, and write the paths that keep the least
$(FILL)/screen_%.tsv: $(FILL_RAISED) check-always
	$(call need,fill-bound,$(fill_inputs))
	@rm -f $@
	@echo "fill-bound: every endpoint of $(fill_level) raised, $(fill_mode) mode at the $(fill_corner) corner"
	@$(fill_environment) FILL_CHECK=$(COUPLING_CHECK_$(fill_corner)) FILL_COUNT=$(FILL_COUNT) FILL_LIMIT=$(FILL_LIMIT) \
	  FILL_RAISED_TOP=$(call fill_raised,$(fill_design)) FILL_RAISED_BLOCK=$(call fill_raised,eps_part) \
	  FILL_SCREEN=$@ FILL_PATHS=$(FILL)/paths_$*.tsv $(call timer_session,checks/fill_screen.tcl) 2>&1 \
	  | tee $(@:.tsv=.log)
	@test -s $@ || { echo "fill-bound: FAIL $@ was not written"; exit 1; }

# Time the chosen paths again with their own nets raised
$(FILL)/plan_%.tsv: $(FILL)/screen_%.tsv $(FILL_BOUNDS)
	@echo "fill-bound: bound of each chosen path of $(fill_level), $(fill_mode) mode at the $(fill_corner) corner"
	@python3 checks/fill_bound.py prepare --paths $(FILL)/paths_$*.tsv --top-spef $(fill_spef) \
	  --top-bound $(FILL)/bound_$(fill_design).tsv \
	  $(if $(FILL_BLOCKS_$(fill_level)),--blocks "$(FILL_BLOCKS_$(fill_level))" --block-spef $(fill_block_spef) \
	  --block-bound $(FILL)/bound_eps_part.tsv) \
	  --out $(FILL)/$* --plan $@ --details $(FILL)/details_$*.tsv 2>&1 | tee $(@:.tsv=.log)

$(FILL)/slack_%.txt: $(FILL)/plan_%.tsv
	@echo "fill-bound: timing the chosen paths of $(fill_level), $(fill_mode) mode at the $(fill_corner) corner"
	@$(fill_environment) COUPLING_PLAN=$< COUPLING_SLACKS=$@ $(call timer_session,checks/coupling_rerun.tcl) 2>&1 \
	  | tee $(@:.txt=.log)
	@test -s $@ || { echo "fill-bound: FAIL $@ was not written"; exit 1; }

# Screen every run alone, for a layout that chooses the nets its fill keeps
# away from (a large FILL_LIMIT writes the path of every short endpoint)
.PHONY: fill-screens
fill-screens: $(FILL_DESIGNS:%=$(FILL)/shapes_%.tsv) $(FILL_RUNS:%=$(FILL)/screen_%.tsv)

fill-bound: $(FILL_DESIGNS:%=$(FILL)/shapes_%.tsv) $(FILL_RUNS:%=$(FILL)/screen_%.tsv) \
  $(FILL_RUNS:%=$(FILL)/plan_%.tsv) $(FILL_RUNS:%=$(FILL)/slack_%.txt)
	@python3 checks/fill_bound.py report --runs $(FILL_RUNS) --screens $(FILL_RUNS:%=$(FILL)/screen_%.tsv) \
	  --plans $(FILL_RUNS:%=$(FILL)/plan_%.tsv) --slacks $(FILL_RUNS:%=$(FILL)/slack_%.txt) \
	  --details $(FILL_RUNS:%=$(FILL)/details_%.tsv) --out $(FILL)/bound.rpt 2>&1 | tee $(FILL)/bound.log; \
	  $(call judge,fill-bound,$(FILL)/bound.log,fill-bound: PASS,$(FILL)/bound.verdict)
	@cat $(FILL)/bound.verdict

# Partition utilization at the floorplan, by the floorplan check on the final layout
UTILIZATION_FLOORPLAN ?= $(PART_RESULTS)/2_floorplan.odb.def
UTILIZATION_CHAINS ?= $(PART)/scan_chains.rpt
UTILIZATION_CONFIG ?= flow/eps_part/config.mk
UTILIZATION_INPUTS = $(UTILIZATION_FLOORPLAN) $(CHECK_PART_DEF) $(UTILIZATION_CHAINS) $(UTILIZATION_CONFIG) \
  flow/common/check_floorplan.tcl

utilization:
	$(call need,utilization eps_part,$(UTILIZATION_INPUTS))
	@mkdir -p $(CHECKS)/eps_part
	@echo "utilization eps_part: floorplan $(UTILIZATION_FLOORPLAN), layout $(CHECK_PART_DEF)"
	@CHECK_LEVEL=eps_part CHECK_LEFS="$(PART_LEFS)" CHECK_CONFIG=$(UTILIZATION_CONFIG) \
	  CHECK_FLOORPLAN=$(UTILIZATION_FLOORPLAN) CHECK_PLACED=$(CHECK_PART_DEF) CHECK_CHAINS=$(UTILIZATION_CHAINS) \
	  openroad -exit -no_init flow/common/check_floorplan.tcl 2>&1 | tee $(CHECKS)/eps_part/utilization.log; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^check: all floorplan and scan targets met' $(CHECKS)/eps_part/utilization.log; then \
	    grep -m1 '^check: ok   utilization' $(CHECKS)/eps_part/utilization.log \
	      | sed 's|^check: ok   |utilization eps_part: PASS |' > $(CHECKS)/eps_part/utilization.verdict; \
	  else echo "utilization eps_part: FAIL, see $(CHECKS)/eps_part/utilization.log"; exit 1; fi
	@cat $(CHECKS)/eps_part/utilization.verdict

# Power of the full-rate and scan-shift workloads
#
# The workload run of the testbench gives the full-rate window on the
# netlist. A second run dumps that window, and the scan-shift run dumps the
# last cycles of random data through every chain.
POWER := $(CHECKS)/power
POWER_SCAN_CYCLES ?= 2000
POWER_SCAN_WINDOW ?= 200
POWER_ANNOTATED_PCT ?= 95
POWER_SOURCES = $(BLOCK_SOURCES) $(CHECK_BENCH)/tb/eps_tb.sv
POWER_SCAN_SOURCES = $(CHECK_MODELS) $(CHECK_PACKAGE) $(CHECK_PART_NETLIST) $(CHECK_RUN_TOP_NETLIST) checks/scan_flush.sv \
  checks/scan_top_tb.sv

$(POWER)/full_rate.window: check-always
	$(call need,power,$(POWER_SOURCES))
	@mkdir -p $(@D)
	@rm -f $@
	@echo "power: workload run on $(CHECK_RUN_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(call simulate,eps_tb,$(POWER_SOURCES),$(CHECK_DEFINES),+test=workload +period_ns=$(CHECK_PERIOD_NS)) 2>&1 \
	  | tee $(@D)/full_rate_run.log; \
	  $(call judge,power,$(@D)/full_rate_run.log,BENCH PASS,$(@D)/full_rate_run.verdict)
	@sed -n 's/^FIGURE steady_start_ns //p; s/^FIGURE steady_end_ns //p' $(@D)/full_rate_run.log | paste -sd ' ' > $@
	@test "$$(wc -w < $@)" -eq 2 || { echo "power: FAIL the workload run gave no steady window"; exit 1; }

$(POWER)/full_rate.vcd: $(POWER)/full_rate.window
	@echo "power: dumping the full-rate window, $$(cat $<) ns"
	@$(call simulate,eps_tb power_window,$(POWER_SOURCES) checks/power_window.sv,$(CHECK_DEFINES),+test=workload \
	  +period_ns=$(CHECK_PERIOD_NS) +vcd=$@ +from_ns=$$(cut -d' ' -f1 $<) +to_ns=$$(cut -d' ' -f2 $<)) 2>&1 \
	  | tee $(@D)/full_rate_dump.log; \
	  $(call judge,power,$(@D)/full_rate_dump.log,power: PASS,$(@D)/full_rate_dump.verdict)

$(POWER)/scan_shift.vcd: check-always
	$(call need,power,$(POWER_SCAN_SOURCES))
	@mkdir -p $(@D)
	@rm -f $@
	@echo "power: random scan shift on $(CHECK_RUN_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(call simulate,scan_top_tb,$(POWER_SCAN_SOURCES),$(CHECK_DEFINES),+random_cycles=$(POWER_SCAN_CYCLES) \
	  +window_cycles=$(POWER_SCAN_WINDOW) +vcd=$@) 2>&1 | tee $(@D)/scan_shift_dump.log; \
	  $(call judge,power,$(@D)/scan_shift_dump.log,scan: random shift done,$(@D)/scan_shift_dump.verdict)

# Compute each level's power of each workload from the same simulations
POWER_NETLISTS_eps_part = $(CHECK_PART_SIGNOFF)/layout/final.v
POWER_SIGNOFF_eps_part = $(CHECK_PART_SIGNOFF)
POWER_BLOCKS_eps_part :=
POWER_SCOPE_eps_part := /u_part0
POWER_NETLISTS_riomar_eps = $(CHECK_TOP_SIGNOFF)/layout/final.v $(CHECK_PART_SIGNOFF)/layout/final.v
POWER_SIGNOFF_riomar_eps = $(CHECK_TOP_SIGNOFF)
POWER_BLOCKS_riomar_eps := u_part0 u_part1 u_part2 u_part3
POWER_SCOPE_riomar_eps :=
POWER_INPUTS = $(POWER_NETLISTS_$*) $(call check_spef,$(POWER_SIGNOFF_$*),typ) \
  $(if $(POWER_BLOCKS_$*),$(call check_spef,$(CHECK_PART_SIGNOFF),typ)) $(call check_liberty,typ)

# Run one power session: $(call power_session,workload,vcd,scope,mode)
power_session = FLAT_LIBERTY="$(call check_liberty,typ)" FLAT_NETLISTS="$(POWER_NETLISTS_$*)" FLAT_TOP=$* \
  FLAT_TOP_SPEF=$(call check_spef,$(POWER_SIGNOFF_$*),typ) FLAT_BLOCKS="$(POWER_BLOCKS_$*)" \
  FLAT_BLOCK_SPEF=$(call check_spef,$(CHECK_PART_SIGNOFF),typ) FLAT_SDC=$(call check_sdc,$*,$(4)) \
  POWER_WORKLOAD=$(1) POWER_VCD=$(2) POWER_SCOPE=$(3)$(POWER_SCOPE_$*) POWER_REPORT=$(@:.sum=.rpt) POWER_SUMMARY=$@ \
  $(call timer_session,checks/power.tcl) 2>&1 | tee $(@:.sum=.log)

$(POWER)/%_full_rate.sum: $(POWER)/full_rate.vcd
	$(call need,power $*,$(POWER_INPUTS))
	@rm -f $@
	@echo "power $*: full rate at the typical corner"
	@$(call power_session,full_rate,$<,eps_tb/dut,func)

$(POWER)/%_scan_shift.sum: $(POWER)/scan_shift.vcd
	$(call need,power $*,$(POWER_INPUTS))
	@rm -f $@
	@echo "power $*: scan shift at the typical corner"
	@$(call power_session,scan_shift,$<,scan_top_tb/dut,shift)

.PHONY: power-eps_part power-riomar_eps
power: power-eps_part power-riomar_eps

power-eps_part: $(POWER)/eps_part_full_rate.sum $(POWER)/eps_part_scan_shift.sum
	@python3 checks/summarize.py --name "power eps_part" power --annotated $(POWER_ANNOTATED_PCT) \
	  $(POWER)/eps_part_full_rate.sum $(POWER)/eps_part_scan_shift.sum 2>&1 | tee $(POWER)/eps_part.verdict

# The whole block's activity must come from its final netlist, whose names the sign-off netlist shares
power-riomar_eps: $(POWER)/riomar_eps_full_rate.sum $(POWER)/riomar_eps_scan_shift.sum
	$(call need,power riomar_eps,$(CHECK_TOP_NETLIST))
	@python3 checks/summarize.py --name "power riomar_eps" power --annotated $(POWER_ANNOTATED_PCT) \
	  $(POWER)/riomar_eps_full_rate.sum $(POWER)/riomar_eps_scan_shift.sum 2>&1 | tee $(POWER)/riomar_eps.verdict

# Faults that the checks must catch
#
# Each fault is planted in a copy under the build folder, and its check runs
# on that copy with the same rule. A fault target passes only when the check
# fails with the expected words.
FAULTS := $(CHECKS)/faults
FAULT_TARGETS := fault-scan-shift fault-reset-x fault-mbist-final fault-flat-timing fault-clock-tree fault-decap \
  fault-utilization fault-power fault-overlap fault-coupling fault-fill-bound
PLANT = python3 checks/plant_fault.py

.PHONY: checks-faults $(FAULT_TARGETS)

checks-faults: | build/.made
	@failed=0; \
	for target in $(FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks-faults: $$failed of $(words $(FAULT_TARGETS)) faults not caught"; exit 1; fi; \
	echo "checks-faults: all $(words $(FAULT_TARGETS)) faults caught"

# Run a check on a fault: $(call expect_failure,fault,make arguments,expected words)
expect_failure = $(MAKE) --no-print-directory $(2) CHECKS=$(FAULTS)/$(1) > $(FAULTS)/$(1).log 2>&1; \
  status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(FAULTS)/$(1).log; then \
    echo "$(1): PASS caught, $$(grep -m1 '$(3)' $(FAULTS)/$(1).log)"; \
  else echo "$(1): FAIL not caught, see $(FAULTS)/$(1).log"; exit 1; fi

fault-scan-shift:
	@mkdir -p $(FAULTS)
	@$(PLANT) cut-chain $(CHECK_PART_NETLIST) $(FAULTS)/cut_chain.v
	@$(call expect_failure,$@,scan-shift-eps_part CHECK_PART_NETLIST=$(FAULTS)/cut_chain.v,scan: FAIL chain)

fault-reset-x:
	@mkdir -p $(FAULTS)
	@$(PLANT) untie-reset --port 'bist_fail[0]' $(CHECK_PART_NETLIST) $(FAULTS)/untied_reset.v
	@$(call expect_failure,$@,reset-x-eps_part CHECK_PART_NETLIST=$(FAULTS)/untied_reset.v,reset: FAIL bist_fail)

# Stick one read data bit of the SRAM of lane 6
FAULT_SRAM := mbist_tb.dut.u_part1.g_ram[2].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist

fault-mbist-final:
	@mkdir -p $(FAULTS)
	@$(PLANT) stuck-bit --instance '$(FAULT_SRAM)' $(CHECK_SRAM_CORE) $(FAULTS)/stuck_sram.v
	@$(call expect_failure,$@,mbist-final CHECK_SRAM_CORE=$(FAULTS)/stuck_sram.v,mbist: FAIL SRAM of lane 6)

fault-flat-timing:
	@mkdir -p $(FAULTS)
	@$(PLANT) period --period 5.0 $(call flat_sdc,func) $(FAULTS)/short_period.sdc
	@$(call expect_failure,$@,flat-timing FLAT_SDC_func=$(FAULTS)/short_period.sdc,flat-timing: FAIL worst setup)

# Clock one register from the clock port, with the sign-off parasitics of the rest
fault-clock-tree:
	@mkdir -p $(FAULTS)/early_clock/layout
	@ln -sfn $(abspath $(FLAT_SIGNOFF))/parasitics $(FAULTS)/early_clock/parasitics
	@$(PLANT) early-clock --root clk $(FLAT_SIGNOFF)/layout/final.v $(FAULTS)/early_clock/layout/final.v
	@$(call expect_failure,$@,clock-tree FLAT_SIGNOFF=$(FAULTS)/early_clock,clock-tree: FAIL)

fault-decap:
	@mkdir -p $(FAULTS)
	@$(PLANT) remove-component --master sg13g2_decap_8 $(CHECK_PART_DEF) $(FAULTS)/missing_decap.def
	@$(call expect_failure,$@,decap-eps_part CHECK_PART_DEF=$(FAULTS)/missing_decap.def,decap: FAIL)

fault-utilization:
	@mkdir -p $(FAULTS)
	@$(PLANT) remove-rows --count 10 $(UTILIZATION_FLOORPLAN) $(FAULTS)/fewer_rows.def
	@$(call expect_failure,$@,utilization UTILIZATION_FLOORPLAN=$(FAULTS)/fewer_rows.def,check: FAIL utilization)

# Read the partition's activity from the top's scope
fault-power:
	@mkdir -p $(FAULTS)
	@echo "fault: power of eps_part read at the top's scope"
	@$(call expect_failure,$@,power-eps_part POWER_SCOPE_eps_part=,power eps_part: FAIL)

# Route a TopMetal2 wire of a top net across u_part2, where the abstract leaves that layer open
fault-overlap:
	@mkdir -p $(FAULTS)
	@$(PLANT) add-wire --layer TopMetal2 --start 700,1400 --end 900,1400 $(CHECK_TOP_DEF) $(FAULTS)/wire_over_partition.def
	@$(call expect_failure,$@,overlap CHECK_TOP_DEF=$(FAULTS)/wire_over_partition.def,overlap: FAIL)

# Give the stack's oxide ten times its permittivity, which no path's slack covers
fault-coupling:
	@mkdir -p $(FAULTS)
	@$(PLANT) permittivity --value 41 $(COUPLING_STACK) $(FAULTS)/dense_oxide.itf
	@$(call expect_failure,$@,coupling COUPLING_STACK=$(FAULTS)/dense_oxide.itf,coupling: FAIL)

# Redraw the partition's Metal4 fill at the layer's least spacing of 0.21 um
# (M4.b) in a copy of its GDS, and bound the partition alone with its own
# fill and with the redrawn one. Each run must reach its verdict, and the
# redrawn fill must raise some net's bound and take slack from some
# endpoint. The second run reuses the cross sections of the first that the
# changed rule leaves alone.
FAULT_FILL := $(FAULTS)/fault-fill-bound
FAULT_FILL_BASE := $(FAULTS)/fill-bound-base
FAULT_FILL_GDS := $(FAULTS)/close_fill.gds
FAULT_FILL_RUN = FILL_LEVELS=eps_part FILL_MODES=func FILL_COUNT=5 FILL_CACHE=$(abspath $(FAULTS))/fill_solutions.tsv
FAULT_FILL_RUNS = $(foreach mode,func,$(foreach corner,$(FLAT_CORNERS),eps_part-$(mode)-$(corner)))
fill_verdict = grep -m1 '^fill-bound: PASS\|^fill-bound: FAIL [0-9]* of' $(1) \
  || { echo "fault-fill-bound: FAIL the bound of eps_part reached no verdict, see $(1)"; exit 1; }

fault-fill-bound:
	$(call need,fault-fill-bound,$(FILL_GDS_eps_part) $(FILL_RULES_eps_part))
	@mkdir -p $(FAULTS)
	@rm -f $(FAULTS)/fill_solutions.tsv
	@$(PLANT) fill-spacing --layer Metal4 --space 0.21 $(FILL_RULES_eps_part) $(FAULTS)/close_fill.json
	@$(PLANT) fill-spacing --layer Metal4 --space 0.21 --alone $(FILL_RULES_eps_part) $(FAULTS)/close_fill_metal4.json
	@$(PLANT) strip-fill --layer Metal4 --rules $(FILL_RULES_eps_part) $(FILL_GDS_eps_part) $(FAULTS)/no_metal4_fill.gds
	@klayout -b -r flow/common/metal_fill.py -rd input=$(FAULTS)/no_metal4_fill.gds -rd output=$(FAULT_FILL_GDS) \
	  -rd rules=$(FAULTS)/close_fill_metal4.json -rd net_shapes=$(PART)/fill_keep_out.tsv > $(FAULTS)/close_fill.log 2>&1 \
	  || { echo "$@: FAIL the Metal4 fill was not redrawn, see $(FAULTS)/close_fill.log"; exit 1; }
	@grep '^metal fill: Metal4 [0-9]' $(FAULTS)/close_fill.log
	@echo "fault: fill bound of eps_part with its own fill"
	@$(MAKE) --no-print-directory fill-bound $(FAULT_FILL_RUN) CHECKS=$(FAULT_FILL_BASE) > $(FAULT_FILL_BASE).log 2>&1; \
	  $(call fill_verdict,$(FAULT_FILL_BASE).log)
	@echo "fault: fill bound of eps_part with the Metal4 fill redrawn"
	@$(MAKE) --no-print-directory fill-bound $(FAULT_FILL_RUN) CHECKS=$(FAULT_FILL) FILL_GDS_eps_part=$(FAULT_FILL_GDS) \
	  FILL_RULES_eps_part=$(FAULTS)/close_fill.json > $(FAULT_FILL).log 2>&1; \
	  $(call fill_verdict,$(FAULT_FILL).log)
	@python3 checks/fill_bound.py compare --before-bound $(FAULT_FILL_BASE)/fill/bound_eps_part.tsv \
	  --after-bound $(FAULT_FILL)/fill/bound_eps_part.tsv --runs $(FAULT_FILL_RUNS) \
	  --before-screens $(FAULT_FILL_RUNS:%=$(FAULT_FILL_BASE)/fill/screen_%.tsv) \
	  --after-screens $(FAULT_FILL_RUNS:%=$(FAULT_FILL)/fill/screen_%.tsv) --least-ff 5 --least-ps 5 \
	  2>&1 | tee $(FAULTS)/fill_compare.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "$@: PASS caught, $$(tail -1 $(FAULTS)/fill_compare.log)"; \
	  else echo "$@: FAIL not caught, see $(FAULTS)/fill_compare.log"; exit 1; fi
