# Centre column net count

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]

# The cut runs across the column just below the crossbar. North of it lie the
# north pair, the north edge pins, the crossbar and the start capture register.
# The south strip, the south pair, the clock pin and the DAC pins lie below.
set north_parts {u_part2 u_part3}
set north_registers {^u_overlap\. ^u_start\.start_captured}
set south_ports {^clk$ ^dac_data}

proc register_side {inst} {
  global north_registers
  foreach pattern $north_registers {
    if {[regexp $pattern [$inst getName]]} {
      return north
    }
  }
  return south
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [$master isSequential]}]
}

proc inst_side {inst} {
  global north_parts
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [expr {[$inst getName] in $north_parts ? "north" : "south"}]
  }
  return [register_side $inst]
}

proc port_side {bterm} {
  global south_ports
  foreach pattern $south_ports {
    if {[regexp $pattern [$bterm getName]]} {
      return south
    }
  }
  return north
}

# Follow a net through logic gates to the registers, blocks and ports that
# end it, forwards to its loads or backwards to its driver
proc net_ends {net direction depth} {
  global ends_seen
  set key "[$net getId] $direction"
  if {[info exists ends_seen($key)]} {
    return $ends_seen($key)
  }
  set ends_seen($key) {}
  set sides {}
  foreach bterm [$net getBTerms] {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {($direction eq "backward") == $input} {
      lappend sides [port_side $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$iterm isOutputSignal]
    if {($direction eq "backward") != $output} {
      continue
    }
    if {[is_register $inst]} {
      lappend sides [inst_side $inst]
      continue
    }
    if {$depth > 40} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$direction eq "forward" && [$other isOutputSignal]} {
        lappend sides {*}[net_ends $other_net forward [expr {$depth + 1}]]
      } elseif {$direction eq "backward" && [$other isInputSignal]} {
        lappend sides {*}[net_ends $other_net backward [expr {$depth + 1}]]
      }
    }
  }
  set ends_seen($key) [lsort -unique $sides]
  return $ends_seen($key)
}

# Name the interface of a net by the first block pin or port on it
proc net_group {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      regexp {^([a-z]+)_?} [[$iterm getMTerm] getName] -> group
      return "partition $group"
    }
  }
  foreach bterm [$net getBTerms] {
    regexp {^([a-z]+)_?} [$bterm getName] -> group
    return "port $group"
  }
  return "top logic"
}

# Count the nets at block pins and ports that join the two sides
set counted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boundary [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set boundary 1
    }
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set boundary 0
      break
    }
  }
  if {!$boundary} {
    continue
  }
  set sides [lsort -unique [concat [net_ends $net forward 0] [net_ends $net backward 0]]]
  if {[llength $sides] == 2} {
    lappend counted [net_group $net]
  }
}

# The chains of the north pair start on top flops in the south strip, so each
# of their four scan inputs crosses twice once stitched
set stitched 8

set report [open $::env(REPORT_FILE) w]
set total 0
foreach group [lsort -unique $counted] {
  set count [llength [lsearch -all -exact $counted $group]]
  incr total $count
  set line [format "%-22s %4d" $group $count]
  puts "column nets: $line"
  puts $report $line
}
incr total $stitched
set line [format "%-22s %4d" "scan after stitching" $stitched]
puts "column nets: $line"
puts $report $line

# Vertical tracks left after the router's layer adjustment on Metal2 and Metal4
set usable_per_um [expr {(1.0 - 0.65) / 0.48 + (1.0 - 0.15) / 0.48}]
set needed_um [expr {$total / $usable_per_um}]
set line [format "total %d nets, %.2f usable tracks per um, %.1f um of column" $total $usable_per_um $needed_um]
puts "column nets: $line"
puts $report $line
close $report
