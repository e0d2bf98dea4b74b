# Timing, power and layout sessions of the checks

# laypnr times a netlist read from Liberty alone, where OpenROAD wants LEF too
TIMER_EXE ?= $(PNR_EXE)

# Run an OpenROAD Tcl script in a session of its own: $(call timer_session,script)
timer_session = $(or $(TIMER_EXE),$(error laypnr is not on the PATH)) -threads $(THREADS) -no_init -exit $(1)
