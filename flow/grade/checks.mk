# Own checks of the 2.4 GS/s grade

# Give a check variable the grade's value, unless the command line sets it
# Command-line settings reach the checks through MAKEFLAGS, and a setting in
# the recipe would override them, so another layout or sign-off run can
# stand in for the grade's (CHECK_PART_SIGNOFF=..., FILL_GDS_eps_part=...).
grade_check = $(if $(filter command line,$(origin $(1))),,$(1)="$(2)")
GRADE_CHECKS = $(if $(filter command line,$(origin CHECKS)),$(CHECKS),$(GRADE)/checks)

# Layouts and netlists
# The fill bound holds both levels' fill to the layer rules of 1.0
# (FILL_RULES_*), which the grade's fill keeps, as checks-eco does for 1.1.
GRADE_CHECK_ARGS = $(call grade_check,CHECKS,$(GRADE_CHECKS)) \
  $(call grade_check,CHECK_PART_NETLIST,$(GRADE_PART)/final.v) \
  $(call grade_check,CHECK_TOP_NETLIST,$(GRADE_TOP)/final.v) \
  $(call grade_check,CHECK_RUN_TOP_NETLIST,$(GRADE_TOP)/final.v) \
  $(call grade_check,CHECK_PART_DEF,$(GRADE_PART)/final.def) \
  $(call grade_check,CHECK_TOP_DEF,$(GRADE_TOP)/final.def) \
  $(call grade_check,FILL_GDS_eps_part,$(GRADE_PART)/final.gds) \
  $(call grade_check,FILL_GDS_riomar_eps,$(GRADE_TOP)/final.gds) \
  $(call grade_check,CHECK_PART_VIEWS,$(GRADE_PART)/views) \
  $(call grade_check,UTILIZATION_FLOORPLAN,$(GRADE_PART)/results/ihp-sg13g2/eps_part/base/2_floorplan.odb.def) \
  $(call grade_check,UTILIZATION_CHAINS,$(GRADE_PART)/scan_chains.rpt)

# Sign-off runs, in the default folders of the grade's configurations
GRADE_CHECK_ARGS += $(call grade_check,CHECK_PART_SIGNOFF,build/signoff/eps_part_2g4) \
  $(call grade_check,CHECK_TOP_SIGNOFF,build/signoff/riomar_eps_2g4)

# Package and testbench of the grade's patched sources
GRADE_CHECK_ARGS += $(call grade_check,CHECK_PACKAGE,$(GRADE_SOURCE)/rtl/eps_pkg.sv) \
  $(call grade_check,CHECK_BENCH,$(GRADE_SOURCE))

# Core clock, constraints and corners
# The top's shift mode keeps the constraints of 1.0, since the chains still
# shift at 40 ns. The grade's partition settings only include those of 1.0,
# so the floorplan check reads its targets from flow/eps_part/config.mk.
GRADE_CHECK_ARGS += $(call grade_check,CHECK_PERIOD_NS,$(GRADE_PERIOD)) \
  $(call grade_check,CHECK_SDC_eps_part_func,constraints/eps_part_2g4_func.sdc) \
  $(call grade_check,CHECK_SDC_eps_part_shift,constraints/eps_part_2g4_shift.sdc) \
  $(call grade_check,CHECK_SDC_eps_part_bist,constraints/eps_part_2g4_bist.sdc) \
  $(call grade_check,CHECK_SDC_riomar_eps_func,constraints/riomar_eps_2g4_func.sdc) \
  $(call grade_check,CHECK_SDC_riomar_eps_shift,constraints/riomar_eps_shift.sdc) \
  $(call grade_check,CHECK_SDC_riomar_eps_bist,constraints/riomar_eps_2g4_bist.sdc) \
  $(call grade_check,FLAT_TIMING_CORNERS,slow typ fast) \
  $(call grade_check,CLOCK_CORNERS,slow typ fast)

.PHONY: checks-2g4
checks-2g4: | build/.made
	@echo "checks-2g4: own checks of the grade in $(GRADE_CHECKS)"
	@status=0; \
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory status-skew status-skew-faults STATUS_SKEW_SOURCE=$(GRADE_SOURCE) \
	  STATUS_SKEW=$(GRADE_CHECKS)/status_skew STATUS_SKEW_FAULTS=$(GRADE_CHECKS)/faults/status-skew \
	  STATUS_SKEW_PATCHES="$(GRADE_PATCHES)" || status=1; \
	exit $$status

# Run one check on the grade, for example checks-2g4-flat-timing
checks-2g4-%: | build/.made
	@echo "checks-2g4: $* of the grade in $(GRADE_CHECKS)"
	@$(MAKE) --no-print-directory $* $(GRADE_CHECK_ARGS)
