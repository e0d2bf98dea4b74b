# Hand-off netlist with supplies

read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "hand-off netlist: supplies included in $::env(HANDOFF_NETLIST)"
