# Netlist of the changed top

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Write it as the flow writes the final netlist, without physical cells
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_NETLIST)
puts "eco netlist: $::env(ECO_NETLIST)"
