# Top wires over and beside the partitions

foreach name {OVERLAP_LEFS OVERLAP_DEF OVERLAP_MASTER OVERLAP_DISTANCE OVERLAP_REPORT OVERLAP_EDGES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "overlap: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(OVERLAP_LEFS) $::env(OVERLAP_DEF)] {
  if {![file exists $file]} {
    puts "overlap: FAIL $file is missing"
    exit 1
  }
}
set master_name $::env(OVERLAP_MASTER)
set distance $::env(OVERLAP_DISTANCE)

# Read the final layout
set first 1
foreach lef $::env(OVERLAP_LEFS) {
  if {$first} {
    read_lef -tech $lef
    set first 0
  } else {
    read_lef -library $lef
  }
}
read_def $::env(OVERLAP_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {round($distance * $unit)}]

# Take each partition's outline and its pin shapes
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master_name} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set outline($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pins($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL"} {
          lappend layers [[$geometry getTechLayer] getName]
        }
      }
    }

    # Signal pins are single rectangles, so the terminal's box is the pin
    set pin_box [$iterm getBBox]
    foreach layer [lsort -unique $layers] {
      lappend pins($name) [list [$net getName] $layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
  }
  lappend partitions $name
  puts [format "overlap: %s outline %.2f %.2f to %.2f %.2f um, %d connected pins" $name \
    [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] \
    [expr {[$box yMax] / $unit}] [llength $pins($name)]]
}
if {[llength $partitions] == 0} {
  puts "overlap: FAIL no instance of $master_name in $::env(OVERLAP_DEF)"
  exit 1
}

# Judge one shape against every outline
#
# A shape that reaches into an outline is allowed only where it lies on a pin
# of its own net on the same layer, which is how the top joins the partition.
# Beside an outline, the run along the nearest edge is kept for coupling.
proc judge_shape {kind net layer x0 y0 x1 y1} {
  global partitions outline pins reach unit
  foreach name $partitions {
    lassign $outline($name) ox0 oy0 ox1 oy1
    set cx0 [expr {max($x0, $ox0)}]
    set cy0 [expr {max($y0, $oy0)}]
    set cx1 [expr {min($x1, $ox1)}]
    set cy1 [expr {min($y1, $oy1)}]
    if {$cx0 < $cx1 && $cy0 < $cy1} {
      set state over
      if {$kind eq "signal"} {
        foreach pin $pins($name) {
          lassign $pin pin_net pin_layer px0 py0 px1 py1
          if {$pin_net eq $net && $pin_layer eq $layer && $cx0 >= $px0 && $cy0 >= $py0 && $cx1 <= $px1 && $cy1 <= $py1} {
            set state pin
            break
          }
        }
      }
      record_over $name $kind $state $net $layer [expr {($cx1 - $cx0) / $unit}] [expr {($cy1 - $cy0) / $unit}] \
        [expr {($x1 - $x0) / $unit}] [expr {($y1 - $y0) / $unit}]
      if {$state eq "over"} {
        continue
      }
    }

    # Find the edge beside the shape and the run along it
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1, 0)}]
    if {hypot($gap_x, $gap_y) > $reach} {
      continue
    }
    if {$gap_x > 0 && $gap_y > 0} {
      set edge corner
    } elseif {$gap_x > 0} {
      set edge [expr {$x1 <= $ox0 ? "west" : "east"}]
    } elseif {$gap_y > 0} {
      set edge [expr {$y1 <= $oy0 ? "south" : "north"}]
    } else {
      set outside [dict create west [expr {$ox0 - $x0}] east [expr {$x1 - $ox1}] south [expr {$oy0 - $y0}] \
        north [expr {$y1 - $oy1}]]
      set edge [lindex [lsort -integer -decreasing -stride 2 -index 1 $outside] 0]
    }
    switch $edge {
      corner {
        set low 0
        set high 0
      }
      west - east {
        set low [expr {max($y0, $oy0)}]
        set high [expr {max($low, min($y1, $oy1))}]
      }
      default {
        set low [expr {max($x0, $ox0)}]
        set high [expr {max($low, min($x1, $ox1))}]
      }
    }
    record_edge $name $edge $kind $net $layer [expr {$low / $unit}] [expr {$high / $unit}] \
      [expr {hypot($gap_x, $gap_y) / $unit}]
  }
}

set over_count 0
set pin_count 0
proc record_over {name kind state net layer dx dy width height} {
  global over over_count pin_count
  if {$state eq "pin"} {
    incr pin_count
  } elseif {$kind eq "signal"} {
    incr over_count
  }
  lappend over($name,$kind,$state) [list $net $layer $dx $dy $width $height]
}

set edge_shapes {}
proc record_edge {name edge kind net layer low high gap} {
  global edge_shapes
  lappend edge_shapes [list $name $edge $kind $net $layer $low $high $gap]
}

# Walk the routed signal nets
set signal_nets 0
set signal_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr signal_nets
  set name [$net getName]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    incr signal_shapes
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set boxes [$via getBoxes]
      set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set origin_x [expr {[$shape xMin] - $left}]
      set origin_y [expr {[$shape yMin] - $bottom}]
      foreach box $boxes {
        judge_shape signal $name [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] \
          [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
      }
    } else {
      judge_shape signal $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
puts "overlap: $signal_shapes shapes of $signal_nets routed signal nets"
if {$signal_shapes == 0} {
  puts "overlap: FAIL $::env(OVERLAP_DEF) has no routed signal wires"
  exit 1
}

# Walk the supply nets, with each via under its cut layer
set supply_shapes 0
foreach net [$block getNets] {
  if {!([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer ""
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getType] eq "CUT"} {
            set layer [[$via_box getTechLayer] getName]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
      }
      judge_shape supply $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
puts "overlap: $supply_shapes shapes of supply nets"

# Report by partition and layer
set report [open $::env(OVERLAP_REPORT) w]
proc say {line} {
  global report
  puts "overlap: $line"
  puts $report $line
}
foreach name $partitions {
  lassign $outline($name) ox0 oy0 ox1 oy1
  set area [expr {($ox1 - $ox0) / $unit * ($oy1 - $oy0) / $unit}]
  foreach {kind state} {signal over signal pin supply over} {
    if {![info exists over($name,$kind,$state)]} {
      say [format "%s %s shapes %s the outline: none" $name $kind [expr {$state eq "pin" ? "on pins inside" : "over"}]]
      continue
    }
    set by_layer [dict create]
    foreach entry $over($name,$kind,$state) {
      lassign $entry net layer dx dy
      dict update by_layer $layer totals {
        if {![info exists totals]} {
          set totals [list 0 0.0 0.0 {}]
        }
        lassign $totals count length covered nets
        set totals [list [incr count] [expr {$length + max($dx, $dy)}] [expr {$covered + $dx * $dy}] \
          [lsort -unique [concat $nets [list $net]]]]
      }
    }
    dict for {layer totals} $by_layer {
      lassign $totals count length covered nets
      say [format "%s %s shapes %s the outline on %s: %d shapes, %d nets, %.1f um, %.3f%% of the area" $name $kind \
        [expr {$state eq "pin" ? "on pins inside" : "over"}] $layer $count [llength $nets] $length \
        [expr {100.0 * $covered / $area}]]
    }
    if {$state eq "over" && $kind eq "signal"} {
      foreach entry [lrange $over($name,$kind,$state) 0 19] {
        lassign $entry net layer dx dy width height
        say [format "%s signal %s over the outline on %s, %.2f x %.2f um inside" $name $net $layer $dx $dy]
      }
    }
  }
}

# List the runs beside each edge and the nets that make them
set edges [open $::env(OVERLAP_EDGES) w]
puts $edges "partition\tedge\tkind\tnet\tlayer\tlow\thigh\tgap"
set runs [dict create]
foreach entry $edge_shapes {
  lassign $entry name edge kind net layer low high gap
  puts $edges [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $name $edge $kind $net $layer $low $high $gap]
  dict lappend runs "$name $edge $kind $layer" [list $net [expr {$high - $low}]]
}
close $edges
foreach key [lsort [dict keys $runs]] {
  lassign $key name edge kind layer
  set lengths [dict create]
  foreach item [dict get $runs $key] {
    lassign $item net length
    set before [expr {[dict exists $lengths $net] ? [dict get $lengths $net] : 0.0}]
    dict set lengths $net [expr {$before + $length}]
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  say [format "%s %s edge, %s within %.1f um on %s: %d shapes, %d nets, %.1f um along the edge" $name $edge $kind \
    $distance $layer [llength [dict get $runs $key]] [dict size $lengths] $total]
  set longest [lsort -real -decreasing -stride 2 -index 1 $lengths]
  foreach {net length} [lrange $longest 0 19] {
    puts $report [format "    %-48s %8.2f um" $net $length]
  }
}
foreach name $partitions {
  foreach kind {signal supply} {
    if {[llength [dict filter $runs key "$name * $kind *"]] == 0} {
      say [format "%s %s within %.1f um of an edge: none" $name $kind $distance]
    }
  }
}
close $report

if {$over_count > 0} {
  puts "overlap: FAIL $over_count top shapes lie over a partition outside its pins"
  exit 1
}
puts "overlap: PASS no top signal wire over a partition, $pin_count shapes end on partition pins, [llength $edge_shapes] shapes within $distance um of an edge"
