# Worst port paths of a level's layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(PORT_SPEF)

# Read the function mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Find the worst setup and hold of the paths that start or end at a port
set corner [lindex $::env(CORNERS) 0]
set report [open $::env(REPORT_FILE) w]
foreach {check delay} {setup max hold min} {
  set paths [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -sort_by_slack -group_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay $delay -sort_by_slack -group_path_count 1]]
  if {$paths eq {}} {
    close $report
    utl::error FLW 986 "no $check path at the ports"
  }
  set worst [lindex [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  set line [format "%s %s layout port paths %s %+.3f ns from %s to %s" $::env(DESIGN_NAME) $corner $check \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts "port paths: $line"
  puts $report $line
}
close $report
