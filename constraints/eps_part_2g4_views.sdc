# Partition timing view constraints, 2.4 GS/s grade

create_clock -name clk -period 6.666 [get_ports clk]

# Read the flow's constraints without the outside drivers and loads
source constraints/eps_part_margins.sdc
source constraints/eps_part_2g4_ports.sdc
