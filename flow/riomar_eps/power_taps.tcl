# Supply taps of the top grid

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer $::env(POWER_TAP_LAYER)

# List each rail's shapes on the tap layer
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

proc pin_boxes {bterm layer} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Spur under a north tap: a vertical shape from the die edge that overlaps a
# horizontal shape of the same rail
proc north_spur {boxes x top} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x < $llx || $x > $urx || $ury != $top || $ury - $lly <= $urx - $llx} {
      continue
    }
    foreach strap $boxes {
      lassign $strap sllx slly surx sury
      if {$surx - $sllx > $sury - $slly && $sllx <= $llx && $surx >= $urx && $slly >= $lly && $slly < $ury} {
        return [list $lly $ury]
      }
    }
  }
  return {}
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

# Three taps on each rail's north spurs, just inside the die, and two on the
# east edge at a third and two thirds of the height, just inside the die
set height [expr {[$die yMax] - [$die yMin]}]
set edge [expr {round($::env(POWER_TAP_EDGE) * $dbu)}]
set east_x [expr {[$die xMax] - $edge}]
set north_y [expr {[$die yMax] - $edge}]
set report [open $::env(REPORT_FILE) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes [straps $net $layer]
  set pins [pin_boxes [$block findBTerm $name] $layer]
  set taps {}
  foreach tap_x $::env(POWER_TAP_$name) {
    set x [expr {round($tap_x * $dbu)}]
    if {[north_spur $boxes $x [$die yMax]] eq {}} {
      utl::error FLW 1032 "no $name spur from the north edge to a strap at x = $tap_x um"
    }
    if {![on_strap $pins $x [$die yMax]]} {
      utl::error FLW 1033 "the $name spur at x = $tap_x um has no pin at the north edge"
    }
    lappend taps [list $x $north_y]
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
