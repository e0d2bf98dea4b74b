# Partition views from its layout

# Read one corner, so that every arc of the model comes from it
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the built tree over the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Keep the source latency out of the model, since the top times its own tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name eps_part_$::env(VIEW_CORNER) -cell_name eps_part $::env(VIEW_LIB)
puts "part views: $::env(VIEW_LIB)"

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "part views: $::env(VIEW_LEF)"
}
