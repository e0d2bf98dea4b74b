# Partition function mode, 2.4 GS/s grade

create_clock -name clk -period 6.666 [get_ports clk]

# Hold scan shift and test mode off, as the engine runs with both low
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/eps_part_margins.sdc
source constraints/eps_part_boundary.sdc
source constraints/eps_part_2g4_ports.sdc
