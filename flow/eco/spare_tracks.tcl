# Free routing tracks over spare groups

# Read the layout and find the spares
source [file join [file dirname [info script]] spare_groups.tcl]
set check "eco tracks"
set block [read_layout $check {ECO_LEFS ECO_DEF ECO_TRACK_REPORT ECO_TRACK_GROUPS ECO_TRACK_TOP}]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set faults [find_spares $check $block]
foreach fault $faults {
  puts "$check: note: $fault"
}
if {[array size group_cells] == 0} {
  stop $check "no spare cells in $::env(ECO_DEF)"
}

# Sort the groups into used ones and those that keep every cell
set used_groups {}
set kept {}
set open_groups {}
foreach group [lsort -dictionary [array names group_cells]] {
  set used_cells {}
  set left 0
  foreach inst $group_cells($group) {
    set name [$inst getName]
    if {![info exists spare_used($name)]} {
      continue
    }
    if {$spare_used($name)} {
      lappend used_cells $spare_kind($name)
    } else {
      incr left
    }
  }
  if {$used_cells ne {}} {
    lappend used_groups $group
    set reason($group) "used: [join $used_cells {, }]"
  } else {
    lappend kept $group
  }
  if {$left > 0} {
    lappend open_groups $group {*}$group_center($group)
  }
}
if {$open_groups eq {}} {
  stop $check "no group keeps an unused cell"
}

# Rank the untouched groups by the farthest standard cell to which each is
# the nearest group with an unused cell
lassign [standard_cells $check $block] cells skipped
foreach group $kept {
  set served($group) 0.0
  set served_cell($group) ""
}
foreach {name x y} $cells {
  lassign [nearest $x $y $open_groups] distance group
  if {[info exists served($group)] && $distance > $served($group)} {
    set served($group) $distance
    set served_cell($group) $name
  }
}
set ranked [lsort -real -decreasing -index 1 [lmap group $kept {list $group $served($group)}]]
set worst [lmap entry [lrange $ranked 0 [expr {$::env(ECO_TRACK_GROUPS) - 1}]] {lindex $entry 0}]
set rank 0
foreach group $worst {
  incr rank
  set reason($group) [format "worst %d: %s at %.1f um" $rank $served_cell($group) [expr {$served($group) / $unit}]]
}
set chosen [concat $used_groups $worst]
puts "$check: [llength $used_groups] used groups and [llength $worst] worst-placed groups"

# Take the routing layers from the bottom up to the top one
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend layers $layer
  if {[$layer getName] eq $::env(ECO_TRACK_TOP)} {
    break
  }
}
if {[[lindex $layers end] getName] ne $::env(ECO_TRACK_TOP)} {
  stop $check "no routing layer $::env(ECO_TRACK_TOP)"
}

# Find each layer's tracks and the room a wire on one needs: half its width
# and its spacing across the track, its spacing along it
set margin 0
foreach layer $layers {
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    stop $check "$name has no track grid"
  }
  set spacing [$layer getSpacing]
  if {$spacing <= 0} {
    stop $check "$name has no minimum spacing"
  }
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks($name) [expr {$horizontal($name) ? [$grid getGridY] : [$grid getGridX]}]
  if {$tracks($name) eq {}} {
    stop $check "$name has no tracks in its [string tolower [$layer getDirection]] direction"
  }
  set across($name) [expr {[$layer getWidth] / 2 + $spacing}]
  set along($name) $spacing
  set margin [expr {max($margin, $across($name))}]
}

# Keep a shape of a counted layer that comes near a chosen box
proc add_shape {layer x1 y1 x2 y2} {
  global horizontal chosen group_box group_shapes near_count margin
  if {![info exists horizontal($layer)]} {
    return
  }
  foreach group $chosen {
    lassign $group_box($group) llx lly urx ury
    if {$x1 < $urx + $margin && $x2 > $llx - $margin && $y1 < $ury + $margin && $y2 > $lly - $margin} {
      lappend group_shapes($layer,$group) [list $x1 $y1 $x2 $y2]
      incr near_count
    }
  }
}
set near_count 0

# Collect the wires and vias of every signal net
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      continue
    }
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    set boxes [$via getBoxes]
    set origin_x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
    set origin_y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
    foreach box $boxes {
      add_shape [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
    }
  }

  # Collect the supply stripes, rails and their vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach box $boxes {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "$check: $near_count wire and via shapes near the groups"

# Collect the pins and obstructions of the cells near the groups
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach group $chosen {
    lassign $group_box($group) llx lly urx ury
    if {[$box xMin] < $urx + $margin && [$box xMax] > $llx - $margin
        && [$box yMin] < $ury + $margin && [$box yMax] > $lly - $margin} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set geometries [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend geometries {*}[$mpin getGeometry]
    }
  }
  foreach geometry $geometries {
    if {[$geometry getTechLayer] eq "NULL"} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
    $transform apply $rect
    add_shape [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Collect the top pins and routing blockages
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL"} {
    add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "$check: $near_count shapes near the groups in all"

# Count the tracks across each box that no shape comes near, and the free length of all of them
foreach group $chosen {
  lassign $group_box($group) llx lly urx ury
  foreach layer $layers {
    set name [$layer getName]
    if {$horizontal($name)} {
      lassign [list $lly $ury $llx $urx] low high start end
    } else {
      lassign [list $llx $urx $lly $ury] low high start end
    }
    set total 0
    set free 0
    set free_length 0
    foreach track $tracks($name) {
      if {$track < $low || $track > $high} {
        continue
      }
      incr total
      set spans {}
      if {[info exists group_shapes($name,$group)]} {
        foreach entry $group_shapes($name,$group) {
          lassign $entry x1 y1 x2 y2
          if {$horizontal($name)} {
            lassign [list $y1 $y2 $x1 $x2] side_low side_high along_low along_high
          } else {
            lassign [list $x1 $x2 $y1 $y2] side_low side_high along_low along_high
          }
          if {$side_low < $track + $across($name) && $side_high > $track - $across($name)
              && $along_low < $end + $along($name) && $along_high > $start - $along($name)} {
            lappend spans [list [expr {max($start, $along_low - $along($name))}] \
              [expr {min($end, $along_high + $along($name))}]]
          }
        }
      }
      if {$spans eq {}} {
        incr free
      }

      # Merge the taken spans along the track
      set taken 0
      set reach $start
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_low span_high
        set span_low [expr {max($span_low, $reach)}]
        if {$span_high > $span_low} {
          incr taken [expr {$span_high - $span_low}]
          set reach $span_high
        }
      }
      incr free_length [expr {$end - $start - $taken}]
    }
    set count($group,$name) [list $free $total]
    set length($group,$name) [expr {$total > 0 ? 100.0 * $free_length / ($total * ($end - $start)) : 0.0}]
  }
}

# Write the table
set names [lmap layer $layers {$layer getName}]
set report [open $::env(ECO_TRACK_REPORT) w]
set header [list \
  "layout $::env(ECO_DEF)" \
  "groups: the [llength $used_groups] used ones and the [llength $worst] untouched ones that serve the standard cells" \
  "farthest from any group with an unused cell, worst first" \
  "box: the bounding box of the group's cells, um" \
  "free/total: tracks of the layer's preferred direction across the box that no wire, via, supply shape," \
  "cell pin or obstruction comes nearer than its spacing plus half the layer's width; free %: the free share" \
  "of the length of those tracks across the box"]
foreach line $header {
  puts $report $line
}
set row [format "\n%-14s %-34s" group box]
foreach name $names {
  append row [format " %10s" $name]
}
puts $report "$row  reason"
foreach group $chosen {
  lassign $group_box($group) llx lly urx ury
  set row [format "%-14s %-34s" $group \
    [format "%.2f %.2f %.2f %.2f" [expr {$llx / $unit}] [expr {$lly / $unit}] [expr {$urx / $unit}] [expr {$ury / $unit}]]]
  set line "$check: $group"
  foreach name $names {
    append row [format " %10s" [join $count($group,$name) /]]
    append line " $name [join $count($group,$name) /]"
  }
  puts $report "$row  $reason($group)"
  puts $line
}
set row [format "\n%-14s %-34s" group "free % of the track length"]
foreach name $names {
  append row [format " %10s" $name]
}
puts $report $row
foreach group $chosen {
  set row [format "%-14s %-34s" $group ""]
  foreach name $names {
    append row [format " %10.0f" $length($group,$name)]
  }
  puts $report $row
}
close $report
puts "$check: PASS [llength $chosen] groups over [llength $names] layers in $::env(ECO_TRACK_REPORT)"
