# Engine status crossing under skew

# The testbench runs a patched copy of the RTL with a model of the two-flop
# synchronizer that delays one engine bit of the core state crossing by
# nearly a core period, as the constraints allow. Every ring edge must show
# a state that the engine held within the status lag.
STATUS_SKEW ?= $(CHECKS)/status_skew
STATUS_SKEW_SOURCE ?= build/eco/source
STATUS_SKEW_PATCHES ?= $(ECO_PATCHES)
STATUS_SKEW_FAULTS ?= $(CHECKS)/faults/status-skew

# More plusargs of the testbench, such as +skew_ns=5.0 (the default skew is
# the core period less 0.1 ns)
STATUS_SKEW_PLUSARGS ?=

# Core period of a copy, first clock of its design.json, unless STATUS_SKEW_PERIOD is given
status_skew_period = $(or $(STATUS_SKEW_PERIOD),$(shell python3 -c \
  'import json; print(json.load(open("$(1)/design.json"))["clocks"][0]["period_ns"])' 2>/dev/null))

# Models, the copy's RTL with the synchronizer model in place of its own, and the testbench
status_skew_rtl = $(filter-out %/eps_sync.sv,$(shell python3 -c \
  'import json; print(*json.load(open("$(1)/design.json"))["files"])' 2>/dev/null))
status_skew_sources = $(CHECK_CELL_MODELS) $(1)/tb/eps_sram_fault_pkg.sv $(CHECK_SRAM_CORE) $(1)/tb/eps_sram_model.sv \
  checks/status_skew_sync.sv $(call status_skew_rtl,$(1)) checks/status_skew_tb.sv

# Core period of the runs
STATUS_SKEW_RUN_PERIOD = $(call status_skew_period,$(STATUS_SKEW_SOURCE))
status_skew_have_period = @[ -n "$(STATUS_SKEW_RUN_PERIOD)" ] \
  || { echo "$(1): FAIL no core period in $(STATUS_SKEW_SOURCE)/design.json"; exit 1; }

.PHONY: status-skew status-skew-faults status-skew-fault-source

status-skew:
	$(call need,status skew,$(STATUS_SKEW_SOURCE)/design.json)
	$(call need,status skew,$(call status_skew_sources,$(STATUS_SKEW_SOURCE)))
	$(call status_skew_have_period,status skew)
	@mkdir -p $(STATUS_SKEW)
	@echo "status skew: $(STATUS_SKEW_SOURCE) at $(STATUS_SKEW_RUN_PERIOD) ns"
	@$(call simulate,status_skew_tb,$(call status_skew_sources,$(STATUS_SKEW_SOURCE)),$(CHECK_DEFINES), \
	  +period_ns=$(STATUS_SKEW_RUN_PERIOD) $(STATUS_SKEW_PLUSARGS)) 2>&1 | tee $(STATUS_SKEW)/status_skew.log; \
	  $(call judge,status skew,$(STATUS_SKEW)/status_skew.log,status skew: PASS,$(STATUS_SKEW)/status_skew.verdict, on $(STATUS_SKEW_SOURCE))
	@cat $(STATUS_SKEW)/status_skew.verdict

# Run the check on a copy made without eco/status.patch, at the period of
# STATUS_SKEW_SOURCE, and pass only when it fails on a wrong STATUS
STATUS_SKEW_CAUGHT := status skew: FAIL [0-9]* of [0-9]* ring edges showed a state
STATUS_SKEW_COPY := $(STATUS_SKEW_FAULTS)/source

# Make the copy first, because a recipe is expanded, file list included, before it runs
status-skew-fault-source:
	$(call status_skew_have_period,status-skew-faults)
	@mkdir -p $(STATUS_SKEW_FAULTS)
	@echo "status-skew-faults: copy without eco/status.patch in $(STATUS_SKEW_COPY)"
	@python3 flow/eco/source.py --out $(STATUS_SKEW_COPY) --patches $(filter-out eco/status.patch,$(STATUS_SKEW_PATCHES)) \
	  > $(STATUS_SKEW_FAULTS)/source.log 2>&1 \
	  || { echo "status-skew-faults: FAIL the copy was not made, see $(STATUS_SKEW_FAULTS)/source.log"; exit 1; }

status-skew-faults: status-skew-fault-source
	$(call need,status-skew-faults,$(STATUS_SKEW_COPY)/design.json $(call status_skew_sources,$(STATUS_SKEW_COPY)))
	@echo "status-skew-faults: running the check on the copy at $(STATUS_SKEW_RUN_PERIOD) ns"
	@$(call simulate,status_skew_tb,$(call status_skew_sources,$(STATUS_SKEW_COPY)),$(CHECK_DEFINES), \
	  +period_ns=$(STATUS_SKEW_RUN_PERIOD) $(STATUS_SKEW_PLUSARGS)) > $(STATUS_SKEW_FAULTS)/status_skew.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^$(STATUS_SKEW_CAUGHT)' $(STATUS_SKEW_FAULTS)/status_skew.log; then \
	    echo "status-skew-faults: PASS caught, $$(grep -m1 '^$(STATUS_SKEW_CAUGHT)' $(STATUS_SKEW_FAULTS)/status_skew.log)"; \
	  else echo "status-skew-faults: FAIL not caught, see $(STATUS_SKEW_FAULTS)/status_skew.log"; exit 1; fi
