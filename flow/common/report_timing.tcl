# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# Derate 5% both ways, as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Time the clock tree once it is built, the global routes once they exist and
# the extracted wires once routing is done
if {![string match 3_* $::env(TIMING_STAGE)]} {
  set_propagated_clock [all_clocks]
}
if {[string match 5_1_* $::env(TIMING_STAGE)]} {
  estimate_parasitics -global_routing
} elseif {[regexp {^(5_[2-9]|5_route|6_)} $::env(TIMING_STAGE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE)_timing.spef
  read_spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE)_timing.spef
} else {
  estimate_parasitics -placement
}

set report $::env(TIMING_REPORT)
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report

# Summarize each corner
set summary [open $report a]
foreach corner {slow fast} {
  set line [format "%s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts "timing $line"
  puts $summary $line
}

# Separate the paths between registers from those at the ports
set inner [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -corner slow -sort_by_slack -group_path_count 1]
if {$inner ne {}} {
  set line [format "slow: register to register setup wns %.3f" [expr {[[lindex $inner 0] slack] * 1e9}]]
  puts "timing $line"
  puts $summary $line
}
close $summary
report_checks -from [all_registers] -to [all_registers] -path_delay max -corner slow -group_path_count 5 >> $report
report_design_area >> $report
