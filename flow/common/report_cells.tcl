# Cell count and utilization

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the cells into classes by their masters
proc cell_class {master} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[$master isFiller] || [string match *decap* $name] || [string match *fill* $name]} {
    return fill
  }
  if {[regexp {_(slgcp|lgcp)_} $name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return flop
  }
  if {[regexp {_(buf|dlygate)} $name]} {
    return buffer
  }
  if {[regexp {_(inv)_} $name]} {
    return inverter
  }
  if {[regexp {_tie(hi|lo)} $name]} {
    return tie
  }
  return logic
}

set classes {flop clock_gate logic buffer inverter tie fill macro}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
}

# Measure the rows, which is the area that the SRAMs and halos leave free
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

set cell_count 0
set cell_area 0.0
set report [open $::env(REPORT_FILE) w]
foreach class $classes {
  set line [format "%-11s %7d %12.1f um2" $class $count($class) $area($class)]
  puts "cells: $line"
  puts $report $line
  if {$class ni {fill macro}} {
    incr cell_count $count($class)
    set cell_area [expr {$cell_area + $area($class)}]
  }
}
set line [format "%-11s %7d %12.1f um2, rows %.1f um2, utilization %.1f%%" \
  standard $cell_count $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts "cells: $line"
puts $report $line
close $report
