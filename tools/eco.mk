# Layout checks of the metal change

# Hook that sets wiring_faults to the count of opens and dead ends in the
# loaded layout, which OpenROAD's own commands do not find
PNR_WIRING_CHECK := $(abspath $(TOOLS_DIR)wiring_check.tcl)
