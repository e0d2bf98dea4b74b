# Abstract and timing view check

read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "views check: $text"
}

proc near {a b} {
  expr {abs($a - $b) < 0.0015}
}

# Parse the abstract: size, pins with direction, use, layers and rectangles, and obstructions
set lef [open $::env(VIEW_LEF)]
set macro ""
set section ""
set pin ""
set layer ""
array set pin_direction {}
array set pin_use {}
array set pin_rects {}
array set obstruction {}
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      set lef_width [lindex $words 1]
      set lef_height [lindex $words 3]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      set pin_rects($pin) {}
    }
    OBS {
      set section obs
    }
    DIRECTION {
      set pin_direction($pin) [lindex $words 1]
    }
    USE {
      set pin_use($pin) [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set rect [lrange $words 1 4]
      if {$section eq "pin"} {
        lappend pin_rects($pin) [list $layer {*}$rect]
      } elseif {$section eq "obs"} {
        lappend obstruction($layer) $rect
      }
    }
    END {
      if {[lindex $words 1] eq $pin || ($section eq "obs" && [llength $words] == 1)} {
        set section ""
      }
    }
  }
}
close $lef

# Hold the name and size to the layout
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
if {$macro ne $design} {
  fault "abstract names macro '$macro', not $design"
}
if {![info exists lef_width] || ![near $lef_width $width] || ![near $lef_height $height]} {
  fault "abstract size [expr {[info exists lef_width] ? "$lef_width x $lef_height" : "missing"}], layout $width x $height"
}
puts "views check: macro $macro, $width x $height um"

# Hold every port to its pin: direction, layer and shape, supplies on their own layer
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  incr ports
  if {![info exists pin_rects($name)]} {
    fault "port $name has no pin in the abstract"
    continue
  }
  set kind [[$bterm getNet] getSigType]
  if {$kind in {POWER GROUND}} {
    if {![info exists pin_use($name)] || $pin_use($name) ne $kind} {
      fault "supply pin $name is not USE $kind"
    }
    set layers [lsort -unique [lmap rect $pin_rects($name) {lindex $rect 0}]]
    if {$layers ne $::env(VIEW_SUPPLY_LAYER)} {
      fault "supply pin $name lies on $layers, not $::env(VIEW_SUPPLY_LAYER)"
    }
    continue
  }
  if {![info exists pin_direction($name)] || $pin_direction($name) ne [dict get $directions [$bterm getIoType]]} {
    fault "pin $name has direction [expr {[info exists pin_direction($name)] ? $pin_direction($name) : "none"}], port [$bterm getIoType]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set expected [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      set found 0
      foreach rect $pin_rects($name) {
        if {[lindex $rect 0] eq [lindex $expected 0]
            && [near [lindex $rect 1] [lindex $expected 1]] && [near [lindex $rect 2] [lindex $expected 2]]
            && [near [lindex $rect 3] [lindex $expected 3]] && [near [lindex $rect 4] [lindex $expected 4]]} {
          set found 1
        }
      }
      if {!$found} {
        fault "pin $name lacks its shape $expected"
      }
    }
  }
}
foreach name [array names pin_rects] {
  if {[$block findBTerm $name] eq "NULL"} {
    fault "abstract pin $name is no port of the layout"
  }
}
puts "views check: $ports ports, [array size pin_rects] pins"

# Check that exactly the expected layers are closed over the whole die
set closed [lsort [array names obstruction]]
if {$closed ne [lsort $::env(VIEW_OBS_LAYERS)]} {
  fault "obstructions on {$closed}, expected {$::env(VIEW_OBS_LAYERS)}"
}
foreach layer $closed {
  set covered 0
  foreach rect $obstruction($layer) {
    lassign $rect llx lly urx ury
    if {[near $llx 0] && [near $lly 0] && [near $urx $width] && [near $ury $height]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "obstruction on $layer does not cover the die"
  }
}
puts "views check: obstructions on $closed"

# Check that each timing view holds the cell and every signal port
foreach view $::env(VIEW_LIBS) {
  set text [read [set handle [open $view]]]
  close $handle
  if {![regexp "cell \\(\"?$design\"?\\)" $text]} {
    fault "$view has no cell $design"
    continue
  }
  set missing 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    if {[string first "pin(\"$name\")" $text] < 0 && [string first "bus(\"$base\")" $text] < 0
        && [string first "pin($name)" $text] < 0 && [string first "bus($base)" $text] < 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    fault "$view lacks $missing ports"
  }
  puts "views check: [file tail $view] holds $design"
}

set report [open $::env(REPORT_FILE) w]
puts $report "macro $macro size $width x $height ports $ports pins [array size pin_rects] obstructions $closed"
puts $report "faults [llength $faults]"
foreach text $faults {
  puts $report $text
}
close $report

if {[llength $faults] > 0} {
  utl::error FLW 970 "views fail: [llength $faults] faults"
}
