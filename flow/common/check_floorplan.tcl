# Floorplan and scan target check

# Usage: openroad -exit flow/common/check_floorplan.tcl, with
#   CHECK_LEVEL       eps_part or riomar_eps
#   CHECK_LEFS        technology LEF first, then cell and macro LEFs
#   CHECK_FLOORPLAN   DEF after the scan swap, before placement (utilization)
#   CHECK_PLACED      DEF after placement and scan stitching
#   CHECK_CONFIG      the level's flow config.mk
#   CHECK_CHAINS      scan chain report of the placed design

set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok   $message"
}

proc config_value {name} {
  set file [open $::env(CHECK_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    fail "$name is not set in $::env(CHECK_CONFIG)"
    return ""
  }
  return [string trim $value]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_standard_cell {inst} {
  set type [[$inst getMaster] getType]
  return [string match CORE* $type]
}

set level $::env(CHECK_LEVEL)
foreach variable {CHECK_LEFS CHECK_FLOORPLAN CHECK_PLACED CHECK_CONFIG CHECK_CHAINS} {
  if {![info exists ::env($variable)]} {
    puts "check: FAIL $variable is not set"
    exit 1
  }
}

# Read the libraries
set first 1
foreach lef $::env(CHECK_LEFS) {
  if {$first} {
    read_lef -tech $lef
    set first 0
  } else {
    read_lef -library $lef
  }
}

# Measure utilization of the free area after the scan swap
read_def $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$row_area <= 0} {
  fail "the floorplan has no rows"
} else {
  set utilization [expr {$cell_area / $row_area}]
  set text [format "utilization after the scan swap %.3f (cells %.0f um2, rows %.0f um2)" $utilization $cell_area $row_area]
  if {$level eq "eps_part" && abs($utilization - 0.52) > 0.02} {
    fail "$text, target 0.52"
  } else {
    pass $text
  }
}
odb::dbChip_destroy [[ord::get_db] getChip]

# Read the placed design
read_def $::env(CHECK_PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_middle_y [expr {($die_y0 + $die_y1) / 2}]

# Check the routing layers
set top_layer [config_value MAX_ROUTING_LAYER]
set wanted_layer [dict get {eps_part Metal5 riomar_eps TopMetal1} $level]
if {$top_layer ne $wanted_layer} {
  fail "top routing layer $top_layer, target $wanted_layer"
} else {
  pass "top routing layer $top_layer"
}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_index [lsearch $layer_order $wanted_layer]

# Collect signal pins with their layers and places
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $top_index} {
        fail "pin [$bterm getName] on $layer, above $wanted_layer"
      }
      lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set placed 1
    }
  }
  if {!$placed} {
    fail "pin [$bterm getName] is not placed"
  }
}

# Check the partition's SRAMs, halos and pin edge
if {$level eq "eps_part"} {
  set halo [expr {round([config_value SRAM_HALO] * [$block getDbUnitsPerMicron])}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 4} {
    fail "[llength $srams] SRAMs placed, target 4"
  }
  set band_y0 $die_y0
  set band_y1 $die_y1
  foreach sram $srams {
    set box [$sram getBBox]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle_y}]
    set orient [$sram getOrient]
    set wanted [expr {$north ? "R0" : "MX"}]
    if {$orient ne $wanted} {
      fail "[$sram getName] is $orient in the [expr {$north ? "north" : "south"}] row, target $wanted"
    } else {
      pass "[$sram getName] is $orient in the [expr {$north ? "north" : "south"}] row"
    }
    if {$north} {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    } else {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    }
  }

  # Keep standard cells out of the halos
  set intruders 0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set cell [$inst getBBox]
    foreach sram $srams {
      set box [$sram getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] lies within the halo of [$sram getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass "no standard cell within [microns $halo] um of an SRAM"
  } else {
    fail "$intruders standard cells within the SRAM halos"
  }

  # Put every signal pin on the east edge, within the logic band
  set misplaced 0
  foreach pin $pins {
    lassign $pin name x0 y0 x1 y1
    if {$x1 != $die_x1 || $y0 < $band_y0 || $y1 > $band_y1} {
      incr misplaced
      if {$misplaced <= 5} {
        fail "pin $name is not on the east edge within the band"
      }
    }
  }
  if {$misplaced == 0} {
    pass "[llength $pins] signal pins on the east edge within the band"
  }
}

# Keep macros legal: fixed, inside the die and apart from each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    fail "macro [$macro getName] is [$macro getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] < $die_x0 || [$box yMin] < $die_y0 || [$box xMax] > $die_x1 || [$box yMax] > $die_y1} {
    fail "macro [$macro getName] lies outside the die"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "macros [$macro getName] and [$other getName] overlap"
      incr illegal
    }
  }
}
if {$illegal == 0} {
  pass "[llength $macros] macros fixed inside the die without overlap"
}

# Connect every supply pin
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
      }
    }
  }
}
if {$unconnected == 0} {
  pass "every supply pin is connected"
} else {
  fail "$unconnected supply pins unconnected"
}

# Check the chains
set file [open $::env(CHECK_CHAINS)]
set chains [read $file]
close $file
set wanted_chains [config_value SCAN_CHAINS]
set ended 0
foreach line [split $chains "\n"] {
  if {[regexp {^chain (\d+): (\d+) flops, ends at (\S+)} $line -> chain length end]} {
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at $end"
    } else {
      incr ended
    }
  }
}
if {$ended != $wanted_chains} {
  fail "$ended of $wanted_chains chains reach their scan output"
} else {
  pass "$ended chains reach their scan outputs"
}
if {![regexp {chains hold (\d+) of (\d+) scan flops} $chains -> held expected] || $held != $expected} {
  fail "the chains do not hold every scan flop"
} else {
  pass "the chains hold all $expected scan flops"
}

# Keep chain ends off synchronizer first stages
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "*meta*" [[$iterm getInst] getName]]} {
      fail "[$bterm getName] is driven by synchronizer stage [[$iterm getInst] getName]"
    }
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all floorplan and scan targets met"
