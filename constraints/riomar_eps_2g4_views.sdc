# Top-level timing view constraints, 2.4 GS/s grade

set core_period 6.666

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# Read the flow's constraints without the chip's drivers and loads
source constraints/riomar_eps_margins.sdc
source constraints/riomar_eps_ports.sdc

# Count the DAC budget from the clock pin
set_output_delay -clock clk -max 2.7 [get_ports dac_data*]
set_output_delay -clock clk -min 0.0 [get_ports dac_data*]

# Give the scan ports the nominal 1 ns of the function mode
set_input_delay {*}[at_mean_arrival clk] -max 1.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 1.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_out*]
