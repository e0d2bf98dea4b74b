# Hand-off views of the 2.4 GS/s grade

GRADE_HANDOFF := $(GRADE)/handoff

# Run the hand-off rules on the grade's layouts, sign-off runs and constraints
# The grade's top is laid out afresh like 1.0's, not changed in metal, so its
# views come from the top flow's results and run script. The top's shift mode
# keeps the constraints of 1.0, as in its sign-off.
GRADE_HANDOFF_ARGS = HANDOFF=$(GRADE_HANDOFF) HANDOFF_TOP_FLOW=top \
  HANDOFF_SIGNOFF_eps_part=build/signoff/eps_part_2g4 HANDOFF_SIGNOFF_riomar_eps=build/signoff/riomar_eps_2g4 \
  HANDOFF_SDC_eps_part_func=constraints/eps_part_2g4_func.sdc \
  HANDOFF_SDC_eps_part_shift=constraints/eps_part_2g4_shift.sdc \
  HANDOFF_SDC_eps_part_bist=constraints/eps_part_2g4_bist.sdc \
  HANDOFF_SDC_riomar_eps_func=constraints/riomar_eps_2g4_func.sdc \
  HANDOFF_SDC_riomar_eps_shift=constraints/riomar_eps_shift.sdc \
  HANDOFF_SDC_riomar_eps_bist=constraints/riomar_eps_2g4_bist.sdc \
  HANDOFF_TOP_VIEW_SDC=constraints/riomar_eps_2g4_views.sdc \
  HANDOFF_WRAPPER_SDC_eps_part=flow/handoff/eps_part_2g4_wrapper.sdc \
  HANDOFF_WRAPPER_SDC_riomar_eps=flow/handoff/riomar_eps_2g4_wrapper.sdc

# Build the grade's views beside those of 1.0 and 1.1
# The kit's SRAM views are made before the grade's make starts, so that a
# parallel hand-off of both releases does not write them twice at once.
.PHONY: handoff-2g4 handoff-faults-2g4
handoff: handoff-2g4

handoff-2g4: $(GRADE_SOURCE)/design.json $(SRAM_VIEWS) | build/.made
	+$(GRADE_MAKE) $(GRADE_HANDOFF_ARGS) handoff-eps_part handoff-riomar_eps $(GRADE_HANDOFF)/contents.txt
	+$(MAKE) --no-print-directory abstract-check abstract-faults

# Plant the hand-off's faults in the grade's views
handoff-faults-2g4: $(GRADE_SOURCE)/design.json $(SRAM_VIEWS) | build/.made
	+$(GRADE_MAKE) $(GRADE_HANDOFF_ARGS) handoff-faults
