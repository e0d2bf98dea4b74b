# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_PART := $(HANDOFF)/eps_part
HANDOFF_TOP := $(HANDOFF)/riomar_eps
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds

# Hand the top off as release 1.1, the layout of 1.0 changed in metal, and
# the partition as it was built. A top laid out afresh, like the one of 1.0,
# is handed off from the top flow's results (HANDOFF_TOP_FLOW=top).
HANDOFF_TOP_FLOW ?= eco
ifeq ($(HANDOFF_TOP_FLOW),eco)
HANDOFF_TOP_BUILD := $(ECO_TOP)
HANDOFF_TOP_RESULTS := $(ECO_TOP_RESULTS)
HANDOFF_TOP_RUN = $(ECO_ORFS) run
else ifeq ($(HANDOFF_TOP_FLOW),top)
HANDOFF_TOP_BUILD := $(TOP)
HANDOFF_TOP_RESULTS := $(TOP_RESULTS)
HANDOFF_TOP_RUN = $(TOP_ORFS) run
else
$(error HANDOFF_TOP_FLOW is eco or top, not $(HANDOFF_TOP_FLOW))
endif

HANDOFF_SIGNOFF_eps_part := build/signoff/eps_part
HANDOFF_SIGNOFF_riomar_eps := build/signoff/riomar_eps_eco

# Sign-off constraints of each level and mode, and the wrappers' constraints
# for the integration check
HANDOFF_SDC_eps_part_func ?= constraints/eps_part_func.sdc
HANDOFF_SDC_eps_part_shift ?= constraints/eps_part_shift.sdc
HANDOFF_SDC_eps_part_bist ?= constraints/eps_part_bist.sdc
HANDOFF_SDC_riomar_eps_func ?= constraints/riomar_eps_func.sdc
HANDOFF_SDC_riomar_eps_shift ?= constraints/riomar_eps_shift.sdc
HANDOFF_SDC_riomar_eps_bist ?= constraints/riomar_eps_bist.sdc
HANDOFF_WRAPPER_SDC_eps_part ?= flow/handoff/eps_part_wrapper.sdc
HANDOFF_WRAPPER_SDC_riomar_eps ?= flow/handoff/riomar_eps_wrapper.sdc

HANDOFF_MODE_CORNERS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _supply.v _spares.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner)_arrival.tcl) \
  $(foreach mode_corner,$(HANDOFF_MODE_CORNERS),_$(mode_corner).sdc))
handoff_reports = $(addprefix $(HANDOFF)/$(1)/,views_check.rpt gds_check.rpt integration_slow.rpt integration_fast.rpt \
  port_paths_slow.rpt port_paths_fast.rpt $(foreach mode_corner,$(HANDOFF_MODE_CORNERS),sdc_check_$(mode_corner).rpt))

.PHONY: handoff handoff-eps_part handoff-riomar_eps
handoff: handoff-eps_part handoff-riomar_eps $(HANDOFF)/contents.txt
handoff-eps_part: $(call handoff_views,eps_part) $(call handoff_reports,eps_part)
handoff-riomar_eps: $(call handoff_views,riomar_eps) $(call handoff_reports,riomar_eps)

# Copy what the levels' rules already make
HANDOFF_COPIES := $(HANDOFF_PART)/eps_part.gds $(HANDOFF_PART)/eps_part.lef $(HANDOFF_PART)/views_check.rpt \
  $(HANDOFF_TOP)/riomar_eps.gds

$(HANDOFF_PART)/eps_part.gds: $(PART_VIEWS)/eps_part.gds
$(HANDOFF_PART)/eps_part.lef: $(PART_VIEWS)/eps_part.lef
$(HANDOFF_PART)/views_check.rpt: $(PART)/views_check.rpt
$(HANDOFF_TOP)/riomar_eps.gds: $(HANDOFF_TOP_BUILD)/final.gds

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Take the partition's timing views as the top was built with them
$(HANDOFF_PART)/eps_part_%.lib: $(PART_VIEWS)/eps_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Take each corner's parasitics from the level's sign-off run, which
# extracted them with that corner's rules
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(call check_spef,$(HANDOFF_SIGNOFF_$(1)),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,eps_part riomar_eps,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Write each level's netlist without supply pins
# It keeps the antenna diodes, which the flow's own netlist leaves out,
# because the SPEF loads their nets with them.
$(HANDOFF_PART)/eps_part.v: $(PART_RESULTS)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D)
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_NETLIST=$(abspath $@)

$(HANDOFF_TOP)/riomar_eps.v: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_NETLIST=$(abspath $@)

# Write each level's final netlist with supply pins
$(HANDOFF_PART)/eps_part_supply.v: $(PART_RESULTS)/6_final.odb flow/handoff/supply_netlist.tcl
	@mkdir -p $(@D)
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/supply_netlist.tcl RUN_LOG_NAME_STEM=handoff_supply \
	  HANDOFF_NETLIST=$(abspath $@)

$(HANDOFF_TOP)/riomar_eps_supply.v: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/handoff/supply_netlist.tcl
	@mkdir -p $(@D)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/supply_netlist.tcl RUN_LOG_NAME_STEM=handoff_supply \
	  HANDOFF_NETLIST=$(abspath $@)

# Write the top's timing view of each corner in a session of its own, with
# the partition's view of the same corner, and the abstract with the typical one
HANDOFF_TOP_VIEW_SDC ?= constraints/riomar_eps_views.sdc
HANDOFF_TOP_VIEW_INPUTS = $(HANDOFF_TOP_VIEW_SDC) constraints/riomar_eps_margins.sdc constraints/riomar_eps_ports.sdc
HANDOFF_TOP_VIEW_RUN = $(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/write_views.tcl \
  VIEW_SDC=$(abspath $(HANDOFF_TOP_VIEW_SDC))

$(HANDOFF_TOP)/riomar_eps_slow.lib $(HANDOFF_TOP)/riomar_eps_fast.lib: $(HANDOFF_TOP)/riomar_eps_%.lib: \
  $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/riomar_eps_%.spef $(TOP_PART_VIEWS)/eps_part_%.lib \
  $(HANDOFF_TOP_VIEW_INPUTS) flow/handoff/write_views.tcl
	$(HANDOFF_TOP_VIEW_RUN) RUN_LOG_NAME_STEM=handoff_views_$* CORNERS=$* \
	  VIEW_SPEF=$(abspath $(HANDOFF_TOP)/riomar_eps_$*.spef) VIEW_LIB=$(abspath $@)

$(HANDOFF_TOP)/riomar_eps_typ.lib $(HANDOFF_TOP)/riomar_eps.lef &: \
  $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/riomar_eps_typ.spef $(TOP_PART_VIEWS)/eps_part_typ.lib \
  $(HANDOFF_TOP_VIEW_INPUTS) flow/handoff/write_views.tcl
	$(HANDOFF_TOP_VIEW_RUN) RUN_LOG_NAME_STEM=handoff_views_typ CORNERS=typ \
	  VIEW_SPEF=$(abspath $(HANDOFF_TOP)/riomar_eps_typ.spef) VIEW_LIB=$(abspath $(HANDOFF_TOP)/riomar_eps_typ.lib) \
	  VIEW_LEF=$(abspath $(HANDOFF_TOP)/riomar_eps.lef)

# Hold the top's abstract and timing views to its layout. The abstract closes
# every layer over the whole die: the top routes up to TopMetal1, and its
# supply straps cross the die on TopMetal2 between the partitions' fill.
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/riomar_eps_$(corner).lib)

$(HANDOFF_TOP)/views_check.rpt: $(HANDOFF_TOP)/riomar_eps.lef $(HANDOFF_TOP_LIBS) flow/common/check_views.tcl
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/check_views.tcl RUN_LOG_NAME_STEM=handoff_views_check \
	  VIEW_STAGE=6_final VIEW_LEF=$(abspath $(HANDOFF_TOP)/riomar_eps.lef) VIEW_LIBS="$(abspath $(HANDOFF_TOP_LIBS))" \
	  VIEW_SUPPLY_LAYER=TopMetal2 VIEW_OBS_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" \
	  REPORT_FILE=$(abspath $@)

# Find each clock's arrival at the mean register, which the port budgets
# count from, with the function mode's drivers and the SPEF of the level's
# timing views
$(HANDOFF_PART)/eps_part_%_arrival.tcl: $(PART_RESULTS)/6_final.odb $(wildcard constraints/eps_part_*.sdc) \
  flow/handoff/clock_arrival.tcl
	@mkdir -p $(@D)
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/clock_arrival.tcl RUN_LOG_NAME_STEM=handoff_arrival_$* CORNERS=$* \
	  ARRIVAL_SPEF=$(abspath $(PART_RESULTS)/6_final.spef) ARRIVAL_SDC=$(abspath $(HANDOFF_SDC_eps_part_func)) \
	  ARRIVAL_FILE=$(abspath $@)

$(HANDOFF_TOP)/riomar_eps_%_arrival.tcl: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/riomar_eps_%.spef \
  $(TOP_PART_VIEWS)/eps_part_%.lib $(wildcard constraints/riomar_eps_*.sdc) flow/handoff/clock_arrival.tcl
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/clock_arrival.tcl RUN_LOG_NAME_STEM=handoff_arrival_$* CORNERS=$* \
	  ARRIVAL_SPEF=$(abspath $(HANDOFF_TOP)/riomar_eps_$*.spef) ARRIVAL_SDC=$(abspath $(HANDOFF_SDC_riomar_eps_func)) \
	  ARRIVAL_FILE=$(abspath $@)

# List the spare cells with their pin states, the partitions' placed into the die
$(HANDOFF_PART)/eps_part_spares.txt: $(PART_RESULTS)/6_final.odb flow/handoff/spare_table.tcl
	@mkdir -p $(@D)
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/spare_table.tcl RUN_LOG_NAME_STEM=handoff_spares \
	  SPARE_TABLE=$(abspath $@)

HANDOFF_SPARE_DEF ?= $(HANDOFF_TOP_BUILD)/final.def

$(HANDOFF_TOP)/riomar_eps_spares.txt: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_SPARE_DEF) $(HANDOFF_PART)/eps_part_spares.txt \
  flow/handoff/spare_table.tcl
	@mkdir -p $(@D)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/spare_table.tcl RUN_LOG_NAME_STEM=handoff_spares_$(notdir $(@D)) \
	  SPARE_TABLE=$(abspath $@) SPARE_PARTITION_TABLE=$(abspath $(HANDOFF_PART)/eps_part_spares.txt) \
	  SPARE_PARTITION_MASTER=eps_part SPARE_DEF=$(abspath $(HANDOFF_SPARE_DEF))

# Check that each GDS holds its cells, and that the top's holds the partitions where the DEF places them
$(HANDOFF_PART)/gds_check.rpt: $(HANDOFF_PART)/eps_part.gds $(PART)/final.def flow/handoff/gds_check.py
	klayout -b -r flow/handoff/gds_check.py -rd input=$< -rd top=eps_part -rd kit="$(HANDOFF_KIT_GDS)" \
	  -rd macro=$(SRAM) -rd def_file=$(PART)/final.def -rd report=$@ 2>&1 | tee $(@:.rpt=.log)

HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/riomar_eps.gds

$(HANDOFF_TOP)/gds_check.rpt: $(HANDOFF_TOP_GDS) $(TOP_PART_VIEWS)/eps_part.gds $(HANDOFF_TOP_BUILD)/final.def flow/handoff/gds_check.py
	klayout -b -r flow/handoff/gds_check.py -rd input=$(HANDOFF_TOP_GDS) -rd top=riomar_eps -rd kit="$(HANDOFF_KIT_GDS)" \
	  -rd macro=$(SRAM) -rd def_file=$(HANDOFF_TOP_BUILD)/final.def -rd block=$(TOP_PART_VIEWS)/eps_part.gds -rd report=$@ \
	  2>&1 | tee $(@:.rpt=.log)

# Time a wrapper of a level from its views alone, as the chip would:
# $(call integrate,level,corner,abstract,timing view,wrapper,constraints,report)
integrate = CHECK_BLOCK=$(strip $(1)) CHECK_CORNER=$(strip $(2)) CHECK_LEFS="$(PART_LEFS) $(strip $(3))" \
  CHECK_LIBERTY="$(PLATFORM_DIR)/lib/$(TOP_VIEW_CELLS_$(strip $(2))).lib $(KIT)/$(SRAM)_$(TOP_VIEW_SRAM_$(strip $(2))).lib $(strip $(4))" \
  CHECK_WRAPPER=$(strip $(5)) CHECK_WRAPPER_TOP=$(strip $(1))_wrapper CHECK_SDC=$(strip $(6)) \
  CHECK_ARRIVAL=$(HANDOFF)/$(strip $(1))/$(strip $(1))_$(strip $(2))_arrival.tcl CHECK_REPORT=$(strip $(7)) \
  $(call timer_session,flow/handoff/check_integration.tcl) 2>&1 | tee $(basename $(strip $(7))).log

$(HANDOFF_PART)/integration_%.rpt: $(HANDOFF_PART)/eps_part.lef $(HANDOFF_PART)/eps_part_%.lib \
  $(HANDOFF_PART)/eps_part_%_arrival.tcl $(SRAM_VIEWS) flow/handoff/check_integration.tcl \
  flow/handoff/eps_part_wrapper.v $(HANDOFF_WRAPPER_SDC_eps_part)
	$(call integrate,eps_part,$*,$(HANDOFF_PART)/eps_part.lef,$(HANDOFF_PART)/eps_part_$*.lib, \
	  flow/handoff/eps_part_wrapper.v,$(HANDOFF_WRAPPER_SDC_eps_part),$@)

$(HANDOFF_TOP)/integration_%.rpt: $(HANDOFF_TOP)/riomar_eps.lef $(HANDOFF_TOP)/riomar_eps_%.lib \
  $(HANDOFF_TOP)/riomar_eps_%_arrival.tcl $(SRAM_VIEWS) flow/handoff/check_integration.tcl \
  flow/handoff/riomar_eps_wrapper.v $(HANDOFF_WRAPPER_SDC_riomar_eps)
	$(call integrate,riomar_eps,$*,$(HANDOFF_TOP)/riomar_eps.lef,$(HANDOFF_TOP)/riomar_eps_$*.lib, \
	  flow/handoff/riomar_eps_wrapper.v,$(HANDOFF_WRAPPER_SDC_riomar_eps),$@)

# Time the layout's own port paths with the SPEF that its timing view was
# written with, for comparison with the integration check
$(HANDOFF_PART)/port_paths_%.rpt: $(PART_RESULTS)/6_final.odb $(wildcard constraints/eps_part_*.sdc) \
  flow/handoff/port_paths.tcl
	@mkdir -p $(@D)
	$(PART_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/port_paths.tcl RUN_LOG_NAME_STEM=handoff_port_paths_$* CORNERS=$* \
	  PORT_SPEF=$(abspath $(PART_RESULTS)/6_final.spef) PORT_SDC=$(abspath $(HANDOFF_SDC_eps_part_func)) \
	  REPORT_FILE=$(abspath $@)

$(HANDOFF_TOP)/port_paths_%.rpt: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/riomar_eps_%.spef \
  $(TOP_PART_VIEWS)/eps_part_%.lib $(wildcard constraints/riomar_eps_*.sdc) flow/handoff/port_paths.tcl
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/port_paths.tcl RUN_LOG_NAME_STEM=handoff_port_paths_$* CORNERS=$* \
	  PORT_SPEF=$(abspath $(HANDOFF_TOP)/riomar_eps_$*.spef) PORT_SDC=$(abspath $(HANDOFF_SDC_riomar_eps_func)) \
	  REPORT_FILE=$(abspath $@)

# Plain constraints of each mode and corner
#
# Most port budgets count from the mean register clock arrival through the
# sign-off command's SDC procedures, which a chip session does not have. A
# session of each mode and corner reads the level as the sign-off run does
# and writes the arrival of each budget's reference register, and
# plain_sdc.py writes the budgets with that arrival as a number. OpenROAD
# runs that session, because in the router the procedures choose other
# reference registers (tools/README.rst).
HANDOFF_REFERENCE := $(HANDOFF)/reference
HANDOFF_LAYOUT_eps_part := $(PART)/final.def
HANDOFF_LAYOUT_riomar_eps := $(HANDOFF_TOP_BUILD)/final.def
HANDOFF_LEFS_eps_part = $(PART_LEFS)
HANDOFF_LEFS_riomar_eps = $(TOP_LEFS)
HANDOFF_LIBERTY_eps_part = $(call check_liberty,$(1))
HANDOFF_LIBERTY_riomar_eps = $(call check_liberty,$(1)) $(TOP_PART_VIEWS)/eps_part_$(1).lib

# $(call handoff_sdc,level,mode,corner)
define handoff_sdc
$(HANDOFF_REFERENCE)/$(1)_$(2)_$(3)_reference.tsv: $(HANDOFF_LAYOUT_$(1)) $(call check_spef,$(HANDOFF_SIGNOFF_$(1)),$(3)) \
  $(call HANDOFF_LIBERTY_$(1),$(3)) $(HANDOFF_LEFS_$(1)) $(HANDOFF_SDC_$(1)_$(2)) $(wildcard constraints/$(1)_*.sdc) \
  flow/handoff/reference_arrival.tcl
	@mkdir -p $$(@D)
	REFERENCE_LIBERTY="$(call HANDOFF_LIBERTY_$(1),$(3))" REFERENCE_LEFS="$(HANDOFF_LEFS_$(1))" \
	  REFERENCE_DEF=$(HANDOFF_LAYOUT_$(1)) REFERENCE_SPEF=$(call check_spef,$(HANDOFF_SIGNOFF_$(1)),$(3)) \
	  REFERENCE_SDC=$(HANDOFF_SDC_$(1)_$(2)) REFERENCE_MODE=$(2) REFERENCE_CORNER=$(3) REFERENCE_FILE=$$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/handoff/reference_arrival.tcl 2>&1 \
	  | tee $$(basename $$@).log | grep -E '^(reference arrival|Error|\[ERROR)'

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_$(1)_$(2)) $(wildcard constraints/$(1)_*.sdc) \
  $(HANDOFF_REFERENCE)/$(1)_$(2)_$(3)_reference.tsv flow/handoff/plain_sdc.py
	@mkdir -p $$(@D)
	python3 flow/handoff/plain_sdc.py $$< $(HANDOFF_REFERENCE)/$(1)_$(2)_$(3)_reference.tsv $(3) $$@

$(HANDOFF)/$(1)/sdc_check_$(2)_$(3).rpt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(call handoff_netlist_inputs,$(1),$(3)) \
  $(call handoff_signoff_table,$(1),$(2),$(3)) flow/handoff/port_slacks.tcl flow/handoff/compare_port_slacks.py
	$$(call sdc_check,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$$@)
endef

# Time every port path of a level from its hand-off files alone, as the chip
# would, with the kit's Liberty and the level's netlist, SPEF and plain
# constraints, and hold each slack to the sign-off run's:
# $(call sdc_check,level,mode,corner,constraints,report)
handoff_liberty = $(PLATFORM_DIR)/lib/$(TOP_VIEW_CELLS_$(2)).lib $(PLATFORM_DIR)/lib/$(SRAM)_$(TOP_VIEW_SRAM_$(2)).lib \
  $(if $(filter riomar_eps,$(1)),$(HANDOFF_PART)/eps_part_$(2).lib)
handoff_netlist_inputs = $(call handoff_liberty,$(1),$(2)) $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).spef
handoff_signoff_table = $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(CHECK_CORNER_$(3))/sta.tsv
sdc_check = (python3 flow/handoff/compare_port_slacks.py --signoff $(call handoff_signoff_table,$(1),$(2),$(3)) \
    --pairs $(basename $(5)).pairs && \
  SLACK_LIBERTY="$(call handoff_liberty,$(1),$(3))" SLACK_NETLIST=$(HANDOFF)/$(1)/$(1).v SLACK_TOP=$(1) \
    SLACK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SLACK_SDC=$(4) SLACK_PAIRS=$(basename $(5)).pairs \
    SLACK_TABLE=$(basename $(5)).slacks sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff/port_slacks.tcl && \
  python3 flow/handoff/compare_port_slacks.py --signoff $(call handoff_signoff_table,$(1),$(2),$(3)) \
    --session $(basename $(5)).slacks --report $(5) --title "$(1) $(2) $(3)") 2>&1 | tee $(basename $(5)).log

$(foreach level,eps_part riomar_eps,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# List every file with its size and checksum
HANDOFF_FILES = $(call handoff_views,eps_part) $(call handoff_reports,eps_part) \
  $(call handoff_views,riomar_eps) $(call handoff_reports,riomar_eps)

$(HANDOFF)/contents.txt: $(HANDOFF_FILES)
	cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	  printf '%12d %s %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16) $$file; \
	done > contents.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# Plant a fault in a view or a check's input, and expect the check to fail
HANDOFF_FAULTS := $(HANDOFF)/faults
HANDOFF_FAULT_TARGETS := handoff-fault-pin handoff-fault-port handoff-fault-view handoff-fault-unreadable \
  handoff-fault-link handoff-fault-connection handoff-fault-spares handoff-fault-gds handoff-fault-procedure \
  handoff-fault-budget

# Run a planted fault: $(call handoff_expect,fault,command,expected words)
handoff_expect = ($(2)) > $(HANDOFF_FAULTS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(HANDOFF_FAULTS)/$(1).log; then \
    echo "$(1): PASS caught, $$(grep -m1 '$(3)' $(HANDOFF_FAULTS)/$(1).log)"; \
  else echo "$(1): FAIL not caught, see $(HANDOFF_FAULTS)/$(1).log"; exit 1; fi

.PHONY: handoff-faults $(HANDOFF_FAULT_TARGETS)
handoff-faults:
	@failed=0; \
	for target in $(HANDOFF_FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff: $$failed planted faults not caught"; exit 1; fi; \
	echo "handoff: all $(words $(HANDOFF_FAULT_TARGETS)) planted faults caught"

# Remove the pin tdo from the top's abstract
handoff-fault-pin: $(HANDOFF_TOP)/riomar_eps.lef $(HANDOFF_TOP)/riomar_eps_slow.lib $(HANDOFF_TOP)/riomar_eps_slow_arrival.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@sed '/^  PIN tdo$$/,/^  END tdo$$/d' $< > $(HANDOFF_FAULTS)/no_tdo.lef
	@! cmp -s $< $(HANDOFF_FAULTS)/no_tdo.lef
	@$(call handoff_expect,$@,$(call integrate,riomar_eps,slow,$(HANDOFF_FAULTS)/no_tdo.lef, \
	  $(HANDOFF_TOP)/riomar_eps_slow.lib,flow/handoff/riomar_eps_wrapper.v,$(HANDOFF_WRAPPER_SDC_riomar_eps), \
	  $(HANDOFF_FAULTS)/pin.rpt),pin tdo of the timing view is not in the abstract)

# Leave the TAP inputs without their input delays
handoff-fault-port: $(HANDOFF_TOP)/riomar_eps.lef $(HANDOFF_TOP)/riomar_eps_fast.lib $(HANDOFF_TOP)/riomar_eps_fast_arrival.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@grep -v 'get_ports {tms tdi}' $(HANDOFF_WRAPPER_SDC_riomar_eps) > $(HANDOFF_FAULTS)/no_tap_inputs.sdc
	@! cmp -s $(HANDOFF_WRAPPER_SDC_riomar_eps) $(HANDOFF_FAULTS)/no_tap_inputs.sdc
	@$(call handoff_expect,$@,$(call integrate,riomar_eps,fast,$(HANDOFF_TOP)/riomar_eps.lef, \
	  $(HANDOFF_TOP)/riomar_eps_fast.lib,flow/handoff/riomar_eps_wrapper.v,$(HANDOFF_FAULTS)/no_tap_inputs.sdc, \
	  $(HANDOFF_FAULTS)/port.rpt),input ports missing set_input_delay)

# Name a timing view that is not there
handoff-fault-view: $(HANDOFF_PART)/eps_part.lef $(HANDOFF_PART)/eps_part_slow_arrival.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@$(call handoff_expect,$@,$(call integrate,eps_part,slow,$(HANDOFF_PART)/eps_part.lef, \
	  $(HANDOFF_FAULTS)/eps_part_slow.lib,flow/handoff/eps_part_wrapper.v,$(HANDOFF_WRAPPER_SDC_eps_part), \
	  $(HANDOFF_FAULTS)/view.rpt),eps_part_slow.lib is missing)

# Cut the top's fast timing view short
handoff-fault-unreadable: $(HANDOFF_TOP)/riomar_eps.lef $(HANDOFF_TOP)/riomar_eps_fast.lib \
  $(HANDOFF_TOP)/riomar_eps_fast_arrival.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@head -n 2000 $(HANDOFF_TOP)/riomar_eps_fast.lib > $(HANDOFF_FAULTS)/riomar_eps_fast.lib
	@$(call handoff_expect,$@,$(call integrate,riomar_eps,fast,$(HANDOFF_TOP)/riomar_eps.lef, \
	  $(HANDOFF_FAULTS)/riomar_eps_fast.lib,flow/handoff/riomar_eps_wrapper.v,$(HANDOFF_WRAPPER_SDC_riomar_eps), \
	  $(HANDOFF_FAULTS)/unreadable.rpt),cannot read $(HANDOFF_FAULTS)/riomar_eps_fast.lib)

# Instantiate a cell that has no views
handoff-fault-link: $(HANDOFF_PART)/eps_part.lef $(HANDOFF_PART)/eps_part_slow.lib $(HANDOFF_PART)/eps_part_slow_arrival.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@sed 's/^  eps_part u_part (/  eps_part_core u_part (/' flow/handoff/eps_part_wrapper.v > $(HANDOFF_FAULTS)/unknown_cell.v
	@! cmp -s flow/handoff/eps_part_wrapper.v $(HANDOFF_FAULTS)/unknown_cell.v
	@$(call handoff_expect,$@,$(call integrate,eps_part,slow,$(HANDOFF_PART)/eps_part.lef, \
	  $(HANDOFF_PART)/eps_part_slow.lib,$(HANDOFF_FAULTS)/unknown_cell.v,$(HANDOFF_WRAPPER_SDC_eps_part), \
	  $(HANDOFF_FAULTS)/link.rpt),the wrapper does not link)

# Connect a pin that the partition does not have
handoff-fault-connection: $(HANDOFF_PART)/eps_part.lef $(HANDOFF_PART)/eps_part_slow.lib \
  $(HANDOFF_PART)/eps_part_slow_arrival.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@sed 's/\.bist_clear(/.bist_clean(/' flow/handoff/eps_part_wrapper.v > $(HANDOFF_FAULTS)/unknown_pin.v
	@! cmp -s flow/handoff/eps_part_wrapper.v $(HANDOFF_FAULTS)/unknown_pin.v
	@$(call handoff_expect,$@,$(call integrate,eps_part,slow,$(HANDOFF_PART)/eps_part.lef, \
	  $(HANDOFF_PART)/eps_part_slow.lib,$(HANDOFF_FAULTS)/unknown_pin.v,$(HANDOFF_WRAPPER_SDC_eps_part), \
	  $(HANDOFF_FAULTS)/connection.rpt),wrapper port bist_clear does not reach)

# Place an east partition unmirrored in the DEF
handoff-fault-spares: $(HANDOFF_PART)/eps_part_spares.txt
	@mkdir -p $(HANDOFF_FAULTS)
	@sed '/^ *- u_part1 eps_part /s/ FN ;/ N ;/' $(HANDOFF_TOP_BUILD)/final.def > $(HANDOFF_FAULTS)/unmirrored.def
	@! cmp -s $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_FAULTS)/unmirrored.def
	@$(call handoff_expect,$@,$(MAKE) --no-print-directory $(HANDOFF_FAULTS)/riomar_eps_spares.txt \
	  HANDOFF_TOP=$(HANDOFF_FAULTS) HANDOFF_SPARE_DEF=$(HANDOFF_FAULTS)/unmirrored.def,u_part1 is placed at)

# Empty the partition and its cells in the top's GDS, leaving the references
handoff-fault-gds: $(HANDOFF_TOP)/riomar_eps.gds
	@mkdir -p $(HANDOFF_FAULTS)
	@klayout -b -r flow/riomar_eps/partition_gds.py -rd input=$< -rd output=$(HANDOFF_FAULTS)/empty_partitions.gds \
	  -rd kit=$(TOP_PART_VIEWS)/eps_part.gds > $(HANDOFF_FAULTS)/empty_partitions.log 2>&1
	@$(call handoff_expect,$@,$(MAKE) --no-print-directory $(HANDOFF_FAULTS)/gds_check.rpt \
	  HANDOFF_TOP=$(HANDOFF_FAULTS) HANDOFF_TOP_GDS=$(HANDOFF_FAULTS)/empty_partitions.gds,cell eps_part is placed)

# Call the mean arrival procedure in the top's plain constraints, as the
# project's own constraints do
handoff-fault-procedure: $(HANDOFF_TOP)/riomar_eps_func_slow.sdc $(call handoff_netlist_inputs,riomar_eps,slow)
	@mkdir -p $(HANDOFF_FAULTS)
	@sed 's/^set_input_delay -clock clk -max [0-9.]* \[get_ports start\]$$/set_input_delay {*}[at_mean_arrival clk] -max 4.1 [get_ports start]/' \
	  $< > $(HANDOFF_FAULTS)/procedure.sdc
	@! cmp -s $< $(HANDOFF_FAULTS)/procedure.sdc
	@$(call handoff_expect,$@,$(call sdc_check,riomar_eps,func,slow,$(HANDOFF_FAULTS)/procedure.sdc, \
	  $(HANDOFF_FAULTS)/procedure.rpt),invalid command name "at_mean_arrival")

# Give the start strobe 0.5 ns more of the top's input budget
handoff-fault-budget: $(HANDOFF_TOP)/riomar_eps_func_slow.sdc $(call handoff_netlist_inputs,riomar_eps,slow)
	@mkdir -p $(HANDOFF_FAULTS)
	@awk '/^set_input_delay -clock clk -max [0-9.]* \[get_ports start\]$$/ { $$5 = sprintf("%.6f", $$5 + 0.5) } { print }' \
	  $< > $(HANDOFF_FAULTS)/late_start.sdc
	@! cmp -s $< $(HANDOFF_FAULTS)/late_start.sdc
	@$(call handoff_expect,$@,$(call sdc_check,riomar_eps,func,slow,$(HANDOFF_FAULTS)/late_start.sdc, \
	  $(HANDOFF_FAULTS)/late_start.rpt),from start to .* -500.0 ps)
