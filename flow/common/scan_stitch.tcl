# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Synchronizer first stages may not end a chain, and spares join none
set sync_first {(^|[./])meta(\[|$|\$)}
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

# Collect the scan flops whose scan enable is not tied off
set flops {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$sce getNet] eq "NULL" || [tied [$sce getNet]]} {
    continue
  }
  if {[regexp $excluded [$inst getName]]} {
    continue
  }
  lassign [instance_center $inst] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 931 "only $flop_count scan flops for $chain_count chains"
}
puts "scan stitch: $flop_count flops in $chain_count chains"

# Split the flops by height into one band of rows for each chain
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil($flop_count / double($chain_count)))}]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Snake through an even number of strips, so that the chain starts and ends at the east edge
  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set strips [expr {2 * max(1, round(($high - $low) / double($dbu) / (8 * $row_height) / 2.0))}]
  set strip_size [expr {int(ceil([llength $members] / double($strips)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $members [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -index 1 $part]
    }
  }

  # Move a synchronizer first stage away from the end of the chain
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp $sync_first [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  if {[regexp $sync_first [[lindex $order end 0] getName]]} {
    utl::error FLW 932 "chain $chain ends on a synchronizer first stage"
  }

  # Link each flop's scan input to the output of the one before
  set previous [port_input_net $block "$::env(SCAN_IN)\[$chain\]"]
  set length 0.0
  set last_place {}
  foreach entry $order {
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {[[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
  }

  set first_name [[lindex $order 0 0] getName]
  set last_name [[lindex $order end 0] getName]
  puts "scan stitch: chain $chain, [llength $order] flops in $strips strips, [format %.0f $length] um"
  puts $report "chain $chain length [llength $order] strips $strips wire_um [format %.0f $length] first $first_name last $last_name"
}
close $report

# Connect the scan-out buffers to the supplies
global_connect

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
