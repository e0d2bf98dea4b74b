# Partition layout flow constraints

create_clock -name clk -period 7.5 [get_ports clk]

# Leave scan_en and test_mode free, so that shift paths get hold repair too
source constraints/eps_part_margins.sdc
source constraints/eps_part_boundary.sdc
source constraints/eps_part_ports.sdc
