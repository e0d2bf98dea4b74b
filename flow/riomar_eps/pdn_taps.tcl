# North supply spurs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $::env(POWER_TAP_LAYER)]
set spacing [$layer getSpacing]
set min_width [$layer getMinWidth]
set half_width [expr {round($::env(POWER_TAP_WIDTH) * $dbu / 2.0)}]

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc via_top_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$sbox getTechVia]
  }
  return [$via getTopLayer]
}

# Wires and vias of a net that reach a layer
proc layer_wires {net layer} {
  set wires {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[via_top_layer $sbox] eq $layer} {
          lappend wires $sbox
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        lappend wires $sbox
      }
    }
  }
  return $wires
}

proc northern_strap {net layer} {
  set best {}
  foreach sbox [layer_wires $net $layer] {
    if {![$sbox isVia] && [$sbox getDX] > [$sbox getDY] && ($best eq {} || [$sbox yMin] > [$best yMin])} {
      set best $sbox
    }
  }
  if {$best eq {}} {
    utl::error FLW 1040 "[$net getName] has no [$layer getName] strap"
  }
  return $best
}

# Pieces of a box's x range that lie outside a window
proc pieces_outside {x1 x2 low high} {
  set pieces {}
  if {$x1 < $low} {
    lappend pieces [list $x1 [expr {min($x2, $low)}]]
  }
  if {$x2 > $high} {
    lappend pieces [list [expr {max($x1, $high)}] $x2]
  }
  return $pieces
}

# Draw a spur on each tap from the north edge down over the northernmost strap
# of its rail, with a pin box at the edge as deep as the layer's least width
set cuts {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  set strap [northern_strap $net $layer]
  set swire [$strap getSWire]
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  foreach tap $::env(POWER_TAP_$name) {
    set x [expr {round($tap * $dbu)}]
    set x1 [expr {max($x - $half_width, [$die xMin])}]
    set x2 [expr {min($x + $half_width, [$die xMax])}]
    odb::dbSBox_create $swire $layer $x1 [$strap yMin] $x2 [$die yMax] STRIPE $odb::dbSBox_VERTICAL
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    odb::dbBox_create $bpin $layer $x1 [expr {[$die yMax] - $min_width}] $x2 [$die yMax]
    lappend cuts [list $name $x1 [$strap yMin] $x2 [$die yMax]]
    puts "power spurs: $name at x [um $x1] to [um $x2], from the north edge to the strap at y [um [$strap yMin]]"
  }
}

# Cut the other rail's straps, vias and pin boxes out of a window of the
# layer's spacing around every spur. Only the vias up to the spur's layer go:
# the stacks below belong to the lower grid.
foreach cut $cuts {
  lassign $cut name x1 y1 x2 y2
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set net [$block findNet $other]
  set low [expr {$x1 - $spacing}]
  set high [expr {$x2 + $spacing}]
  foreach sbox [layer_wires $net $layer] {
    if {![overlaps $sbox $low [expr {$y1 - $spacing}] $high $y2]} {
      continue
    }
    if {[$sbox isVia]} {
      puts "power spurs: $other via at x [um [$sbox xMin]] to [um [$sbox xMax]], y [um [$sbox yMin]] removed"
      odb::dbSBox_destroy $sbox
      continue
    }
    if {[$sbox getDY] > [$sbox getDX]} {
      utl::error FLW 1041 "$other runs along the $name spur at x [um $x1]"
    }
    set swire [$sbox getSWire]
    set direction [$sbox getDirection]
    set type [$sbox getWireShapeType]
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] bx1 by1 bx2 by2
    odb::dbSBox_destroy $sbox
    foreach piece [pieces_outside $bx1 $bx2 $low $high] {
      lassign $piece px1 px2
      odb::dbSBox_create $swire $layer $px1 $by1 $px2 $by2 $type $direction
    }
    puts "power spurs: $other strap at y [um [expr {($by1 + $by2) / 2}]] cut from x [um $low] to [um $high]"
  }

  # Pins cannot lose a single box, so each pin that reaches the window is drawn again
  set bterm [$block findBTerm $other]
  foreach bpin [$bterm getBPins] {
    set hit 0
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [overlaps $box $low [expr {$y1 - $spacing}] $high $y2]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    set boxes {}
    foreach box [$bpin getBoxes] {
      lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_layer bx1 by1 bx2 by2
      if {$box_layer ne $layer || ![overlaps $box $low [expr {$y1 - $spacing}] $high $y2]} {
        lappend boxes [list $box_layer $bx1 $by1 $bx2 $by2]
        continue
      }
      foreach piece [pieces_outside $bx1 $bx2 $low $high] {
        lassign $piece px1 px2
        lappend boxes [list $box_layer $px1 $by1 $px2 $by2]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
  }
}

# Check that every piece of every strap still reaches a via, is wide enough
# and keeps clear of the other rail's spurs, and that no signal pin is near
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wires [layer_wires $net $layer]
  foreach sbox $wires {
    if {[$sbox isVia] || [$sbox getDX] < [$sbox getDY]} {
      continue
    }
    if {[$sbox getDX] < $min_width} {
      utl::error FLW 1042 "$name strap piece at x [um [$sbox xMin]], y [um [$sbox yMin]] is narrower than the layer allows"
    }
    set vias 0
    foreach via $wires {
      if {[$via isVia] && [overlaps $via [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        incr vias
      }
    }
    if {$vias == 0} {
      utl::error FLW 1043 "$name strap piece at x [um [$sbox xMin]] to [um [$sbox xMax]], y [um [$sbox yMin]] has no via"
    }
  }
}
foreach cut $cuts {
  lassign $cut name x1 y1 x2 y2
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  foreach sbox [layer_wires [$block findNet $other] $layer] {
    if {[overlaps $sbox [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] $y2]} {
      utl::error FLW 1044 "$other [$layer getName] within the spacing of the $name spur at x [um $x1]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box [expr {$x1 - $spacing}] $y1 [expr {$x2 + $spacing}] $y2]} {
          utl::error FLW 1045 "pin [$bterm getName] lies under the $name spur at x [um $x1]"
        }
      }
    }
  }
}
puts "power spurs: [llength $cuts] spurs drawn, every strap piece on a via"
