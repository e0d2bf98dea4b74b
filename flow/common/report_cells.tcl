# Cell count and utilization

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the cells into classes by their names and masters
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {[string match *decap* $name]} {
    return decap
  }
  if {[$master isFiller] || [string match *_fill_* $name]} {
    return fill
  }
  if {[string match *antenna* $name]} {
    return antenna
  }
  if {[regexp {_(slgcp|lgcp)_} $name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return flop
  }
  if {[string match hold* [$inst getName]]} {
    return hold
  }
  if {[string match clkbuf_* [$inst getName]]} {
    return clock_buffer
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

set classes {flop clock_gate logic buffer clock_buffer hold inverter tie spare antenna decap fill macro}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $inst]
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
  set line [format "%-12s %7d %12.1f um2" $class $count($class) $area($class)]
  puts "cells: $line"
  puts $report $line
  if {$class ni {decap fill macro}} {
    incr cell_count $count($class)
    set cell_area [expr {$cell_area + $area($class)}]
  }
}
set line [format "%-12s %7d %12.1f um2, rows %.1f um2, utilization %.1f%%" \
  standard $cell_count $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts "cells: $line"
puts $report $line
close $report
