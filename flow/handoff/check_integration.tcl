# Integration check of a level's hand-off views

set block_name $::env(CHECK_BLOCK)
set corner $::env(CHECK_CORNER)
set faults {}
set summary {}

proc fault {text} {
  lappend ::faults $text
  puts "integration: FAIL $text"
}

# Write the report and stop with an error if anything failed
proc finish {} {
  set report [open $::env(CHECK_REPORT) w]
  foreach line $::summary {
    puts $report $line
  }
  puts $report "faults [llength $::faults]"
  foreach text $::faults {
    puts $report $text
  }
  close $report
  if {[llength $::faults] > 0} {
    utl::error FLW 985 "integration check of $::block_name at $::corner: [llength $::faults] faults"
  }
  puts "integration: $::block_name $::corner passed"
}

# Check that every view is there
set lefs $::env(CHECK_LEFS)
set libraries $::env(CHECK_LIBERTY)
set inputs [list {*}$lefs {*}$libraries $::env(CHECK_WRAPPER) $::env(CHECK_SDC) $::env(CHECK_ARRIVAL)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fault "$file is missing or empty"
  }
}
if {[llength $faults] > 0} {
  finish
}
puts "integration: $block_name at $corner, [llength $inputs] input files"

# Read the technology, cells, SRAM and block
foreach lef $lefs {
  if {[catch {read_lef $lef}]} {
    fault "cannot read $lef"
  }
}
foreach library $libraries {
  if {[catch {read_liberty $library}]} {
    fault "cannot read $library"
  }
}
set master [[ord::get_db] findMaster $block_name]
set cells [get_lib_cells -quiet */$block_name]
if {$master eq "NULL"} {
  fault "no abstract of $block_name in [join $lefs]"
}
if {[llength $cells] != 1} {
  fault "[llength $cells] timing views of $block_name in [join $libraries]"
}
if {[llength $faults] > 0} {
  finish
}
puts "integration: timing view [get_full_name $cells]"

# Hold the abstract's pins to the timing view's
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins [lmap pin [get_lib_pins -of_objects $cells] {get_name $pin}]
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    fault "pin $pin of the timing view is not in the abstract"
  }
}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    fault "pin $pin of the abstract is not in the timing view"
  }
}
puts "integration: abstract [llength $lef_pins] signal pins, timing view [llength $lib_pins]"

# Count the pins by side and layer, and check that each signal pin is on an edge
set width [$master getWidth]
set height [$master getHeight]
set sides {}
foreach mterm [$master getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set side {}
      if {[$box xMin] == 0} { lappend side west }
      if {[$box xMax] == $width} { lappend side east }
      if {[$box yMin] == 0} { lappend side south }
      if {[$box yMax] == $height} { lappend side north }
      if {$side ne {}} {
        set on_edge 1
      }
      if {!$supply} {
        dict set sides "[join $side +] $layer" [$mterm getName] 1
      }
    }
  }
  if {!$supply && !$on_edge} {
    fault "pin [$mterm getName] lies on no edge of the abstract"
  }
}
dict for {place pins} $sides {
  set line "pins $place [dict size $pins]"
  lappend summary $line
  puts "integration: $line"
}

# Link the wrapper
if {[catch {read_verilog $::env(CHECK_WRAPPER)}]} {
  fault "cannot read $::env(CHECK_WRAPPER)"
  finish
}
if {[catch {link_design $::env(CHECK_WRAPPER_TOP)}]} {
  fault "the wrapper does not link"
  finish
}
set block [ord::get_db_block]
set instance {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_name} {
    lappend instance $inst
  }
}
if {[llength $instance] != 1} {
  fault "the wrapper holds [llength $instance] instances of $block_name"
  finish
}

# Check that every wrapper port reaches the block and every block pin a port
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set reached 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $instance} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    fault "wrapper port [$bterm getName] does not reach [$instance getName]"
  }
}
foreach iterm [$instance getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fault "pin [[$iterm getMTerm] getName] of [$instance getName] reaches no wrapper port"
  }
}
puts "integration: wrapper $::env(CHECK_WRAPPER_TOP) linked, [llength [$block getBTerms]] ports"

# Constrain the wrapper with the block's clock arrivals of this corner
if {[catch {source $::env(CHECK_ARRIVAL)}] || ![array exists clock_arrival]} {
  fault "cannot read the clock arrivals in $::env(CHECK_ARRIVAL)"
  finish
}
if {[catch {read_sdc $::env(CHECK_SDC)}]} {
  fault "cannot read $::env(CHECK_SDC)"
  finish
}
set_propagated_clock [all_clocks]

# Check that every port is constrained
set setup_report [file rootname $::env(CHECK_REPORT)].setup
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints > $setup_report
set handle [open $setup_report]
set listed {}
while {[gets $handle line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    fault "$count $what"
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[regexp {^\[(?:INFO|WARNING) [A-Z]+-\d+\]} $line]} {
    puts "integration: note $line"
  } elseif {[string trim $line] ne ""} {
    fault "unread line in the constraint check: $line"
  }
}
close $handle
if {$listed ne {}} {
  fault "unconstrained: [join [lrange $listed 0 19]]"
}

# Check that a timed path starts or ends at every port that case analysis leaves free
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set untimed {}
set ports 0
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clock_ports || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  incr ports
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  if {[llength $paths] == 0} {
    lappend untimed $name
  }
}
if {$untimed ne {}} {
  fault "[llength $untimed] ports without a timed path: [join [lrange $untimed 0 19]]"
}
puts "integration: $ports ports checked for timed paths"

# Report the worst setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  fault "no timed path: setup $setup, hold $hold"
  finish
}
set line [format "%s %s setup %+.3f ns hold %+.3f ns" $block_name $corner $setup $hold]
lappend summary $line
puts "integration: $line"
set paths_report [file rootname $::env(CHECK_REPORT)].paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $paths_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths_report

finish
