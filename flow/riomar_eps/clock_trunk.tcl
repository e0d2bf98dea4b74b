# Core clock trunk and H-tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_master [$db findMaster $::env(CLOCK_TAP_CELL)]
set step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]

set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 1000 "no clock net clk"
}

# Take every sink off the port's net, sorted by where it is fed from: the
# partitions from the H-tree, the DAC bank from the start of the trunk, the
# crossbar and the start capture register from the branch point, and the
# control logic and the spare flops from the foot of the column
set sinks [dict create partition {} dac_bank {} crossbar {} control {} spare {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set group partition
  } elseif {[regexp {^u_dac_out[./]} $name]} {
    set group dac_bank
  } elseif {[regexp {^u_overlap[./]|^u_start[./]start_captured} $name]} {
    set group crossbar
  } elseif {[regexp {^spare_} $name]} {
    set group spare
  } else {
    set group control
  }
  dict lappend sinks $group $iterm
  $iterm disconnect
}
dict for {group members} $sinks {
  puts "clock trunk: $group [llength $members] sinks"
}

# Add one buffer at a place and return its output net, which must not take
# the buffer's own name, since Verilog keeps cells and wires in one name space
proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Find the partitions' clock pins
set pins {}
foreach iterm [dict get $sinks partition] {
  set box [$iterm getBBox]
  dict set pins [[$iterm getInst] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
lassign [dict get $pins u_part0] west_x south_y
lassign [dict get $pins u_part1] east_x
lassign [dict get $pins u_part2] -> north_y
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_x [expr {$centre_x - $centre_x % [[[lindex [$block getRows] 0] getSite] getWidth]}]
set branch_y [expr {($south_y + $north_y) / 2}]
set branch_y [expr {$branch_y - $branch_y % $row_height}]
set trunk_y [expr {[$core yMin] + 2 * $row_height}]

# Run the trunk east along the south strip from the clock pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set net [add_buffer $trunk_master clock_trunk_0 $x $trunk_y $clock_net]
set dac_root $net
set index 1
while {$x + $step < $centre_x} {
  set x [expr {$x + $step}]
  set net [add_buffer $trunk_master clock_trunk_$index $x $trunk_y $net]
  incr index
}

# Turn north at the foot of the column, and climb to the branch point
set net [add_buffer $trunk_master clock_trunk_$index $centre_x $trunk_y $net]
set control_root $net
incr index
set y $trunk_y
while {$y + $step < $branch_y} {
  set y [expr {$y + $step}]
  set net [add_buffer $trunk_master clock_trunk_$index $centre_x $y $net]
  incr index
}
set branch [add_buffer $trunk_master clock_branch $centre_x $branch_y $net]
puts [format "clock trunk: %d buffers to the branch point at %.2f %.2f" $index \
  [expr {$centre_x / double($dbu)}] [expr {$branch_y / double($dbu)}]]

# Split the branch to the south and north pairs, and drive each partition's
# clock pin from a leaf beside it, so that the four ways are equally long
set south [add_buffer $trunk_master clock_branch_south $centre_x [expr {$south_y - $south_y % $row_height}] $branch]
set north [add_buffer $trunk_master clock_branch_north $centre_x [expr {$north_y - $north_y % $row_height}] $branch]
foreach {name feed} [list u_part0 $south u_part1 $south u_part2 $north u_part3 $north] {
  lassign [dict get $pins $name] x y iterm
  set x [expr {$x < $centre_x ? $x + 4 * $row_height : $x - 4 * $row_height}]
  set leaf [add_buffer $trunk_master clock_leaf_$name $x [expr {$y - $y % $row_height}] $feed]
  $iterm connect $leaf
  puts [format "clock trunk: %s clock pin at %.2f %.2f" $name [expr {[lindex [dict get $pins $name] 0] / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

# Hang each group of top registers on a tap of its own at the group's
# centre, on which the tree builder makes the subtree. The spare flops are
# spread over every row region, so they get a tree apart from the control
# logic's, which would otherwise be stretched to their latency.
set taps {}
foreach {group root} [list dac_bank $dac_root control $control_root crossbar $branch spare $control_root] {
  if {[llength [dict get $sinks $group]] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm [dict get $sinks $group] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [dict get $sinks $group]]
  set x [expr {$x / $count}]
  set y [expr {$y / $count - ($y / $count) % $row_height}]
  set tap [add_buffer $tap_master clock_tap_$group $x $y $root]
  foreach iterm [dict get $sinks $group] {
    $iterm connect $tap
  }
  lappend taps [$tap getName]
}
puts "clock trunk: taps $taps"

# Build the subtrees on the taps, and the ring and TAP clocks from their ports
set ::env(CTS_ARGS) "-clk_nets {$taps ring_clk tck} $::env(CTS_ARGS)"
puts "clock trunk: clock_tree_synthesis $::env(CTS_ARGS)"
