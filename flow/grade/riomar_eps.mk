# Top level riomar_eps, 2.4 GS/s grade

include $(dir $(lastword $(MAKEFILE_LIST)))../riomar_eps/config.mk

# Clock tree
#
# The DAC bank is padded to arrive CLOCK_DAC_BANK_EARLY before the partition
# registers, so that the bus meets its 2.7 ns budget from the clock pin at
# 6.666 ns (doc/plan.rst, 2.4 GS/s grade).
export CLOCK_DAC_BANK_EARLY = 0.25

# Final GDS: the grade's own partition shapes and the SRAM from the kit
export ADDITIONAL_GDS = $(TOP_OWN_GDS) $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
