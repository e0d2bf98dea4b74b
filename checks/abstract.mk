# Abstract comparison of the 2.4 GS/s grade

# The grade's top must fit the place of release 1.1's in a chip, so its
# abstract is held to 1.1's hand-off abstract: the same outline and signal
# pins, supply pins that cover 1.1's, and the supply taps of the IR analysis
# on their rails.
ABSTRACT_REFERENCE ?= $(HANDOFF_TOP)/riomar_eps.lef
ABSTRACT_GRADE ?= build/2g4/handoff/riomar_eps/riomar_eps.lef
ABSTRACT_TAPS ?= signoff/riomar_eps_common.toml
ABSTRACT_DIR ?= $(or $(CHECKS),build/checks)/abstract
ABSTRACT_CONTAINMENT ?= union

# The north taps lie 5 um inside the die (POWER_TAP_EDGE) on spurs, and the
# abstract shows only each spur's pin box at the edge, 2 um deep. A tap that
# close to the edge is therefore held to the pin box straight out from it.
ABSTRACT_TAP_REACH ?= 5

abstract_check = python3 checks/abstract_check.py --reference $(1) --grade $(2) --taps $(ABSTRACT_TAPS) \
  --tap-reach $(ABSTRACT_TAP_REACH) --containment $(ABSTRACT_CONTAINMENT) --report $(3)

.PHONY: abstract-check abstract-faults abstract-fault-pin abstract-fault-strap

abstract-check: | build/.made
	@mkdir -p $(ABSTRACT_DIR)
	@$(call abstract_check,$(ABSTRACT_REFERENCE),$(ABSTRACT_GRADE),$(ABSTRACT_DIR)/abstract.rpt)

# Faults planted in copies of the reference, each run as the grade
ABSTRACT_FAULTS = $(ABSTRACT_DIR)/faults
ABSTRACT_FAULT_TARGETS := abstract-fault-pin abstract-fault-strap
ABSTRACT_PLANT := python3 checks/abstract_plant.py

abstract-faults: | build/.made
	@failed=0; \
	for target in $(ABSTRACT_FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "abstract-faults: $$failed of $(words $(ABSTRACT_FAULT_TARGETS)) faults not caught"; exit 1; fi; \
	echo "abstract-faults: all $(words $(ABSTRACT_FAULT_TARGETS)) faults caught"

# Run the check on a planted grade: $(call abstract_expect,fault,grade,expected words)
abstract_expect = $(call abstract_check,$(ABSTRACT_REFERENCE),$(2),$(ABSTRACT_FAULTS)/$(1).rpt) \
  > $(ABSTRACT_FAULTS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '^abstract: FAIL' $(ABSTRACT_FAULTS)/$(1).log && grep -q '$(3)' $(ABSTRACT_FAULTS)/$(1).log; then \
    echo "$(1): PASS caught, $$(grep -m1 '$(3)' $(ABSTRACT_FAULTS)/$(1).log)"; \
  else echo "$(1): FAIL not caught, see $(ABSTRACT_FAULTS)/$(1).log"; exit 1; fi

# Move the start pin one Metal2 track (0.48 um) east along the north edge
abstract-fault-pin:
	@mkdir -p $(ABSTRACT_FAULTS)
	@$(ABSTRACT_PLANT) move-pin --pin start --dx 0.48 $(ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/moved_start.lef
	@$(call abstract_expect,$@,$(ABSTRACT_FAULTS)/moved_start.lef,signal pin start shapes differ)

# Narrow the VDD strap under the upper east tap from 14 to 13 um about its
# centre line. The tap stays on the strap, so only the cover of 1.1's
# shape can catch it.
abstract-fault-strap:
	@mkdir -p $(ABSTRACT_FAULTS)
	@$(ABSTRACT_PLANT) resize-supply --pin VDD --layer TopMetal2 --point 3555,1160.46 --by -1 \
	  $(ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/narrow_strap.lef
	@$(call abstract_expect,$@,$(ABSTRACT_FAULTS)/narrow_strap.lef,supply VDD TopMetal2 .* of the reference is not covered)
