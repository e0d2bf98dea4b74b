# Global route congestion of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route with the layers and adjustments that the flow's global route uses
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set overflow_file [file rootname $::env(REPORT_FILE)]_overflow.rpt
file delete $overflow_file
global_route -congestion_report_file $overflow_file -allow_congestion -verbose

# Find the centre column between the two partition columns
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions [$inst getBBox]
  }
}
set column_llx [tcl::mathfunc::min {*}[lmap box $partitions {$box xMax}]]
set column_urx [tcl::mathfunc::max {*}[lmap box $partitions {$box xMin}]]
set column_lly [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set column_ury [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
set cut_y [expr {($column_lly + $column_ury) / 2}]
set report [open $::env(REPORT_FILE) w]
set line [format "centre column x %.2f to %.2f, cut at y %.2f" \
  [expr {$column_llx / double($dbu)}] [expr {$column_urx / double($dbu)}] [expr {$cut_y / double($dbu)}]]
puts "congestion: $line"
puts $report $line

# Count the routed nets whose guides cross the cut within the column, by layer
array set crossing {}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set counted 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] < $cut_y && [$box yMax] > $cut_y && [$box xMax] > $column_llx && [$box xMin] < $column_urx} {
      set layer [[$guide getLayer] getName]
      if {![info exists seen([$net getId],$layer)]} {
        set seen([$net getId],$layer) 1
        incr crossing($layer)
      }
      set counted 1
    }
  }
  if {$counted} {
    lappend nets [$net getName]
  }
}
foreach layer [lsort [array names crossing]] {
  set line [format "%-10s %4d nets across the cut" $layer $crossing($layer)]
  puts "congestion: $line"
  puts $report $line
}
set line "nets across the cut: [llength $nets]"
puts "congestion: $line"
puts $report $line

# The router writes no list where nothing overflows, so make sure that it
# routed the nets before taking a missing list as none
if {![file exists $overflow_file]} {
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr routed
    }
  }
  if {$routed == 0} {
    utl::error FLW 1020 "no congestion report $overflow_file and no routed net"
  }
  puts "congestion: no overflow listed for $routed routed nets"
  close [open $overflow_file w]
}

# Sort the overflowing places that the router lists into the column and the rest
set column_overflow 0
set total_overflow 0
set listed 0
set handle [open $overflow_file r]
while {[gets $handle text] >= 0} {
  if {[string match "violation type:*" $text]} {
    incr listed
  }
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text -> x1 y1 x2 y2]} {
    if {$x2 * $dbu > $column_llx && $x1 * $dbu < $column_urx} {
      incr column_overflow
    }
    incr total_overflow
  }
}
close $handle
if {$total_overflow != $listed} {
  utl::error FLW 1021 "read $total_overflow places of the $listed that $overflow_file lists"
}
set line "congested gcell edges: $total_overflow in the die, $column_overflow in the centre column"
puts "congestion: $line"
puts $report $line
close $report
