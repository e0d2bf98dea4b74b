# Spare cells after a metal-only change

# Read the layout and find the spares
source [file join [file dirname [info script]] spare_groups.tcl]
set check "eco spares"
set block [read_layout $check {ECO_LEFS ECO_DEF ECO_SPARE_LIST ECO_SPARE_LIMIT ECO_SPARE_REPORT}]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set limit $::env(ECO_SPARE_LIMIT)
set faults [find_spares $check $block]
if {[array size group_cells] == 0} {
  stop $check "no spare cells in $::env(ECO_DEF)"
}

# Hold the spares to the hand-off list, since a metal-only change moves no cell
if {![file exists $::env(ECO_SPARE_LIST)]} {
  stop $check "$::env(ECO_SPARE_LIST) is missing"
}
set handle [open $::env(ECO_SPARE_LIST)]
set listed 0
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line group name master x y width height orient
  if {[string first / $name] >= 0} {
    continue
  }
  incr listed
  set listed_names($name) 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is in the hand-off list but not in the layout"
    continue
  }
  set box [$inst getBBox]
  set place [format "%s at %.3f %.3f %s" [[$inst getMaster] getName] [expr {[$box xMin] / $unit}] \
    [expr {[$box yMin] / $unit}] [$inst getOrient]]
  if {$place ne [format "%s at %.3f %.3f %s" $master $x $y $orient]} {
    lappend faults "$name is $place, the hand-off list has $master at $x $y $orient"
  }
}
close $handle
foreach name [array names spare_group] {
  if {![info exists listed_names($name)]} {
    lappend faults "$name is not in the hand-off list"
  }
}
puts "$check: $listed cells in the hand-off list"

# Check every input of the unused cells for a tie, and of the used ones for a driver
set used {}
foreach name [lsort -dictionary [array names spare_used]] {
  if {$spare_used($name)} {
    lappend used $name
  }
  foreach {pin state} $spare_pins($name) {
    if {$state in {0 1 clock unloaded} || [string match drives* $state]} {
      continue
    }
    if {!$spare_used($name)} {
      lappend faults "$name/$pin of an unused spare is not tied ($state)"
    } elseif {![string match driven* $state]} {
      lappend faults "$name/$pin of a used spare has no driver ($state)"
    }
  }
}

# Keep the groups that hold an unused gate or flop
set groups {}
set spent {}
foreach group [lsort -dictionary [array names group_cells]] {
  set left 0
  foreach inst $group_cells($group) {
    set name [$inst getName]
    if {[info exists spare_used($name)] && !$spare_used($name)} {
      incr left
    }
  }
  if {$left > 0} {
    lappend groups $group {*}$group_center($group)
  } else {
    lappend spent $group
  }
}
puts "$check: [expr {[llength $groups] / 3}] groups with an unused cell, [llength $spent] spent"

# Collect the unused cells of each kind
foreach kind {nand nor inv mux flop} {
  set unused($kind) {}
}
foreach name [array names spare_used] {
  if {!$spare_used($name)} {
    lappend unused($spare_kind($name)) $name {*}[center [$block findInst $name]]
  }
}

# Measure every standard cell against the nearest group and the nearest unused cell of each kind
lassign [standard_cells $check $block] cells skipped
set over {}
set reach 0.0
set reach_cell ""
set reach_group ""
foreach kind {nand nor inv mux flop} {
  set kind_reach($kind) 0.0
  set kind_cell($kind) ""
  set kind_spare($kind) ""
}
foreach {name x y} $cells {
  if {$groups ne {}} {
    lassign [nearest $x $y $groups] distance group
    set distance [expr {$distance / $unit}]
    if {$distance > $reach} {
      set reach $distance
      set reach_cell $name
      set reach_group $group
    }
    if {$distance > $limit} {
      lappend over [list $name $distance $group]
    }
  }
  foreach kind {nand nor inv mux flop} {
    if {$unused($kind) eq {}} {
      continue
    }
    lassign [nearest $x $y $unused($kind)] distance spare
    set distance [expr {$distance / $unit}]
    if {$distance > $kind_reach($kind)} {
      set kind_reach($kind) $distance
      set kind_cell($kind) $name
      set kind_spare($kind) $spare
    }
  }
}
if {$groups eq {}} {
  lappend faults "no group keeps an unused cell"
}
if {$cells eq {}} {
  lappend faults "no standard cell to measure"
}
if {[llength $over] > 0} {
  lappend faults [format "%d cells beyond %s um of a group with an unused cell, farthest %.1f um (%s)" \
    [llength $over] $limit $reach $reach_cell]
}

# Write the report
set report [open $::env(ECO_SPARE_REPORT) w]
set lines [list \
  "layout $::env(ECO_DEF)" \
  "spare list $::env(ECO_SPARE_LIST), $listed cells of the top" \
  "groups [array size group_cells], spare cells [array size spare_group], used [llength $used]" \
  "groups with an unused cell [expr {[llength $groups] / 3}], spent [llength $spent]" \
  "standard cells [expr {[llength $cells] / 3}], left out $skipped" \
  [format "group reach %.1f um (%s from %s), limit %s um, cells beyond %d" $reach $reach_cell $reach_group $limit \
    [llength $over]]]
foreach line $lines {
  puts "$check: $line"
  puts $report $line
}

puts $report "\nUsed spare cells with their pin states"
foreach name $used {
  set pins [lmap {pin state} $spare_pins($name) {string cat $pin = [string map {" " :} $state]}]
  puts $report "  $name [[[$block findInst $name] getMaster] getName] [join $pins { }]"
  puts "$check: used $name [join $pins { }]"
}
if {$used eq {}} {
  puts $report "  none"
}
puts $report "\nSpent groups"
puts $report "  [expr {$spent eq {} ? "none" : [join $spent { }]}]"

puts $report "\nReach of each kind, farthest standard cell from an unused cell of that kind (no limit)"
puts $report [format "  %-5s %6s %9s  %-40s %s" kind unused reach_um cell "nearest unused"]
foreach kind {nand nor inv mux flop} {
  set count [expr {[llength $unused($kind)] / 3}]
  if {$count == 0} {
    set line [format "  %-5s %6d %9s  none left" $kind 0 -]
    puts "$check: $kind reach, none left"
  } else {
    set line [format "  %-5s %6d %9.1f  %-40s %s" $kind $count $kind_reach($kind) $kind_cell($kind) $kind_spare($kind)]
    puts [format "%s: %s reach %.1f um (%s from %s)" $check $kind $kind_reach($kind) $kind_cell($kind) $kind_spare($kind)]
  }
  puts $report $line
}

puts $report "\nCells beyond $limit um"
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  lassign $entry name distance group
  puts $report [format "  %-50s %7.1f um from %s" $name $distance $group]
}
if {[llength $over] > 20} {
  puts $report "  and [expr {[llength $over] - 20}] more"
} elseif {$over eq {}} {
  puts $report "  none"
}

puts $report "\nFaults [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
  puts "$check: fault: $fault"
}

# Give the verdict
if {$faults eq {}} {
  set verdict [format "%s: PASS %d spares used, %d of %d groups keep an unused cell, group reach %.1f um within %s um" \
    $check [llength $used] [expr {[llength $groups] / 3}] [array size group_cells] $reach $limit]
} else {
  set verdict [format "%s: FAIL %d faults, first: %s" $check [llength $faults] [lindex $faults 0]]
}
puts $report "\n$verdict"
close $report
puts $verdict
if {$faults ne {}} {
  exit 1
}
