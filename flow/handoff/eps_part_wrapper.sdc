# Partition function mode around the partition's views

create_clock -name clk -period 7.5 [get_ports clk]

# Hold scan shift and test mode off, as the engine runs with both low
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/eps_part_margins.sdc
source constraints/eps_part_boundary.sdc

# Count each budget from the partition's mean register clock
# The view times from its clock pin. A budget that sign-off counts from the
# mean register clock starts at that clock's arrival (clock_arrival, late and
# early, from the hand-off), the late one for launch and the early one for
# capture.
lassign $clock_arrival(clk) late early

# Budget configuration, start, spill, BIST and test inputs, and the reset release
set inputs [get_ports {cfg_* start_* spill_in* bist_enable bist_write bist_read bist_addr* bist_data* bist_invert
  bist_clear rst_n scan_en test_mode scan_in*}]
set_input_delay -clock clk -max [expr {4.5 + $late}] $inputs
set_input_delay -clock clk -min [expr {0.0 + $early}] $inputs

# Budget sample, spill, BIST and scan outputs
set outputs [get_ports {sample_out* spill_out* bist_fail* scan_out*}]
set_output_delay -clock clk -max [expr {4.5 - $early}] $outputs
set_output_delay -clock clk -min [expr {0.0 - $late}] $outputs
