# Route the changed nets

set started [clock milliseconds]

# Read the patched layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# Read the change list
set changed [dict create]
set handle [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 1110 "eco route: $name of $::env(ECO_CHANGED_NETS) is no signal net of the layout"
  }
  dict set changed $name 1
}
close $handle
if {[dict size $changed] == 0} {
  utl::error FLW 1111 "eco route: $::env(ECO_CHANGED_NETS) names no net"
}
puts "eco route: [dict size $changed] changed nets, $cell_count cells"

# Hold every other net as special wiring. The router moves and reroutes
# regular wires that it was not asked to touch, FIXED and dont_touch ones
# too, but leaves special wiring alone.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set kept {}
set box_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]

  # Clear the changed nets, which are routed whole
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }

  lappend kept $net
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr box_count
  }
  odb::dbWire_destroy $wire
}
puts "eco route: [llength $kept] nets held as special wiring, $box_count shapes"

# List the held shapes, to compare after routing
proc special_shapes {nets} {
  set text {}
  foreach net $nets {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        append text "[$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box isVia]\n"
      }
    }
  }
  return $text
}
set held [special_shapes $kept]

# Keep the tracks of the DEF, which are those of the 1.0 floorplan. Sourcing
# make_tracks again would add a second pattern to every layer.
set track_count [llength [$block getTrackGrids]]
if {$track_count == 0} {
  utl::error FLW 1116 "eco route: $::env(ECO_PATCHED_DEF) has no tracks"
}
puts "eco route: $track_count track grids from the DEF"

# Set the layers and capacity of the 1.0 global route
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Route globally
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Bridge antennas on the global routes by jumps to a higher layer. No diode
# can go in, because every free site holds decap.
repair_antennas -jumper_only

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Check antennas of the changed nets
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.rpt]
puts "eco route: antenna violations $antenna_count"

# Check that the router added no cell and left the held wiring as it was
if {[llength [$block getInsts]] != $cell_count} {
  utl::error FLW 1112 "eco route: the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}
if {[special_shapes $kept] ne $held} {
  utl::error FLW 1113 "eco route: the router changed the wiring of nets that it was to leave alone"
}
puts "eco route: cells and held wiring unchanged"

# Check that every changed net with two pins or more is routed
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 1114 "eco route: $name has $pins pins and no wire"
  }
}

# Drop the held wiring, which stays in the patched DEF, and write the routes
foreach net $kept {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
if {$antenna_count > 0} {
  utl::error FLW 1115 "eco route: $antenna_count antenna violations left"
}
puts [format "eco route: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
