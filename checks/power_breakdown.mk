# Power breakdown of the signed-off levels

POWER_BREAKDOWN_BUILD ?= build
POWER_BREAKDOWN ?= $(POWER_BREAKDOWN_BUILD)/power-breakdown
POWER_BREAKDOWN_SIGNOFF ?= $(POWER_BREAKDOWN_BUILD)/signoff
POWER_BREAKDOWN_LEVELS ?= eps_part riomar_eps_eco eps_part_2g4 riomar_eps_2g4
POWER_BREAKDOWN_TOLERANCE_PCT ?= 0.1
POWER_BREAKDOWN_SLACK_TOLERANCE_NS ?= 0.02

# Design, constraints, partition views and the sign-off target of each level
BREAKDOWN_DESIGN_eps_part := eps_part
BREAKDOWN_DESIGN_riomar_eps_eco := riomar_eps
BREAKDOWN_DESIGN_eps_part_2g4 := eps_part
BREAKDOWN_DESIGN_riomar_eps_2g4 := riomar_eps
BREAKDOWN_SDC_eps_part := constraints/eps_part_func.sdc
BREAKDOWN_SDC_riomar_eps_eco := constraints/riomar_eps_func.sdc
BREAKDOWN_SDC_eps_part_2g4 := constraints/eps_part_2g4_func.sdc
BREAKDOWN_SDC_riomar_eps_2g4 := constraints/riomar_eps_2g4_func.sdc
BREAKDOWN_PARTITION_riomar_eps_eco := eps_part
BREAKDOWN_PARTITION_riomar_eps_2g4 := eps_part_2g4
BREAKDOWN_VIEWS_riomar_eps_eco = $(POWER_BREAKDOWN_BUILD)/eps_part/views
BREAKDOWN_VIEWS_riomar_eps_2g4 = $(POWER_BREAKDOWN_BUILD)/2g4/eps_part/views
BREAKDOWN_VIEWS_TARGET_riomar_eps_eco := views-eps_part
BREAKDOWN_VIEWS_TARGET_riomar_eps_2g4 := grade-views-eps_part
BREAKDOWN_SIGNOFF_TARGET_eps_part := signoff-eps_part
BREAKDOWN_SIGNOFF_TARGET_riomar_eps_eco := signoff-eco
BREAKDOWN_SIGNOFF_TARGET_eps_part_2g4 := signoff-2g4
BREAKDOWN_SIGNOFF_TARGET_riomar_eps_2g4 := signoff-2g4

# Inputs of a level, by the target that makes them
breakdown_signoff = $(POWER_BREAKDOWN_SIGNOFF)/$*
breakdown_partition = $(BREAKDOWN_PARTITION_$*)
breakdown_views = $(BREAKDOWN_VIEWS_$*)
breakdown_sram_slow = $(breakdown_signoff)/liberty$(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
BREAKDOWN_SIGNOFF_FILES = $(addprefix $(breakdown_signoff)/,report.json layout/final.def parasitics/typ_1p20V_25C.spef \
  parasitics/slow_1p08V_125C.spef activity/activity.tcl activity/run.log power/ports.sdc power/macro0.lib \
  $(if $(breakdown_partition),power/macro1.lib)) $(breakdown_sram_slow)
BREAKDOWN_VIEW_FILES = $(if $(breakdown_partition),$(breakdown_views)/eps_part.lef $(breakdown_views)/eps_part_slow.lib)
BREAKDOWN_KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
BREAKDOWN_TYP_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CHECK_CORNER_typ).lib
BREAKDOWN_SLOW_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CHECK_CORNER_slow).lib
BREAKDOWN_KIT_FILES = $(BREAKDOWN_KIT_LEFS) $(BREAKDOWN_TYP_CELLS) $(BREAKDOWN_SLOW_CELLS) $(BREAKDOWN_SDC_$*)

# Fail on the first missing input, naming where it comes from:
# $(call breakdown_need,files,origin[,check])
breakdown_need = @for file in $(1); do [ -f $$file ] || { echo "$(or $(3),power-breakdown) $*: FAIL $$file is missing, $(2)"; \
  exit 1; }; done

breakdown_environment = BREAKDOWN_LEVEL=$(BREAKDOWN_DESIGN_$*) BREAKDOWN_DEF=$(breakdown_signoff)/layout/final.def \
  BREAKDOWN_LEFS="$(BREAKDOWN_KIT_LEFS) $(if $(breakdown_partition),$(breakdown_views)/eps_part.lef)" \
  BREAKDOWN_SDC=$(BREAKDOWN_SDC_$*) BREAKDOWN_OUT=$(POWER_BREAKDOWN)/$*

.PHONY: power-breakdown
power-breakdown: $(POWER_BREAKDOWN_LEVELS:%=$(POWER_BREAKDOWN)/%/breakdown.json)
	@python3 checks/power_breakdown.py summary --out $(POWER_BREAKDOWN) $^ 2>&1 | tee $(POWER_BREAKDOWN)/summary.log

$(POWER_BREAKDOWN)/riomar_eps_eco/breakdown.json: $(POWER_BREAKDOWN)/eps_part/breakdown.json
$(POWER_BREAKDOWN)/riomar_eps_2g4/breakdown.json: $(POWER_BREAKDOWN)/eps_part_2g4/breakdown.json

$(POWER_BREAKDOWN)/%/breakdown.json: check-always
	$(call breakdown_need,$(BREAKDOWN_SIGNOFF_FILES),made by make $(BREAKDOWN_SIGNOFF_TARGET_$*))
	$(call breakdown_need,$(BREAKDOWN_VIEW_FILES),made by make $(BREAKDOWN_VIEWS_TARGET_$*))
	$(call breakdown_need,$(BREAKDOWN_KIT_FILES),which the kit or the repository holds)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "power-breakdown $*: power of $(breakdown_signoff) at the typical corner"
	@$(breakdown_environment) BREAKDOWN_STEP=power \
	  BREAKDOWN_LIBERTY="$(BREAKDOWN_TYP_CELLS) $(breakdown_signoff)/power/macro0.lib \
	  $(if $(breakdown_partition),$(breakdown_signoff)/power/macro1.lib)" \
	  BREAKDOWN_SPEF=$(breakdown_signoff)/parasitics/typ_1p20V_25C.spef \
	  BREAKDOWN_ACTIVITY=$(breakdown_signoff)/activity/activity.tcl BREAKDOWN_PORTS_SDC=$(breakdown_signoff)/power/ports.sdc \
	  $(call power_timer_session,checks/power_breakdown.tcl) > $(@D)/power.log 2>&1 \
	  || { grep 'FAIL\|rror' $(@D)/power.log; echo "power-breakdown $*: FAIL the power session, see $(@D)/power.log"; exit 1; }
	@grep '^breakdown:' $(@D)/power.log
	@echo "power-breakdown $*: setup slack of the func mode at the slow corner"
	@$(breakdown_environment) BREAKDOWN_STEP=slack \
	  BREAKDOWN_LIBERTY="$(BREAKDOWN_SLOW_CELLS) $(breakdown_sram_slow) \
	  $(if $(breakdown_partition),$(breakdown_views)/eps_part_slow.lib)" \
	  BREAKDOWN_SPEF=$(breakdown_signoff)/parasitics/slow_1p08V_125C.spef \
	  $(call timer_session,checks/power_breakdown.tcl) > $(@D)/slack.log 2>&1 \
	  || { grep 'FAIL\|rror' $(@D)/slack.log; echo "power-breakdown $*: FAIL the slack session, see $(@D)/slack.log"; exit 1; }
	@grep '^breakdown:' $(@D)/slack.log
	@python3 checks/power_breakdown.py level --name $* --dir $(@D) --signoff $(breakdown_signoff) \
	  --tolerance-pct $(POWER_BREAKDOWN_TOLERANCE_PCT) --slack-tolerance-ns $(POWER_BREAKDOWN_SLACK_TOLERANCE_NS) \
	  $(if $(breakdown_partition),--partition $(POWER_BREAKDOWN)/$(breakdown_partition)/breakdown.json \
	  --partition-count 4,--sram-pins --sram-share 0.25) 2>&1 | tee $(@D)/level.log

# Full rate with a drifting phase
#
# Sign-off's workload repeats its 16 samples in every cycle, so its window
# toggles no data net. This run keeps every lane switching but sets the pulse
# period 1/64 sample (the phase step of the kernel) above two samples, so the
# phase of every edge moves and each cycle differs from the one before. Both
# releases are simulated on their final netlists, and each session reads
# that simulation's window with the same layout and parasitics as the
# breakdown. Give POWER_DRIFT_PERIOD and POWER_DRIFT_WIDTH in 1/4096 sample.
POWER_DRIFT ?= $(POWER_BREAKDOWN_BUILD)/power-breakdown-drift
POWER_DRIFT_LEVELS ?= eps_part riomar_eps_eco eps_part_2g4 riomar_eps_2g4
POWER_DRIFT_PERIOD ?= 8256
POWER_DRIFT_WIDTH ?= 4128
POWER_DRIFT_CYCLES ?= 2000
POWER_DRIFT_ANNOTATED_PCT ?= 99
POWER_DRIFT_PARTS := u_part0 u_part1 u_part2 u_part3

# Release, sources and netlists of each level's simulation
DRIFT_RELEASE_eps_part := eco
DRIFT_RELEASE_riomar_eps_eco := eco
DRIFT_RELEASE_eps_part_2g4 := 2g4
DRIFT_RELEASE_riomar_eps_2g4 := 2g4
DRIFT_SOURCE_eco = $(ECO_SOURCE)
DRIFT_SOURCE_2g4 = $(GRADE_SOURCE)
DRIFT_NETLISTS_eco = $(PART)/final.v $(ECO_TOP)/final.v
DRIFT_NETLISTS_2g4 = $(GRADE_PART)/final.v $(GRADE_TOP)/final.v
DRIFT_PERIOD_NS_eco = $(CHECK_PERIOD_NS)
DRIFT_PERIOD_NS_2g4 = $(GRADE_PERIOD)
drift_sources = $(CHECK_MODELS) $(DRIFT_SOURCE_$(1))/rtl/eps_pkg.sv $(DRIFT_NETLISTS_$(1)) \
  $(addprefix $(DRIFT_SOURCE_$(1))/,tb/eps_sram_fault_pkg.sv model/eps_model.sv tb/eps_tb_if.sv tb/eps_tb_pkg.sv) \
  checks/power_drift_tb.sv
drift_plusargs = +period_ns=$(DRIFT_PERIOD_NS_$*) +pulse_period=$(POWER_DRIFT_PERIOD) +pulse_width=$(POWER_DRIFT_WIDTH) \
  +window_cycles=$(POWER_DRIFT_CYCLES)

.PHONY: power-breakdown-drift
power-breakdown-drift: $(POWER_DRIFT_LEVELS:%=$(POWER_DRIFT)/%/drift.json)
	@python3 checks/power_breakdown.py drift-summary --out $(POWER_DRIFT) $^ 2>&1 | tee $(POWER_DRIFT)/summary.log

# Check the whole run against the model, then dump its steady window alone
$(POWER_DRIFT)/%.vcd: check-always
	$(call need,power-breakdown-drift $*,$(call drift_sources,$*))
	@mkdir -p $(@D)
	@rm -f $@
	@echo "power-breakdown-drift $*: drifting full-rate run on $(DRIFT_NETLISTS_$*)"
	@$(call simulate,power_drift_tb,$(call drift_sources,$*),$(CHECK_DEFINES),$(drift_plusargs)) > $(@D)/$*_check.log 2>&1; \
	  $(call judge,power-breakdown-drift $*,$(@D)/$*_check.log,drift: PASS,$(@D)/$*_check.verdict)
	@grep '^drift: \|^FIGURE' $(@D)/$*_check.log
	@$(call simulate,power_drift_tb,$(call drift_sources,$*),$(CHECK_DEFINES),$(drift_plusargs) +vcd=$@) \
	  > $(@D)/$*_dump.log 2>&1; \
	  $(call judge,power-breakdown-drift $*,$(@D)/$*_dump.log,drift: PASS,$(@D)/$*_dump.verdict)
	@grep '^drift: PASS' $(@D)/$*_dump.log

# Run one power session per level and scope into $(POWER_DRIFT)/LEVEL/SCOPE, where
# the scope is top for a top's own cells, or the partition instance
drift_level = $(word 1,$(subst /, ,$*))
drift_scope = $(word 2,$(subst /, ,$*))
drift_release = $(DRIFT_RELEASE_$(drift_level))
drift_signoff = $(POWER_BREAKDOWN_SIGNOFF)/$(drift_level)
drift_partition = $(BREAKDOWN_PARTITION_$(drift_level))
drift_views = $(BREAKDOWN_VIEWS_$(drift_level))
DRIFT_SESSION_FILES = $(addprefix $(drift_signoff)/,layout/final.def parasitics/typ_1p20V_25C.spef power/ports.sdc \
  power/macro0.lib $(if $(drift_partition),power/macro1.lib)) $(BREAKDOWN_KIT_LEFS) $(BREAKDOWN_TYP_CELLS) \
  $(BREAKDOWN_SDC_$(drift_level)) $(if $(drift_partition),$(drift_views)/eps_part.lef)

DRIFT_SESSIONS_eco := $(POWER_DRIFT_PARTS:%=eps_part/%) riomar_eps_eco/top
DRIFT_SESSIONS_2g4 := $(POWER_DRIFT_PARTS:%=eps_part_2g4/%) riomar_eps_2g4/top
$(DRIFT_SESSIONS_eco:%=$(POWER_DRIFT)/%/instances.tsv): $(POWER_DRIFT)/eco.vcd
$(DRIFT_SESSIONS_2g4:%=$(POWER_DRIFT)/%/instances.tsv): $(POWER_DRIFT)/2g4.vcd

$(POWER_DRIFT)/%/instances.tsv:
	$(call breakdown_need,$(DRIFT_SESSION_FILES),made by make $(BREAKDOWN_SIGNOFF_TARGET_$(drift_level)),power-breakdown-drift)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "power-breakdown-drift $*: power of the drifting window at the typical corner"
	@BREAKDOWN_STEP=power BREAKDOWN_LEVEL=$(BREAKDOWN_DESIGN_$(drift_level)) BREAKDOWN_DEF=$(drift_signoff)/layout/final.def \
	  BREAKDOWN_LEFS="$(BREAKDOWN_KIT_LEFS) $(if $(drift_partition),$(drift_views)/eps_part.lef)" \
	  BREAKDOWN_SDC=$(BREAKDOWN_SDC_$(drift_level)) BREAKDOWN_OUT=$(@D) \
	  BREAKDOWN_LIBERTY="$(BREAKDOWN_TYP_CELLS) $(drift_signoff)/power/macro0.lib \
	  $(if $(drift_partition),$(drift_signoff)/power/macro1.lib)" \
	  BREAKDOWN_SPEF=$(drift_signoff)/parasitics/typ_1p20V_25C.spef BREAKDOWN_PORTS_SDC=$(drift_signoff)/power/ports.sdc \
	  BREAKDOWN_VCD=$(POWER_DRIFT)/$(drift_release).vcd \
	  BREAKDOWN_VCD_SCOPE=power_drift_tb/dut$(if $(filter top,$(drift_scope)),,/$(drift_scope)) \
	  BREAKDOWN_VCD_CLOCKS="clk $(DRIFT_PERIOD_NS_$(drift_release))" \
	  $(call power_timer_session,checks/power_breakdown.tcl) > $(@D)/power.log 2>&1 \
	  || { grep 'FAIL\|rror' $(@D)/power.log; echo "power-breakdown-drift $*: FAIL the power session, see $(@D)/power.log"; \
	  exit 1; }
	@grep '^breakdown: activity of\|^breakdown: .* connected pins' $(@D)/power.log | sed 's|^breakdown:|power-breakdown-drift $*:|'

# Report a partition level from u_part0, as sign-off counts it, and a top
# from its own cells and all four partitions
$(POWER_DRIFT)/eps_part/drift.json: $(POWER_DRIFT)/eps_part/u_part0/instances.tsv
$(POWER_DRIFT)/eps_part_2g4/drift.json: $(POWER_DRIFT)/eps_part_2g4/u_part0/instances.tsv
$(POWER_DRIFT)/riomar_eps_eco/drift.json: $(DRIFT_SESSIONS_eco:%=$(POWER_DRIFT)/%/instances.tsv)
$(POWER_DRIFT)/riomar_eps_2g4/drift.json: $(DRIFT_SESSIONS_2g4:%=$(POWER_DRIFT)/%/instances.tsv)

drift_parts = $(if $(BREAKDOWN_PARTITION_$*),$(POWER_DRIFT_PARTS:%=$(POWER_DRIFT)/$(BREAKDOWN_PARTITION_$*)/%),\
  $(POWER_DRIFT)/$*/u_part0)

$(POWER_DRIFT)/%/drift.json:
	$(call breakdown_need,$(POWER_BREAKDOWN)/$*/breakdown.json $(if $(BREAKDOWN_PARTITION_$*),\
	  $(POWER_BREAKDOWN)/$(BREAKDOWN_PARTITION_$*)/breakdown.json),made by make power-breakdown,power-breakdown-drift)
	@python3 checks/power_breakdown.py drift --name $* --dir $(@D) --signoff $(POWER_BREAKDOWN_SIGNOFF)/$* \
	  --figures $(POWER_DRIFT)/$(DRIFT_RELEASE_$*)_dump.log --baseline $(POWER_BREAKDOWN)/$*/breakdown.json \
	  $(if $(BREAKDOWN_PARTITION_$*),--top $(@D)/top \
	  --baseline-partition $(POWER_BREAKDOWN)/$(BREAKDOWN_PARTITION_$*)/breakdown.json) \
	  --partitions $(drift_parts) --annotated-pct $(POWER_DRIFT_ANNOTATED_PCT) 2>&1 | tee $(@D)/drift.log
