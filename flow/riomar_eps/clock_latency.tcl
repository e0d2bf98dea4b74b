# Clock arrival at the top's registers and inside the partitions

# Read a partition view's clock tree path, the insertion from its clock pin
# to its registers, as a table over the pin's slew
proc clock_tree_path {liberty} {
  set handle [open $liberty r]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set table {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0} {
      utl::error FLW 1010 "$liberty has no ${kind}_clock_tree_path on clk"
    }
    regexp -start $at {cell_rise\((\w+)\)} $text -> template
    dict set table $kind [table_numbers $text [string first values( $text $at]]
  }
  set at [string first "lu_table_template($template)" $text]
  dict set table index [table_numbers $text [string first index_1( $text $at]]
  return $table
}

# Numbers of the quoted list that follows a position
proc table_numbers {text at} {
  set first [expr {[string first \" $text $at] + 1}]
  set last [expr {[string first \" $text $first] - 1}]
  return [split [string range $text $first $last] ,]
}

proc table_value {index values x} {
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Mean arrival at the partitions' registers: the clock pin's late arrival
# plus the middle of the view's insertion at the pin's slew
proc partition_register_arrival {} {
  set table [clock_tree_path [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set pin [timing_pin [$inst findITerm clk]]
    set slew [get_property $pin slew_max]
    set inside [expr {([table_value [dict get $table index] [dict get $table min] $slew] + \
      [table_value [dict get $table index] [dict get $table max] $slew]) / 2}]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $inside}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Register clock pins below a clock net, through buffers, inverters and delay cells
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {[regexp {sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && $output ne {}} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks [timing_pin $iterm]
    }
  }
  return $sinks
}

proc timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
