# Spare cells that the change passes over
# The detailed router found no access point to these pins with the 1.0
# wiring held in place (DRT-0073), so a net cannot reach them.
spare_0_7_2_inv_1 Y
spare_0_7_2_inv_0 Y
spare_0_8_2_mux_0 X
