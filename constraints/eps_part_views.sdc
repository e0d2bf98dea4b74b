# Partition timing view constraints

create_clock -name clk -period 7.5 [get_ports clk]

# Read the flow's constraints without the outside drivers and loads
source constraints/eps_part_margins.sdc
source constraints/eps_part_ports.sdc
