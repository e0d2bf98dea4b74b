# Spare cell table for hand-off

read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  incr ::faults
  puts "spare table: $text"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Give the state of each signal pin: 0 or 1 from a tie cell, clock, open, or its net
proc pin_states {inst} {
  set states {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set master [[$inst getMaster] getName]
    if {$net eq "NULL"} {
      set state open
    } elseif {[$iterm isOutputSignal] && $master eq "sg13g2_tielo"} {
      set state 0
    } elseif {[$iterm isOutputSignal] && $master eq "sg13g2_tiehi"} {
      set state 1
    } elseif {[$net getSigType] eq "CLOCK"} {
      set state clock
    } else {
      set state [$net getName]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          switch -- [[[$other getInst] getMaster] getName] {
            sg13g2_tielo { set state 0 }
            sg13g2_tiehi { set state 1 }
          }
        }
      }
    }
    lappend states "[$mterm getName]=$state"
  }
  return [lsort $states]
}

# Tell a spare that a change has taken: an input on a net or an output that drives one
proc used {master states} {
  foreach state $states {
    lassign [split $state =] pin value
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    if {$value ni {0 1 clock open}} {
      return 1
    }
  }
  return 0
}

# List this level's unused spares in its own coordinates
set rows {}
set taken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare(?:_[0-9]+)+)_(?:flop|[a-z]+_[0-9]+)$} $name -> group]} {
    continue
  }
  if {[used [[$inst getMaster] getName] [pin_states $inst]]} {
    lappend taken $name
    continue
  }
  set box [$inst getBBox]
  lappend rows [list $group $name [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box dx]] [um [$box dy]] [$inst getOrient] [pin_states $inst]]
}
if {[llength $rows] == 0} {
  fault "no spare cell in [$block getName]"
}
puts "spare table: [llength $rows] spare cells in [$block getName], [llength $taken] used ones left out"
foreach name [lsort $taken] {
  puts "spare table: $name is used"
}

# Place the partitions' spares through each instance's placement in the DEF
set flips {R0 {0 0} MX {1 0} MY {0 1} R180 {1 1}}
set def_orients {N R0 FS MX FN MY S R180}
if {[info exists ::env(SPARE_PARTITION_TABLE)] && $::env(SPARE_PARTITION_TABLE) ne ""} {
  set handle [open $::env(SPARE_PARTITION_TABLE)]
  set partition_rows {}
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    lappend partition_rows [list {*}[lrange $words 0 7] [lrange $words 8 end]]
  }
  close $handle
  set partition_master $::env(SPARE_PARTITION_MASTER)
  puts "spare table: [llength $partition_rows] cells in each $partition_master"

  # Read the placements from the DEF's components
  set handle [open $::env(SPARE_DEF)]
  set placements {}
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*-\\s+(\\S+)\\s+$partition_master\\s+\\+\\s+(?:FIXED|PLACED)\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" \
        $line -> name x y orient]} {
      dict set placements $name [list $x $y $orient]
    }
  }
  close $handle

  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]

    # Hold the database's placement to the DEF's
    if {![dict exists $placements $name]} {
      fault "$name has no placement in $::env(SPARE_DEF)"
      continue
    }
    lassign [dict get $placements $name] def_x def_y def_orient
    if {![dict exists $def_orients $def_orient] || [dict get $def_orients $def_orient] ne $orient
        || $def_x != [$box xMin] || $def_y != [$box yMin]} {
      fault "$name is placed at $def_x $def_y $def_orient in the DEF, [$box xMin] [$box yMin] $orient in the database"
      continue
    }
    if {![dict exists $flips $orient]} {
      fault "$name has orientation $orient, which the table does not handle"
      continue
    }
    lassign [dict get $flips $orient] flip_y flip_x
    set llx [um [$box xMin]]
    set lly [um [$box yMin]]
    set width [um [$box dx]]
    set height [um [$box dy]]
    puts [format "spare table: %s at %.3f %.3f %s (DEF %s)" $name $llx $lly $orient $def_orient]

    foreach row $partition_rows {
      lassign $row group cell master x y dx dy cell_orient states
      set die_x [expr {$flip_x ? $llx + $width - $x - $dx : $llx + $x}]
      set die_y [expr {$flip_y ? $lly + $height - $y - $dy : $lly + $y}]
      lassign [dict get $flips $cell_orient] cell_flip_y cell_flip_x
      set die_orient [lindex [dict keys $flips] \
        [lsearch -exact [dict values $flips] [list [expr {$flip_y ^ $cell_flip_y}] [expr {$flip_x ^ $cell_flip_x}]]]]
      if {$die_x < $llx - 1e-6 || $die_y < $lly - 1e-6 || $die_x + $dx > $llx + $width + 1e-6
          || $die_y + $dy > $lly + $height + 1e-6} {
        fault "$name/$cell lands outside $name"
      }
      lappend rows [list $name/$group $name/$cell $master $die_x $die_y $dx $dy $die_orient $states]
    }
  }
}

# Write the table sorted by group
set output [open $::env(SPARE_TABLE) w]
puts $output "# [$block getName] spare cells, um: group instance master x y width height orientation pin=state"
set groups {}
foreach row [lsort -dictionary -index 1 $rows] {
  lassign $row group cell master x y dx dy orient states
  dict incr groups $group
  puts $output [format "%s %s %s %.3f %.3f %.3f %.3f %s %s" $group $cell $master $x $y $dx $dy $orient [join $states " "]]
}
close $output
puts "spare table: [dict size $groups] groups, [llength $rows] cells in $::env(SPARE_TABLE)"

if {$faults > 0} {
  utl::error FLW 981 "spare table: $faults faults"
}
