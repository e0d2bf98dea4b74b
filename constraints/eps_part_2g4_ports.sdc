# Partition port budgets, 2.4 GS/s grade

source constraints/eps_part_ports.sdc

# Budget the reset release
# At 6.666 ns the port and the top's register share 6.446 ns. rst_n reaches
# every register's asynchronous reset through a buffer tree of about 2.5 ns at
# the slow corner, so the top side keeps 3.6 ns. Its route from the core
# reset synchronizer used about 2.9 ns in release 1.1.
set_input_delay {*}$outside -max 3.6 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Budget the test inputs
# scan_en and test_mode change only between patterns, and the modes hold them
# by case analysis, so the flow gives them 3 ns and spends no repair on
# a core-speed path that never toggles.
set_input_delay {*}$outside -max 3.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
