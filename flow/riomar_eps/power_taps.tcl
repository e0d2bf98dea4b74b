# Supply taps of the top grid

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer $::env(POWER_TAP_LAYER)

# List each rail's straps on the tap layer as boxes in microns
proc straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return 1
    }
  }
  return 0
}

# Centre line of the strap nearest to a height that spans a point's x
proc strap_near {boxes x y} {
  set best {}
  foreach box $boxes {
    lassign $box llx lly urx ury
    set centre [expr {($lly + $ury) / 2}]
    if {$x >= $llx && $x <= $urx && ($best eq {} || abs($centre - $y) < abs($best - $y))} {
      set best $centre
    }
  }
  if {$best eq {}} {
    utl::error FLW 1030 "no strap crosses x = $x database units"
  }
  return $best
}

# Three taps on each rail's northernmost strap, at a sixth, a half and five
# sixths of the width, and two on the east edge at a third and two thirds of
# the height, just inside the die
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set east_x [expr {[$die xMax] - round($::env(POWER_TAP_EDGE) * $dbu)}]
set report [open $::env(REPORT_FILE) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes [straps $net $layer]
  set taps {}
  foreach share {1 3 5} {
    set x [expr {[$die xMin] + $width * $share / 6}]
    lappend taps [list $x [strap_near $boxes $x [$die yMax]]]
  }
  foreach share {1 2} {
    lappend taps [list $east_x [strap_near $boxes $east_x [expr {[$die yMin] + $height * $share / 3}]]]
  }
  foreach tap $taps {
    lassign $tap x y
    if {![on_strap $boxes $x $y]} {
      utl::error FLW 1031 "tap of $name at $x $y is off its straps"
    }
    set line [format "%s %s %.2f %.2f" $name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "power taps: $line"
    puts $report $line
  }
}
close $report
