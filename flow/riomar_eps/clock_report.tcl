# Core clock arrival report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source [file join [file dirname [info script]] clock_latency.tcl]

# Time the global routes once they exist and the extracted wires once routing is done
set_propagated_clock [all_clocks]
if {[string match 5_1_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} elseif {[regexp {^(5_[2-9]|5_route|6_)} $::env(REPORT_STAGE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_clock.spef
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_clock.spef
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
foreach group {dac_bank control crossbar spare} {
  set tap [$block findInst clock_tap_$group]
  if {$tap eq "NULL"} {
    continue
  }
  set sinks [tree_sinks [[$tap findITerm X] getNet]]
  set line [format "%-12s %5d %8.3f" $group [llength $sinks] [mean_arrival $sinks]]
  puts "clock report: $line"
  puts $report $line
}
close $report

# Insertion and skew over the top's registers and, by their views, the
# partitions' own, at each corner, held to the limits
set faults 0
set summary {}
foreach corner {slow fast} {
  set latency_file $::env(REPORT_FILE).$corner
  report_clock_latency -clock clk -corner $corner -include_internal_latency > $latency_file
  set handle [open $latency_file]
  set text [read $handle]
  close $handle
  file delete $latency_file
  set low {}
  set high {}
  set skew {}
  foreach text_line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $text_line -> min max]} {
      lappend low $min
      lappend high $max
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $text_line -> value]} {
      lappend skew $value
    }
  }
  if {[llength $high] == 0 || [llength $skew] == 0} {
    utl::error FLW 1060 "no latency or skew read for clk at the $corner corner"
  }
  set insertion [tcl::mathfunc::max {*}$high]
  set spread [tcl::mathfunc::max {*}$skew]
  lappend summary [format "%s: insertion %.2f to %.2f ns (limit %.2f), skew %.2f ns (limit %.2f)" $corner \
    [tcl::mathfunc::min {*}$low] $insertion $::env(CLOCK_INSERTION_LIMIT) $spread $::env(CLOCK_SKEW_LIMIT)]
  if {$insertion > $::env(CLOCK_INSERTION_LIMIT) || $spread > $::env(CLOCK_SKEW_LIMIT)} {
    incr faults
  }
  set handle [open $::env(REPORT_FILE) a]
  puts -nonewline $handle $text
  close $handle
  report_clock_skew -clock clk -corner $corner -include_internal_latency >> $::env(REPORT_FILE)
}
set handle [open $::env(REPORT_FILE) a]
foreach line $summary {
  puts "clock report: $line"
  puts $handle $line
}
close $handle
puts "clock report: $::env(REPORT_FILE)"

# Hold the routed tree to the limits. Before routing the wires are estimates,
# which put the trunk up to 0.2 ns late, so a miss there is only reported.
if {$faults > 0} {
  if {[regexp {^(5_[2-9]|5_route|6_)} $::env(REPORT_STAGE)]} {
    utl::error FLW 1061 "clock insertion or skew over its limit at $faults corners"
  }
  utl::warn FLW 1062 "clock insertion or skew over its limit at $faults corners, by estimated wires"
}
