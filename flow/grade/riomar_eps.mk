# Top level riomar_eps, 2.4 GS/s grade

include $(dir $(lastword $(MAKEFILE_LIST)))../riomar_eps/config.mk

# Final GDS: the grade's own partition shapes and the SRAM from the kit
export ADDITIONAL_GDS = $(TOP_OWN_GDS) $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
