# Core clock arrival report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source [file join [file dirname [info script]] clock_latency.tcl]

set_propagated_clock [all_clocks]
if {[string match 5_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# Mean late arrival of each group of registers at the slow corner
set line [format "%-12s %5s %8s" group pins mean_ns]
puts "clock report: $line"
puts $report $line
set line [format "%-12s %5d %8.3f" partition 4 [partition_register_arrival]]
puts "clock report: $line"
puts $report $line
foreach group {dac_bank control crossbar} {
  set sinks [tree_sinks [[[$block findInst clock_tap_$group] findITerm X] getNet]]
  set line [format "%-12s %5d %8.3f" $group [llength $sinks] [mean_arrival $sinks]]
  puts "clock report: $line"
  puts $report $line
}
close $report

# Insertion and skew over the top's registers and, by their views, the
# partitions' own, at each corner
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -include_internal_latency >> $::env(REPORT_FILE)
  report_clock_skew -clock clk -corner $corner -include_internal_latency >> $::env(REPORT_FILE)
}
puts "clock report: $::env(REPORT_FILE)"
