# Scan chain stitch at the top

source [file join [file dirname [info script]] clock_source.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Synchronizer first stages may not end a segment
set sync_first {(^|[./])meta(\\?\[|\$|$)|reset_sync\\?[./]stages\\?\[0}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Source net of an input port, past the port buffer if there is one
proc port_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 990 "no port $name"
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
    utl::error FLW 991 "a segment holds only synchronizer first stages"
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  return $order
}

# Collect the top's scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$sce getNet] eq "NULL" || [tied [$sce getNet]]} {
    continue
  }
  set domain [clock_source $inst]
  if {$domain ni {clk ring_clk}} {
    utl::error FLW 992 "scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [instance_center $inst] x y
  lappend flops [list $inst $x $y $domain]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count top flops in $chain_count chains"

# Split the flops into a west and an east half, and each half by height into
# the chains of the partition column on that side, south pair first
set flops [lsort -integer -index 1 $flops]
set half [expr {int(ceil($flop_count / 2.0))}]
set sides [list [lrange $flops 0 [expr {$half - 1}]] {0 1 4 5} [lrange $flops $half end] {2 3 6 7}]
foreach {side chains} $sides {
  set side [lsort -integer -index 2 $side]
  set per_chain [expr {int(ceil([llength $side] / 4.0))}]
  foreach chain $chains index {0 1 2 3} {
    set members($chain) [lrange $side [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set tie_high [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster sg13g2_dllrq_1]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set partition [$block findInst "u_part[expr {$chain / 2}]"]
  set partition_pin [$partition findITerm "$::env(SCAN_IN)\[[expr {$chain % 2}]\]"]
  set previous [port_input_net $block "$::env(SCAN_IN)\[$chain\]"]
  $partition_pin disconnect
  set pin_box [[lindex [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]

  # Ring flops first, then a lockup latch, then the core flops
  set ring {}
  set core {}
  foreach entry $members($chain) {
    if {[lindex $entry 3] eq "ring_clk"} {
      lappend ring $entry
    } else {
      lappend core $entry
    }
  }
  set segments {}
  if {[llength $ring] > 0} {
    set ring [settle_end [nearest_order $ring $x $y] $sync_first]
    lassign [lindex $ring end] -> x y
    lappend segments $ring
  }
  if {[llength $core] > 0} {
    lappend segments [settle_end [nearest_order $core $x $y] $sync_first]
  }

  set length 0.0
  set last_place {}
  set latches 0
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

    # Hold the ring segment's last bit for half a ring cycle, so that the
    # core flop after it cannot take the next one when the clocks are skewed
    if {[lindex $segment 0 3] eq "ring_clk"} {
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
    }
  }
  $partition_pin connect $previous

  set line [format "chain %d ring %d core %d lockup %d wire_um %.0f into %s/%s" $chain [llength $ring] \
    [llength $core] $latches $length [$partition getName] [[$partition_pin getMTerm] getName]]
  puts "scan stitch: $line"
  puts $report $line
}
close $report

# Every scan flop must have its scan input connected
set open 0
foreach entry $flops {
  if {[[[lindex $entry 0] findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 993 "$open scan flops have no scan input"
}
