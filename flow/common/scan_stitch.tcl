# Scan chain stitch by location

source [file join [file dirname [info script]] clock_source.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Synchronizer first stages may not end a segment, and spares join no chain.
# Nor may an SRAM's output register, which takes the unwritten SRAM's unknown
# data after reset and would drive it onto scan_out.
set sync_first {(^|[./])meta(\\?\[|\$|$)|reset_sync\\?[./]stages\\?\[0|u_ram\\?[./]read_data\\?\[}
set excluded {spare}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Source net of an input port, past the port buffer if there is one
proc port_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Order flops by nearest neighbour from a starting point
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    lappend order $entry
    set flops [lreplace $flops $best $best]
    lassign $entry -> x y
  }
  return $order
}

# Move a synchronizer first stage away from the end of a segment
proc settle_end {order pattern} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp $pattern [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 932 "a segment holds only synchronizer first stages"
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  return $order
}

# Collect the scan flops whose scan enable is not tied off, with their clocks
set flops {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$sce getNet] eq "NULL" || [tied [$sce getNet]]} {
    continue
  }
  if {[regexp $excluded [$inst getName]]} {
    continue
  }
  set clock [clock_source $inst]
  if {$clock ni $::env(SCAN_CLOCKS)} {
    utl::error FLW 934 "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [instance_center $inst] x y
  lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 931 "only $flop_count scan flops for $chain_count chains"
}
puts "scan stitch: $flop_count flops in $chain_count chains"

# Split the flops by x into the columns of SCAN_COLUMNS, or keep them in one,
# and each column by height into its chains, the first lowest
if {[env_var_exists_and_non_empty SCAN_COLUMNS]} {
  set columns $::env(SCAN_COLUMNS)
  set flops [lsort -integer -index 1 $flops]
} else {
  set column {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend column $chain
  }
  set columns [list $column]
}
set column_size [expr {int(ceil($flop_count / double([llength $columns])))}]
set index 0
foreach column $columns {
  set side [lrange $flops [expr {$index * $column_size}] [expr {($index + 1) * $column_size - 1}]]
  set side [lsort -integer -index 2 $side]
  set per_chain [expr {int(ceil([llength $side] / double([llength $column])))}]
  set position 0
  foreach chain $column {
    set members($chain) [lrange $side [expr {$position * $per_chain}] [expr {($position + 1) * $per_chain - 1}]]
    incr position
  }
  incr index
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set tie_high [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster sg13g2_dllrq_1]
set last_clock [lindex $::env(SCAN_CLOCKS) end]
set port_ends 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_input_net $block "$::env(SCAN_IN)\[$chain\]"]
  set pin_box [[lindex [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]

  # End the chain at a partition's scan input where the netlist passes it into one
  set partition_pin {}
  foreach iterm [$previous getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [string match "$::env(SCAN_IN)\\\[*" [[$iterm getMTerm] getName]]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin ne {}} {
    $partition_pin disconnect
  }

  # Order each clock's flops into a segment, in the order of SCAN_CLOCKS
  set segments {}
  set strips 0
  foreach clock $::env(SCAN_CLOCKS) {
    set segment {}
    foreach entry $members($chain) {
      if {[lindex $entry 3] eq $clock} {
        lappend segment $entry
      }
    }
    if {[llength $segment] == 0} {
      continue
    }

    if {$::env(SCAN_ORDER) eq "nearest"} {
      # Start from where the segment before ended, or from the scan input pin
      set segment [settle_end [nearest_order $segment $x $y] $sync_first]
      lassign [lindex $segment end] -> x y
    } elseif {$::env(SCAN_ORDER) eq "snake"} {
      # Snake through an even number of strips, so that the segment starts and ends at the east edge
      set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
      set low [lindex $segment 0 2]
      set high [lindex $segment end 2]
      set segment_strips [expr {2 * max(1, round(($high - $low) / double($dbu) / (8 * $row_height) / 2.0))}]
      set strip_size [expr {int(ceil([llength $segment] / double($segment_strips)))}]
      set order {}
      for {set strip 0} {$strip < $segment_strips} {incr strip} {
        set strip_flops [lrange $segment [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
        if {$strip % 2 == 0} {
          lappend order {*}[lsort -integer -decreasing -index 1 $strip_flops]
        } else {
          lappend order {*}[lsort -integer -index 1 $strip_flops]
        }
      }
      set segment [settle_end $order $sync_first]
      incr strips $segment_strips
    } else {
      utl::error FLW 935 "SCAN_ORDER is '$::env(SCAN_ORDER)', where nearest or snake is wanted"
    }
    lappend segments $segment
  }

  # Link each flop's scan input to the output of the one before
  set length 0.0
  set last_place {}
  set latches 0
  set ahead 0
  foreach segment $segments {
    foreach entry $segment {
      lassign $entry inst x y
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
        $q connect $previous
      }
      if {$last_place ne {}} {
        set length [expr {$length + (abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])) / double($dbu)}]
      }
      set last_place [list $x $y]
    }

    # Hold the last bit of a segment on an earlier clock for half its cycle,
    # so that the flop after it cannot take the next one when the clocks are skewed
    if {[lindex $segment 0 3] ne $last_clock} {
      set last [lindex $segment end 0]
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$chain"]
      foreach cell [list $latch $tie] {
        $cell setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $cell setPlacementStatus PLACED
      }
      set reset_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$latch findITerm Q] connect $previous
      incr latches
      incr ahead [llength $segment]
    }
  }
  set order [concat {*}$segments]

  # Hand the chain on to the partition that the netlist gave it. The report
  # counts the flops ahead of the lockup latches as ring and the rest as core.
  if {$partition_pin ne {}} {
    $partition_pin connect $previous
    set line [format "chain %d ring %d core %d lockup %d wire_um %.0f into %s/%s" $chain $ahead \
      [expr {[llength $order] - $ahead}] $latches $length [[$partition_pin getInst] getName] [[$partition_pin getMTerm] getName]]
  } else {
    # Drive the scan output port from the last flop through a port buffer, in
    # place of the tie cell that holds it low in the netlist
    set bterm [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    set out_net [$bterm getNet]
    set driver {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne {} && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    } else {
      if {$driver ne {}} {
        odb::dbInst_destroy [$driver getInst]
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      $buffer setLocation [expr {[[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth]}] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $out_net
    }
    incr port_ends
    set line [format "chain %d length %d strips %d wire_um %.0f first %s last %s" $chain [llength $order] $strips \
      $length [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
  puts "scan stitch: $line"
  puts $report $line
}
close $report

# Connect the scan output buffers to the supplies
if {$port_ends > 0} {
  global_connect
}

# Every scan flop must have its scan input connected
set open 0
foreach entry $flops {
  if {[[[lindex $entry 0] findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 933 "$open scan flops have no scan input"
}
