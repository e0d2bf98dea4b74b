# Flat core clock insertion and skew

source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(FLAT_CORNER)
set clock [get_clocks clk]
if {$clock eq ""} {
  puts "clock: FAIL the constraints create no clock clk"
  exit 1
}

# Gather the core clock's register and SRAM clock pins over every level
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin [get_pins -hierarchical -quiet {*/A_CLK */A_BIST_CLK}] {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}

# Take each pin's late arrival of the rising edge
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  puts "clock: FAIL no sink of clk has an arrival"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

# Report the spread by level
set report [open $::env(FLAT_REPORT) w]
set lines [list [format "%s: %d sinks, %d without an arrival" $corner [llength $arrivals] $unclocked] \
  [format "%s: insertion %.3f ns at %s" $corner $latest $latest_pin] \
  [format "%s: earliest %.3f ns at %s" $corner $earliest $earliest_pin] \
  [format "%s: skew %.3f ns" $corner $skew]]
foreach entry $arrivals {
  lassign $entry arrival pin
  set parts [split $pin /]
  set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
  append group [expr {[string match *A_*CLK $pin] ? " SRAMs" : " registers"}]
  if {![info exists low($group)]} {
    set low($group) $arrival
    set count($group) 0
  }
  set high($group) $arrival
  incr count($group)
}
foreach group [lsort [array names low]] {
  lappend lines [format "%s: %-18s %6d sinks, arrival %.3f to %.3f ns" $corner $group $count($group) $low($group) $high($group)]
}
foreach line $lines {
  puts "clock: $line"
  puts $report $line
}
close $report

set summary [open $::env(FLAT_SUMMARY) w]
puts $summary [format "%s insertion %.3f skew %.3f sinks %d unclocked %d unannotated %d" $corner $latest $skew \
  [llength $arrivals] $unclocked $flat_unannotated]
close $summary
