# Partition port budgets

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# Budget configuration, start, spill and BIST inputs
# The top spends up to 4.5 ns of the cycle on its long routes into the
# partition, so every input arrives 4.5 ns after the mean register clock.
set part_inputs [get_ports {cfg_* start_* spill_in* bist_enable bist_write bist_read bist_addr* bist_data* bist_invert bist_clear}]
set_input_delay {*}$outside -max 4.5 $part_inputs
set_input_delay {*}$outside -min 0.0 $part_inputs

# Budget sample, spill and BIST outputs
# The top needs the same 4.5 ns to carry them to the DAC bank and the crossbar.
set part_outputs [get_ports {sample_out* spill_out* bist_fail*}]
set_output_delay {*}$outside -max 4.5 $part_outputs
set_output_delay {*}$outside -min 0.0 $part_outputs

# Time the reset release
# rst_n comes from the top's core reset synchronizer, so its release is a
# clocked path with the input budget, checked by recovery and removal.
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Budget test inputs and chains
# The modes hold scan_en and test_mode by case analysis, and these delays
# serve the flow, which leaves them free. Chains cross the top like any other
# signal and take the same budget.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 4.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
