# Timing, power and layout sessions of the checks

# laypnr times a netlist read from Liberty alone, where OpenROAD wants LEF too
TIMER_EXE ?= $(PNR_EXE)

# Run an OpenROAD Tcl script in a session of its own: $(call timer_session,script)
timer_session = $(or $(TIMER_EXE),$(error laypnr is not on the PATH)) -threads $(THREADS) -no_init -exit $(1)

# laypnr gives the scan flops about half the clock pin power that OpenROAD
# gives (tools/logs/power_breakdown_timer.txt), and sign-off's power check runs
# in OpenROAD, so the power step of the breakdown runs there
POWER_TIMER_EXE ?= $(shell command -v openroad)

# Run a power session: $(call power_timer_session,script)
power_timer_session = $(or $(POWER_TIMER_EXE),$(error openroad is not on the PATH)) -no_splash -threads $(THREADS) \
  -no_init -exit $(1)
