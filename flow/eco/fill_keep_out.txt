# Nets that the top's metal fill of release 1.1 keeps 2 um away from
# The software start runs from the ring crossing up the centre column on
# spare gates of the least drive, under the clock of the control logic.
# Grounded fill beside, over and under these nets could cost the path to
# the start register 278.5 ps more than its slack (runs/release-04.rst).
eco_software_start
eco_software_start_1
eco_software_start_2
eco_start_next
_01181_
_01182_
_01183_
u_cfg_xfer.u_ring_state_sync.q[1]
clock_tap_control_out
clknet_1_1_0_clock_tap_control_out
clknet_4_2__f_clock_tap_control_out
clknet_leaf_13_clock_tap_control_out
