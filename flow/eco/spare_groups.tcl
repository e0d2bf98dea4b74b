# Spare groups of a routed top

# Stop the check with a failure line
proc stop {check text} {
  puts "$check: FAIL $text"
  exit 1
}

# Check the environment and read the layout
proc read_layout {check names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop $check "$name is not set"
    }
  }
  foreach file [concat $::env(ECO_LEFS) $::env(ECO_DEF)] {
    if {![file exists $file]} {
      stop $check "$file is missing"
    }
  }
  set first 1
  foreach lef $::env(ECO_LEFS) {
    if {$first} {
      read_lef -tech $lef
      set first 0
    } else {
      read_lef -library $lef
    }
  }
  read_def $::env(ECO_DEF)
  puts "$check: read $::env(ECO_DEF)"
  return [ord::get_db_block]
}

# Give the state of an input pin: 0 or 1 from a tie cell, driven, open, undriven or supply
proc input_state {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return "supply [$net getName]"
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      continue
    }
    switch -glob -- [[[$other getInst] getMaster] getName] {
      sg13g2_tielo* { return 0 }
      sg13g2_tiehi* { return 1 }
      default { return "driven [$net getName]" }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return "driven [$net getName]"
    }
  }
  return "undriven [$net getName]"
}

# Leave clock pins aside, as the release check does
proc is_clock {iterm} {
  set mterm [$iterm getMTerm]
  expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}
}

# Find the spare cells by name and sort them into groups. A gate or flop is
# used when an input other than its clock is driven by logic, or when its
# output is on a net.
proc find_spares {check block} {
  global spare_group spare_kind spare_used spare_pins group_cells group_box group_center
  set masters {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 mux sg13g2_mux2_1 flop sg13g2_dfrbpq_1
    tiehi sg13g2_tiehi tielo sg13g2_tielo}
  set faults {}
  set used_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(spare(?:_[0-9]+)+)_(nand|nor|inv|mux|flop|tiehi|tielo)(?:_[0-9]+)?$} $name -> group kind]} {
      lappend faults "$name is not a spare cell name"
      continue
    }
    if {$master ne [dict get $masters $kind]} {
      lappend faults "$name is a $master, not a [dict get $masters $kind]"
    }
    set spare_group($name) $group
    set spare_kind($name) $kind
    lappend group_cells($group) $inst
    if {$kind in {tiehi tielo}} {
      continue
    }

    # Read the pin states
    set used 0
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          set used 1
          lappend pins [$mterm getName] "drives [$net getName]"
        } else {
          lappend pins [$mterm getName] unloaded
        }
        continue
      }
      if {[is_clock $iterm]} {
        lappend pins [$mterm getName] clock
        continue
      }
      set state [input_state $iterm]
      if {[string match driven* $state]} {
        set used 1
      }
      lappend pins [$mterm getName] $state
    }
    set spare_used($name) $used
    incr used_count $used
    set spare_pins($name) $pins
  }

  # Place each group at the middle of its cells
  foreach group [array names group_cells] {
    set llx 1e12
    set lly 1e12
    set urx -1e12
    set ury -1e12
    foreach inst $group_cells($group) {
      set box [$inst getBBox]
      set llx [expr {min($llx, [$box xMin])}]
      set lly [expr {min($lly, [$box yMin])}]
      set urx [expr {max($urx, [$box xMax])}]
      set ury [expr {max($ury, [$box yMax])}]
    }
    set group_box($group) [list $llx $lly $urx $ury]
    set group_center($group) [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]]
  }
  puts "$check: [array size spare_group] spare cells in [array size group_cells] groups, $used_count used"
  return $faults
}

# Find the middle of a cell
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# List the standard cells of the level as name, x and y, less spares, decap,
# fill, taps, antenna diodes, macros and partitions
proc standard_cells {check block} {
  global spare_group
  set cells {}
  set skipped [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[info exists spare_group([$inst getName])]} {
      dict incr skipped spare
    } elseif {![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      dict incr skipped $type
    } else {
      lappend cells [$inst getName] {*}[center $inst]
    }
  }
  puts "$check: [expr {[llength $cells] / 3}] standard cells, left out: $skipped"
  return [list $cells $skipped]
}

# Find the nearest of a flat list of name, x and y to a point
proc nearest {x y points} {
  set best 1e18
  set best_name ""
  foreach {name point_x point_y} $points {
    set squared [expr {($x - $point_x) ** 2 + ($y - $point_y) ** 2}]
    if {$squared < $best} {
      set best $squared
      set best_name $name
    }
  }
  list [expr {sqrt($best)}] $best_name
}
