# Final database of the change

# Read the patched database and the change list
read_db $::env(ECO_PATCHED_ODB)
set block [ord::get_db_block]
set changed {}
set handle [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name ne ""} {
    lappend changed $name
  }
}
close $handle

# Collect the changed nets' entries from the spliced DEF
set entries [dict create]
set handle [open $::env(ECO_FINAL_DEF)]
set in_nets 0
set current ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {$line eq "END NETS"} {
    break
  }
  if {[string match "    - *" $line]} {
    set current [lindex [regexp -inline {^    - (\S+)} $line] 1]
    if {$current ni $changed} {
      set current ""
    }
  }
  if {$current ne ""} {
    dict append entries $current " $line"
  }
}
close $handle

# Stop at wiring that the encoder cannot follow
proc wiring_error {name text} {
  utl::error FLW 1120 "eco database: cannot read the wiring of $name at '$text'"
}

# Write a net's DEF wiring into the database
proc encode {net text} {
  set name [$net getName]
  set words [regexp -all -inline {\S+} $text]
  set start -1
  foreach index [lsearch -all -exact $words +] {
    set keyword [lindex $words [expr {$index + 1}]]
    if {$keyword in {FIXED COVER NOSHIELD SHAPE}} {
      wiring_error $name "+ $keyword"
    }
    if {$keyword eq "ROUTED" && $start < 0} {
      set start [expr {$index + 1}]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$start < 0} {
    return 0
  }
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set position [expr {$start + 1}]
  set paths 0
  while {$position < [llength $words]} {
    set word [lindex $words $position]
    if {$word eq ";"} {
      break
    }
    if {$word eq "NEW"} {
      incr position
      continue
    }

    # Start a path on its layer
    set layer [$tech findLayer $word]
    if {$layer eq "NULL"} {
      wiring_error $name $word
    }
    $encoder newPath $layer ROUTED
    incr paths
    incr position
    set x ""
    set y ""
    while {$position < [llength $words]} {
      set word [lindex $words $position]
      if {$word eq "NEW" || $word eq ";"} {
        break
      }
      if {$word eq "("} {
        if {[lindex $words [expr {$position + 3}]] ne ")"} {
          wiring_error $name [lrange $words $position [expr {$position + 4}]]
        }
        set next_x [lindex $words [expr {$position + 1}]]
        set next_y [lindex $words [expr {$position + 2}]]
        if {$next_x ne "*"} {
          set x $next_x
        }
        if {$next_y ne "*"} {
          set y $next_y
        }
        $encoder addPoint $x $y
        incr position 4
      } elseif {$word eq "RECT"} {
        lassign [lrange $words [expr {$position + 2}] [expr {$position + 5}]] x1 y1 x2 y2
        if {[lindex $words [expr {$position + 6}]] ne ")"} {
          wiring_error $name [lrange $words $position [expr {$position + 6}]]
        }
        $encoder addRect $x1 $y1 $x2 $y2
        incr position 7
      } elseif {[set via [$tech findVia $word]] ne "NULL"} {
        $encoder addTechVia $via
        incr position
      } elseif {[set via [$block findVia $word]] ne "NULL"} {
        $encoder addVia $via
        incr position
      } else {
        wiring_error $name $word
      }
    }
  }
  $encoder end
  return $paths
}

# Replace the changed nets' wiring, and drop their 1.0 route guides, which
# no longer match it
set paths 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $entries $name]} {
    utl::error FLW 1121 "eco database: net $name is missing from the database or from $::env(ECO_FINAL_DEF)"
  }
  incr paths [encode $net [dict get $entries $name]]
  $net clearGuides
}
puts "eco database: [llength $changed] nets rewired with $paths paths"

# Write the database, and its DEF for comparison with the spliced one
write_db $::env(ECO_FINAL_ODB)
write_def $::env(ECO_CHECK_DEF)
