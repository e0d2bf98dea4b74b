# Top-level scan shift mode

set core_period 40.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# Hold scan shift and test mode on, as the tester does through every shift cycle
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/riomar_eps_margins.sdc
source constraints/riomar_eps_boundary.sdc
source constraints/riomar_eps_ports.sdc

# Count the DAC budget from the clock pin
# The serializer takes the same divided clock in every mode, so the bus is
# counted from the pin in shift too.
set_output_delay -clock clk -max 2.7 [get_ports dac_data*]
set_output_delay -clock clk -min 0.0 [get_ports dac_data*]

# Budget the scan ports
# The tester drives scan_in and strobes scan_out at mid-cycle of the 40 ns
# shift clock, so each side has half the period.
set_input_delay {*}[at_mean_arrival clk] -max 20.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 20.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_out*]
