# Hand-off timing view and abstract

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# Read the view constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the model from this session's one corner
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "hand-off views: $corner timing view in $::env(VIEW_LIB)"

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "hand-off views: abstract in $::env(VIEW_LEF)"
}
