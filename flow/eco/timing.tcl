# Timing of the changed paths

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
set block [ord::get_db_block]

# Read the function mode against the built tree, with wires estimated from placement
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Take each spare's output and the pins it took over, where they are connected
set pins {}
set outputs {}
set handle [open $::env(TIMING_SPARES)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set spare [$block findInst [lindex $words 1]]
  if {$spare eq "NULL"} {
    utl::error FLW 991 "eco timing: no spare [lindex $words 1]"
  }
  if {![string match sg13g2_tie* [lindex $words 2]]} {
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins "[$spare getName]/[[$iterm getMTerm] getName]"
        lappend outputs "[$spare getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  lappend pins {*}[lrange $words 6 end]
}
close $handle

# Take the worst path through a pin at one corner
proc worst {pin delay corner} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {$paths eq {}} {
    return [list - -]
  }
  set path [lindex $paths 0]
  list [format %+.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

# Find the worst setup and hold through each pin, at the slow corner and hold
# at the fast one, and the pin's slowest transition
set report [open $::env(TIMING_REPORT) w]
puts $report "# $::env(TIMING_LABEL): pin, slow setup slack ns, slow hold, fast hold, slew ns, setup endpoint"
foreach pin $pins {
  lassign [worst $pin max slow] setup endpoint
  if {$setup eq "-" && $pin in $outputs} {
    utl::error FLW 992 "eco timing: no path through $pin"
  }
  lassign [worst $pin min slow] hold
  lassign [worst $pin min fast] fast_hold
  set slew [format %.3f [get_property [get_pins $pin] slew_max]]
  set line [format "%-44s %7s %7s %7s %6s  %s" $pin $setup $hold $fast_hold $slew $endpoint]
  puts "eco timing: $line"
  puts $report $line
}

# Count slew, load and fanout limits broken anywhere
set line "slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
puts "eco timing: $line"
puts $report "# $line"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
