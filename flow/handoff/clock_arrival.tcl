# Mean register clock arrival of each clock

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(ARRIVAL_SPEF)

# Read the sign-off constraints of the mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# Take each clock's reference pin, whose late and early arrival the port
# budgets count from, and write them for a session that sees only the views
set corner [lindex $::env(CORNERS) 0]
set output [open $::env(ARRIVAL_FILE) w]
puts $output "# $::env(DESIGN_NAME) $corner: clock arrival at the mean register, late and early, in ns"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set reference [at_mean_arrival $clock]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    close $output
    file delete $::env(ARRIVAL_FILE)
    utl::error FLW 980 "clock $clock has no reference pin, so its tree is not seen"
  }
  set pin [get_pins [lindex $reference [expr {$index + 1}]]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $output [format "set clock_arrival(%s) {%.4f %.4f}" $clock $late $early]
  puts [format "clock arrival: %s %s late %.4f early %.4f ns" $corner $clock $late $early]
}
close $output
