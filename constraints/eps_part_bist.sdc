# Partition memory BIST mode

create_clock -name clk -period 7.5 [get_ports clk]

# Hold scan shift and test mode off, as the memory BIST runs at core speed with both low
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/eps_part_margins.sdc
source constraints/eps_part_boundary.sdc
source constraints/eps_part_ports.sdc
