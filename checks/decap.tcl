# Decap and filler in the free row space

foreach name {DECAP_LEVEL DECAP_LEFS DECAP_DEF DECAP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "decap: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(DECAP_LEFS) $::env(DECAP_DEF)] {
  if {![file exists $file]} {
    puts "decap: FAIL $file is missing"
    exit 1
  }
}
set level $::env(DECAP_LEVEL)

# Read the final layout
set first 1
foreach lef $::env(DECAP_LEFS) {
  if {$first} {
    read_lef -tech $lef
    set first 0
  } else {
    read_lef -library $lef
  }
}
read_def $::env(DECAP_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "decap: FAIL $level has no rows"
  exit 1
}

# Sort the instances by the row they sit in, and keep the macros and hard blockages apart
set obstacles {}
set area [dict create decap 0.0 fill 0.0 cells 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![string match CORE* [$master getType]]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_decap_* $name]} {
    set kind decap
  } elseif {[string match sg13g2_fill_* $name]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + [$box dx] * [$box dy] / $unit / $unit}]
  lappend placed([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Walk each row for sites that nothing covers
set row_area 0.0
set blocked_area 0.0
set empty_area 0.0
set empty_sites 0
set gaps {}
foreach row $rows {
  set box [$row getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set height [expr {($y1 - $y0) / $unit}]
  set site [[$row getSite] getWidth]
  set row_area [expr {$row_area + ($x1 - $x0) / $unit * $height}]
  set spans [expr {[info exists placed($y0)] ? $placed($y0) : {}}]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < $x1 && $ox1 > $x0} {
      set bx0 [expr {max($ox0, $x0)}]
      set bx1 [expr {min($ox1, $x1)}]
      set blocked_area [expr {$blocked_area + ($bx1 - $bx0) / $unit * $height}]
      lappend spans [list $bx0 $bx1]
    }
  }
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {$sx0 > $reach} {
      lappend gaps [list [$row getName] $reach [expr {min($sx0, $x1)}]]
    }
    set reach [expr {max($reach, $sx1)}]
    if {$reach >= $x1} {
      break
    }
  }
  if {$reach < $x1} {
    lappend gaps [list [$row getName] $reach $x1]
  }
}
foreach gap $gaps {
  lassign $gap name gx0 gx1
  set empty_sites [expr {$empty_sites + ($gx1 - $gx0) / $site}]
  set empty_area [expr {$empty_area + ($gx1 - $gx0) / $unit * $height}]
}

# Share of the free row area, which the cells and macros leave
set free [expr {$row_area - $blocked_area - [dict get $area cells]}]
set report [open $::env(DECAP_REPORT) w]
set lines [list \
  [format "rows %d, row area %.0f um2, under macros and blockages %.0f um2" [llength $rows] $row_area $blocked_area] \
  [format "standard cells %.0f um2, %.1f%% of the open row area" [dict get $area cells] \
    [expr {100.0 * [dict get $area cells] / ($row_area - $blocked_area)}]] \
  [format "free row area %.0f um2: decap %.1f%%, filler %.1f%%, empty %.1f%%" $free \
    [expr {100.0 * [dict get $area decap] / $free}] [expr {100.0 * [dict get $area fill] / $free}] \
    [expr {100.0 * $empty_area / $free}]] \
  [format "empty sites %d in %d gaps" $empty_sites [llength $gaps]]]
foreach gap [lrange $gaps 0 19] {
  lassign $gap name gx0 gx1
  lappend lines [format "gap in %s from x %.2f to %.2f um" $name [expr {$gx0 / $unit}] [expr {$gx1 / $unit}]]
}
foreach line $lines {
  puts "decap: $line"
  puts $report $line
}
close $report

if {$empty_sites > 0} {
  puts [format "decap: FAIL %s has %d empty row sites" $level $empty_sites]
  exit 1
}
puts [format "decap: PASS every free row site covered, decap %.1f%% and filler %.1f%% of %.0f um2" \
  [expr {100.0 * [dict get $area decap] / $free}] [expr {100.0 * [dict get $area fill] / $free}] $free]
