# Partition function mode around the partition's views, 2.4 GS/s grade

create_clock -name clk -period 6.666 [get_ports clk]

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

# Budget configuration, start, spill, BIST and scan inputs
set inputs [get_ports {cfg_* start_* spill_in* bist_enable bist_write bist_read bist_addr* bist_data* bist_invert
  bist_clear scan_in*}]
set_input_delay -clock clk -max [expr {4.5 + $late}] $inputs
set_input_delay -clock clk -min [expr {0.0 + $early}] $inputs

# Budget the reset release and the test inputs
# The grade gives rst_n 3.6 ns and scan_en and test_mode 3 ns, as its own
# port budgets do (constraints/eps_part_2g4_ports.sdc).
set_input_delay -clock clk -max [expr {3.6 + $late}] [get_ports rst_n]
set_input_delay -clock clk -min [expr {0.0 + $early}] [get_ports rst_n]
set_input_delay -clock clk -max [expr {3.0 + $late}] [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min [expr {0.0 + $early}] [get_ports {scan_en test_mode}]

# Budget sample, spill, BIST and scan outputs
set outputs [get_ports {sample_out* spill_out* bist_fail* scan_out*}]
set_output_delay -clock clk -max [expr {4.5 - $early}] $outputs
set_output_delay -clock clk -min [expr {0.0 - $late}] $outputs
