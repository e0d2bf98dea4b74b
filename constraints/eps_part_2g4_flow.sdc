# Partition layout flow constraints, 2.4 GS/s grade

create_clock -name clk -period 6.666 [get_ports clk]

# Leave scan_en and test_mode free, so that shift paths get hold repair too
source constraints/eps_part_margins.sdc
source constraints/eps_part_boundary.sdc
source constraints/eps_part_2g4_ports.sdc
