# Power of one workload at the typical corner

source [file join [file dirname [info script]] flat_load.tcl]

set workload $::env(POWER_WORKLOAD)
set scope $::env(POWER_SCOPE)
if {![file exists $::env(POWER_VCD)]} {
  puts "power: FAIL $::env(POWER_VCD) is missing"
  exit 1
}

# Take the activity of every pin from the simulation
puts "power: $workload activity from $::env(POWER_VCD), scope $scope"
read_vcd -scope $scope $::env(POWER_VCD)
with_output_to_variable annotation {report_activity_annotation}
set pins 0
set from_vcd 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      set from_vcd $count
    }
  }
}
if {$pins == 0} {
  puts "power: FAIL no activity annotation was reported"
  exit 1
}
set annotated [expr {100.0 * $from_vcd / $pins}]
puts [format "power: %d of %d pins (%.1f%%) take their activity from the simulation" $from_vcd $pins $annotated]

# Report the design, then sum the leaf cells of each level
report_power -digits 4 > $::env(POWER_REPORT)
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set levels [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set parts [split [get_full_name $inst] /]
  set level [expr {[llength $parts] > 1 ? [lindex $parts 0] : $::env(FLAT_TOP)}]
  if {![dict exists $levels $level]} {
    dict set levels $level 0.0
  }
  dict set levels $level [expr {[dict get $levels $level] + [lindex [sta::instance_power $inst $scene] 3]}]
}
set report [open $::env(POWER_REPORT) a]
dict for {level watts} $levels {
  puts $report [format "level %-10s %9.3f mW" $level [expr {$watts * 1e3}]]
}
close $report

set line [format "%s total_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.3f annotated_pct %.1f unannotated %d" \
  $workload [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  $annotated $flat_unannotated]
dict for {level watts} $levels {
  append line [format " %s_mw %.3f" $level [expr {$watts * 1e3}]]
}
puts "power: $line"
set summary [open $::env(POWER_SUMMARY) w]
puts $summary $line
close $summary
