# Tool commands

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
THREADS ?= 8

# Synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlygate* \
                 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SYNTH_GOAL ?= speed
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIR ?= /opt/signoff

# Run synthesis: $(call synthesize,top,netlist,reports,sdc,sources,liberty,lef)
synthesize = SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_REPORTS='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_SOURCES='$(5)' SYNTH_LIBERTY='$(6)' SYNTH_LEF='$(7)' SYNTH_THREADS=$(THREADS) \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl

# Place and route, through the stock flow
PNR_EXE ?= $(shell command -v laypnr)
PNR_FLOW_ARGS = OPENROAD_EXE=$(or $(PNR_EXE),$(error laypnr is not on the PATH)) NUM_CORES=$(THREADS)

include $(TOOLS_DIR)equiv.mk
