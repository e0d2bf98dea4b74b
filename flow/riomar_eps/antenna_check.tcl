# Partition edge diode check

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ANTENNA_REACH) * $dbu}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Distance from a point to the nearest diffusion on a net: a diode, or the
# output of a cell at the top, such as a tie cell that repair put beside a pin
proc nearest_diode {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] ne $::env(ANTENNA_CELL) && ([$master getType] eq "BLOCK" || ![$iterm isOutputSignal])} {
      continue
    }
    lassign [centre [$inst getBBox]] diode_x diode_y
    set nearest [expr {min($nearest, hypot($diode_x - $x, $diode_y - $y))}]
  }
  return $nearest
}

# Every partition input and every gate that a partition drives needs a diode within reach
set checked 0
set missing 0
set worst 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]" [centre [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && [[$gate getMaster] getType] ne "BLOCK" \
            && [[$gate getMaster] getName] ne $::env(ANTENNA_CELL)} {
          lappend places "[$gate getName]/[[$load getMTerm] getName]" [centre [$gate getBBox]]
        }
      }
    }
    foreach {place point} $places {
      set distance [expr {[nearest_diode $net {*}$point] / $dbu}]
      set worst [expr {max($worst, $distance)}]
      incr checked
      if {$distance * $dbu > $reach} {
        if {$missing < 20} {
          puts [format "partition antennas: %s has no diode within %.1f um (nearest %.1f um)" $place \
            $::env(ANTENNA_REACH) $distance]
        }
        incr missing
      }
    }
  }
}

set line [format "pins and gates %d, without a diode within %.1f um %d, farthest diode %.1f um" \
  $checked $::env(ANTENNA_REACH) $missing $worst]
puts "partition antennas: $line"
set report [open $::env(REPORT_FILE) w]
puts $report $line
close $report
if {$checked == 0 || $missing > 0} {
  utl::error FLW 1070 "partition antennas fail: $missing of $checked pins and gates have no diode within reach"
}
