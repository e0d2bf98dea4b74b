# 2.4 GS/s grade: release 1.1's function laid out afresh at 150 MHz

GRADE := build/2g4
GRADE_PERIOD := 6.666
GRADE_SOURCE := $(GRADE)/source
GRADE_PATCHES := eco/bench.patch eco/design.patch $(wildcard eco/grade_2g4.patch)
GRADE_PART := $(GRADE)/eps_part
GRADE_TOP := $(GRADE)/riomar_eps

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
  PART_RTL="$(GRADE_PART_RTL)" TOP_RTL="$(GRADE_TOP_RTL)"

GRADE_TARGETS := synth-eps_part floorplan-eps_part place-eps_part cts-eps_part grt-eps_part route-eps_part \
  final-eps_part views-eps_part synth-riomar_eps floorplan-riomar_eps place-riomar_eps cts-riomar_eps \
  grt-riomar_eps route-riomar_eps final-riomar_eps

.PHONY: grade-source $(addprefix grade-,$(GRADE_TARGETS))
grade-source: $(GRADE_SOURCE)/design.json

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) $*
