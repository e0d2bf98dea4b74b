# Partition eps_part, 2.4 GS/s grade

include $(dir $(lastword $(MAKEFILE_LIST)))../eps_part/config.mk
