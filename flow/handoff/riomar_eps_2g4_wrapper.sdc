# Top-level function mode around the block's views, 2.4 GS/s grade

set core_period 6.666

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# Hold scan shift and test mode off, as the engine runs with both low
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/riomar_eps_margins.sdc
source constraints/riomar_eps_boundary.sdc

# Count each budget from the block's mean register clock
# The view times from its clock pins. A budget that sign-off counts from the
# mean register clock starts at that clock's arrival (clock_arrival, late and
# early, from the hand-off), the late one for launch and the early one for
# capture.
lassign $clock_arrival(clk) core_late core_early
lassign $clock_arrival(ring_clk) ring_late ring_early
lassign $clock_arrival(tck) tap_late tap_early

# Start strobe on the core clock
set_input_delay -clock clk -max [expr {4.1 + $core_late}] [get_ports start]
set_input_delay -clock clk -min [expr {0.0 + $core_early}] [get_ports start]

# Ring bytes at half the ring period
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay -clock ring_clk -max [expr {20.0 + $ring_late}] $ring_inputs
set_input_delay -clock ring_clk -min [expr {0.0 + $ring_early}] $ring_inputs
set_output_delay -clock ring_clk -max [expr {20.0 - $ring_early}] $ring_outputs
set_output_delay -clock ring_clk -min [expr {0.0 - $ring_late}] $ring_outputs

# TAP pins at half the TCK period
set_input_delay -clock tck -max [expr {25.0 + $tap_late}] [get_ports {tms tdi}]
set_input_delay -clock tck -min [expr {0.0 + $tap_early}] [get_ports {tms tdi}]

# Count the tdo budget from the falling edge
# The rising edge's arrival stands in for the falling one's.
set_output_delay -clock tck -clock_fall -max [expr {25.0 - $tap_early}] [get_ports tdo]
set_output_delay -clock tck -clock_fall -min [expr {0.0 - $tap_late}] [get_ports tdo]

# Budget the test inputs
set_input_delay -clock clk -max [expr {1.0 + $core_late}] [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min [expr {0.0 + $core_early}] [get_ports {scan_en test_mode}]

# Reset pins

set reset_pins [get_ports {rst_n ring_rst_n trst_n}]

# Release each reset pin at its own domain's mean register clock
# The view's arcs end at the block's clock pins, so the pin's arrival must
# carry the registers' clock arrival for the bound below to count from the
# pin to the synchronizer, as sign-off's does.
set_input_delay -clock clk -max $core_late [get_ports rst_n]
set_input_delay -clock clk -min $core_early [get_ports rst_n]
set_input_delay -clock ring_clk -max $ring_late [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min $ring_early [get_ports ring_rst_n]
set_input_delay -clock tck -max $tap_late [get_ports trst_n]
set_input_delay -clock tck -min $tap_early [get_ports trst_n]

# Bound the reset pins to one core period
# Each pin is asserted asynchronously and released through its own domain's
# synchronizer, or in test mode by the tester with the clocks stopped.
set_max_delay -ignore_clock_latency -from $reset_pins $core_period

# Drop hold on the reset pins, whose release is never sampled on a clock edge
set_false_path -hold -from $reset_pins

# Ring clock and core clock

# Bound ring to core crossings to one core period
# The configuration and kernel payload is held in the ring domain and taken
# only after its toggle has passed a two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period

# Drop hold from ring to core, whose receivers are synchronizers or held payload
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound core to ring crossings to one core period
# Status bits are quasi-static and pass per-bit synchronizers, and events
# pass a toggle handshake.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period

# Drop hold from core to ring, whose receivers are synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# TAP clock and core clock

# Bound TAP to core crossings to one core period
# The MBIST run request is a toggle and the TAP reset a level, and both enter
# two-flop synchronizers in the core domain.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_period

# Drop hold from TAP to core, whose receivers are synchronizers
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Bound core to TAP crossings to one core period
# BIST done and the core reset pass two-flop synchronizers in the TAP domain,
# and the result bits are copied only once done is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period

# Drop hold from core to TAP, whose receivers are synchronizers or qualified copies
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Count the DAC budget from the clock pin
set_output_delay -clock clk -max 2.7 [get_ports dac_data*]
set_output_delay -clock clk -min 0.0 [get_ports dac_data*]

# Budget the scan ports
set_input_delay -clock clk -max [expr {1.0 + $core_late}] [get_ports scan_in*]
set_input_delay -clock clk -min [expr {0.0 + $core_early}] [get_ports scan_in*]
set_output_delay -clock clk -max [expr {1.0 - $core_early}] [get_ports scan_out*]
set_output_delay -clock clk -min [expr {0.0 - $core_late}] [get_ports scan_out*]
