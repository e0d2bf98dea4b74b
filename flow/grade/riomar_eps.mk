# Top level riomar_eps, 2.4 GS/s grade

include $(dir $(lastword $(MAKEFILE_LIST)))../riomar_eps/config.mk

# Clock tree
#
# The DAC bank is padded to arrive CLOCK_DAC_BANK_EARLY before the partition
# registers, so that the bus meets its 2.7 ns budget from the clock pin at
# 6.666 ns (doc/plan.rst, 2.4 GS/s grade).
export CLOCK_DAC_BANK_EARLY = 0.25

# Power grid
#
# The TopMetal2 straps carry the partitions' current west to east, and the
# grade's 12.5% more current needs them wider, about the centrelines of
# release 1.1's 14 um straps (doc/plan.rst, 2.4 GS/s grade). The grid gives
# the strap in the channel between the partition rows half the strap width
# where it fits, and a quarter where it does not, so 15 um is the widest
# strap whose channel strap (7.5 um) still covers release 1.1's (7 um).
export TOP_STRAP_WIDTH = 15.0
#
# With those straps the VSS drop was 1.155% of the top's 1.1% share. The
# south half of the die reaches the north taps up the centre column's
# TopMetal1 straps, which are no pins, so they are 16 um wide, not 12 um,
# at the same pitch and centrelines (0.989%, runs/grade-ir-01.rst).
export TOP_TM1_WIDTH = 16.0

# Final GDS: the grade's own partition shapes and the SRAM from the kit
export ADDITIONAL_GDS = $(TOP_OWN_GDS) $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
