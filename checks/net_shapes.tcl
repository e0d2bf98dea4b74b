# Routed shapes of chosen nets

foreach name {SHAPES_LEFS SHAPES_DEF SHAPES_NETS SHAPES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "shapes: FAIL $name is not set"
    exit 1
  }
}
set every [expr {$::env(SHAPES_NETS) eq "all"}]
foreach file [concat $::env(SHAPES_LEFS) $::env(SHAPES_DEF) [expr {$every ? "" : $::env(SHAPES_NETS)}]] {
  if {![file exists $file]} {
    puts "shapes: FAIL $file is missing"
    exit 1
  }
}

# Read the final layout
set first 1
foreach lef $::env(SHAPES_LEFS) {
  if {$first} {
    read_lef -tech $lef
    set first 0
  } else {
    read_lef -library $lef
  }
}
read_def $::env(SHAPES_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Find nets by their names without escapes, as the timer writes them
foreach net [$block getNets] {
  set by_name([string map {\\ ""} [$net getName]]) $net
}

# Take the listed nets, or with SHAPES_NETS=all every signal net
if {$every} {
  set wanted [lsort [lmap net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    string map {\\ ""} [$net getName]
  }]]
} else {
  set handle [open $::env(SHAPES_NETS)]
  set wanted [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^(#|\s*$)}]
  close $handle
}

set out [open $::env(SHAPES_OUT) w]
set die [$block getDieArea]
puts $out [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
  [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]

# Write the row height, which bounds the length of a cell pin
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "shapes: FAIL [$block getName] has no rows"
  exit 1
}
puts $out [format "row\t%.3f" [expr {[[[lindex $rows 0] getSite] getHeight] / $unit}]]

# Write each net's pin count and every wire and via box
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set total 0
foreach name $wanted {
  if {![info exists by_name($name)]} {
    puts "shapes: FAIL $name is not a net of [$block getName]"
    exit 1
  }
  set net $by_name($name)
  puts $out [format "net\t%s\t%d" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "shapes: FAIL $name has no routing"
    exit 1
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set boxes [[$shape getTechVia] getBoxes]
      set origin_x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
      set origin_y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
    } else {
      set boxes [list $shape]
      set origin_x 0
      set origin_y 0
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      puts $out [format "shape\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [$layer getName] [$layer getType] \
        [expr {($origin_x + [$box xMin]) / $unit}] [expr {($origin_y + [$box yMin]) / $unit}] \
        [expr {($origin_x + [$box xMax]) / $unit}] [expr {($origin_y + [$box yMax]) / $unit}]]
      incr total
    }
  }
}
close $out
puts "shapes: [llength $wanted] nets, $total shapes written to $::env(SHAPES_OUT)"
