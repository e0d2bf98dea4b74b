# Reference register arrivals of a mode and corner

# Read the layout and parasitics
foreach library $::env(REFERENCE_LIBERTY) {
  read_liberty $library
}
foreach lef $::env(REFERENCE_LEFS) {
  read_lef $lef
}
read_def $::env(REFERENCE_DEF)
read_spef $::env(REFERENCE_SPEF)
set level [[ord::get_db_block] getName]
set mode $::env(REFERENCE_MODE)
set corner $::env(REFERENCE_CORNER)
puts "reference arrival: $level $mode $corner, layout and parasitics read"

# Read the mode against the built tree
set ::clock_tree_built 1
source $::env(REFERENCE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# A load that the constraints set after their first arrival query reaches
# the nets only then, and the sign-off run reads them again too.
read_spef $::env(REFERENCE_SPEF)

# Find each clock's reference register
# The procedures hand the chosen register to the port delays alone, so take
# it back from the constraints as the timer writes them.
set written [file rootname $::env(REFERENCE_FILE)]_written.sdc
write_sdc -no_timestamp -digits 6 $written
set references {}
set handle [open $written]
while {[gets $handle line] >= 0} {
  if {[string first -reference_pin $line] < 0} {
    continue
  }
  if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports } \
      $line -> clock pin]} {
    close $handle
    error "reference arrival: cannot read the written line: $line"
  }
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    close $handle
    error "reference arrival: $clock counts from both [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
close $handle
if {[dict size $references] == 0} {
  error "reference arrival: no port delay has a reference pin in $::env(REFERENCE_SDC)"
}

# Write the late and early arrivals
set output [open $::env(REFERENCE_FILE) w]
puts $output "# $level $mode $corner: reference register arrivals in ns after the clock edge"
foreach clock [lsort [dict keys $references]] {
  set pin [get_pins [dict get $references $clock]]
  set clocks [lmap other [get_property $pin clocks] {get_name $other}]
  if {$clocks ne [list $clock]} {
    close $output
    file delete $::env(REFERENCE_FILE)
    error "reference arrival: [get_full_name $pin] is reached by $clocks, not by $clock alone"
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  foreach transition {rise fall} edge $waveform {
    set edge [sta::time_sta_ui $edge]
    set late [expr {[get_property $pin arrival_max_$transition] - $edge}]
    set early [expr {[get_property $pin arrival_min_$transition] - $edge}]
    puts $output [format "reference\t%s\t%s\t%s\t%.6f\t%.6f" $clock [get_full_name $pin] $transition $late $early]
    puts [format "reference arrival: %s %s %s late %.6f early %.6f ns at %s" $corner $clock $transition $late $early \
      [get_full_name $pin]]
  }
}
close $output
