# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set vertical_track 0.48
set horizontal_track 0.42

# List the ports that match each pattern in turn, bits from 0 upwards
set placed {}
proc match_ports {block patterns} {
  upvar placed placed
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
        lappend matched $name
        lappend placed $name
      }
    }
    if {$matched eq {}} {
      utl::error FLW 970 "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Put the core clock at the southwest corner
set clock_x [expr {ceil(30.0 / $vertical_track) * $vertical_track}]
match_ports $block clk
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0.4] -pin_size {0.24 0.8}
puts "pins: clk at x [format %.2f $clock_x] on the south edge"

# Spread the DAC bus over the west edge of the south strip, lane 0 lowest
set dac [match_ports $block dac_data*]
set strip_lly [expr {$core_lly + $row_height}]
set strip_ury [expr {$core_lly + ($::env(SOUTH_STRIP_ROWS) - 1) * $row_height}]
set pitch [expr {int(($strip_ury - $strip_lly) / $horizontal_track / [llength $dac])}]
if {$pitch < 2} {
  utl::error FLW 971 "the west edge of the south strip is too short for [llength $dac] pins"
}
set slot [expr {ceil($strip_lly / $horizontal_track)}]
foreach name $dac {
  place_pin -pin_name $name -layer Metal3 -location [list 0.4 [expr {$slot * $horizontal_track}]] -pin_size {0.8 0.24}
  set slot [expr {$slot + $pitch}]
}
puts "pins: [llength $dac] DAC pins on the west edge from y [format %.2f $strip_lly], pitch [expr {$pitch * $horizontal_track}] um"

# Group the north edge pins over the centre column, west to east
set groups [list \
  ring  [match_ports $block {ring_in_data* ring_in_valid ring_out_data* ring_out_valid ring_clk ring_rst_n}] \
  start [match_ports $block start] \
  tap   [match_ports $block {rst_n tck trst_n tms tdi tdo}] \
  test  [match_ports $block {scan_en test_mode scan_in* scan_out*}]]

# Every signal port must belong to a group
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 972 "port [$bterm getName] has no place"
  }
}

# Centre the groups on the column, eight tracks apart and sixteen between groups
set pin_pitch 8
set group_gap 16
set pin_count 0
foreach {group names} $groups {
  incr pin_count [llength $names]
}
set span [expr {(($pin_count - 1) * $pin_pitch + ([llength $groups] / 2 - 1) * ($group_gap - $pin_pitch)) * $vertical_track}]
if {$span > $::env(COLUMN_WIDTH)} {
  utl::error FLW 973 "the north edge pins span [format %.1f $span] um, wider than the column"
}
set slot [expr {round(($die_urx - $span) / 2.0 / $vertical_track)}]
foreach {group names} $groups {
  puts "pins: $group [llength $names] on the north edge from x [format %.2f [expr {$slot * $vertical_track}]]"
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {$slot * $vertical_track}] [expr {$die_ury - 0.4}]] \
      -pin_size {0.24 0.8}
    set slot [expr {$slot + $pin_pitch}]
  }
  set slot [expr {$slot + $group_gap - $pin_pitch}]
}
