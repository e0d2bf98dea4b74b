# Top-level port budgets and crossings

source /opt/signoff/sdc.tcl

# Start strobe on the core clock
set core_outside [at_mean_arrival clk]

set_input_delay {*}$core_outside -max 4.1 [get_ports start]
set_input_delay {*}$core_outside -min 0.0 [get_ports start]

# Ring bytes at half the ring period
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# TAP pins at half the TCK period
set tap_outside [at_mean_arrival tck]

set_input_delay {*}$tap_outside -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]

# Count the tdo budget from the falling edge
# TDO changes on the falling edge of TCK (IEEE 1149.1) and the outside samples
# it on the next rising edge, so its half-period budget starts at the falling edge.
set_output_delay {*}$tap_outside -clock_fall -max 25.0 [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0.0 [get_ports tdo]

# Budget the test inputs
# The modes hold scan_en and test_mode by case analysis. These delays serve
# the flow, which leaves both free, and they change only between patterns.
set_input_delay {*}$core_outside -max 1.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# Reset pins

set reset_pins [get_ports {rst_n ring_rst_n trst_n}]

# Bound the reset pins to one core period
# Each pin is asserted asynchronously and released through its own domain's
# synchronizer, or in test mode by the tester with the clocks stopped.
set_max_delay -ignore_clock_latency -from $reset_pins $core_period

# Drop hold on the reset pins, whose release is never sampled on a clock edge
set_false_path -hold -from $reset_pins

# Ring clock and core clock

# Bound ring to core crossings to one core period
# The configuration and kernel payload is held in the ring domain and taken
# only after its toggle has passed a two-flop synchronizer, two core cycles
# at the least, so one core period keeps the payload ahead of its qualifier.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period

# Drop hold from ring to core, whose receivers are synchronizers or held payload
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound core to ring crossings to one core period
# Status levels pass per-bit synchronizers and events a toggle handshake. The
# engine state crosses in a code that changes one bit a core cycle, so this
# bound also keeps its bits in order. The exception is a start sampled on the
# edge on which the engine stops. Running then rises as stopping falls, and a
# ring edge between the two reads stopping or stopped, both states that the
# engine has just left. Release 1.0 changes both bits at the end of every
# stop.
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
# and the result bits are copied only once done is seen, so one core period
# keeps them settled well ahead of their qualifier.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period

# Drop hold from core to TAP, whose receivers are synchronizers or qualified copies
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
