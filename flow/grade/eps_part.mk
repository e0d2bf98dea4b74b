# Partition eps_part, 2.4 GS/s grade

include $(dir $(lastword $(MAKEFILE_LIST)))../eps_part/config.mk

# Clock tree repair
#
# With 0.1 ns the layout kept +0.035 ns of hold in sign-off, at an SRAM's
# data input at the fast corner, less than the coupling bound of that path
# (41.4 ps). Repair aims 0.05 ns higher.
export HOLD_SLACK_MARGIN = 0.15
