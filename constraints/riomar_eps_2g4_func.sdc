# Top-level function mode, 2.4 GS/s grade

set core_period 6.666

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# Hold scan shift and test mode off, as the engine runs with both low
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/riomar_eps_margins.sdc
source constraints/riomar_eps_boundary.sdc
source constraints/riomar_eps_ports.sdc

# Count the DAC budget from the clock pin
# The serializer sits beside the clock pin's corner and is clocked from that
# pin, so the output bank's own clock latency belongs to the 6.666 ns cycle.
set_output_delay -clock clk -max 2.7 [get_ports dac_data*]
set_output_delay -clock clk -min 0.0 [get_ports dac_data*]

# Budget the scan ports
# The chains are idle at core speed, but the scan flops keep their scan-input
# check, so give the ports a nominal 1 ns to keep their paths bounded.
set_input_delay {*}[at_mean_arrival clk] -max 1.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 1.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_out*]
