# Spare cell groups

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_SOURCE).odb $::env(SPARE_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)

# Group contents: gates with every input tied, and one flop
set gates {
  nand_0 sg13g2_nand2_1
  nand_1 sg13g2_nand2_1
  nor_0  sg13g2_nor2_1
  nor_1  sg13g2_nor2_1
  inv_0  sg13g2_inv_1
  inv_1  sg13g2_inv_1
  mux_0  sg13g2_mux2_1
}
set flop_master sg13g2_dfrbpq_1
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [set clock_net [$clock_port getNet]] eq "NULL"} {
  utl::error FLW 950 "no clock net $::env(SPARE_CLOCK) for the spare flops"
}

# Cut the rows into rectangles, in which rows of the same span that touch
# join one. Rows of another span stay apart, because a bounding box of
# touching rows could reach over a macro or a partition.
set regions {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  set merged 0
  set index 0
  foreach region $regions {
    lassign $region llx lly urx ury
    if {[$box xMin] == $llx && [$box xMax] == $urx && [$box yMin] == $ury} {
      lset regions $index 3 [$box yMax]
      set merged 1
      break
    }
    incr index
  }
  if {!$merged} {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "spare cells: [llength $regions] row regions, pitch $pitch um"

# Placement region whose box holds a point, or none. A group inside a region
# must join it, or the legalizer pushes it out of the region.
proc region_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return {}
}

# Create a tie cell with its output net
proc tie_net {block master name} {
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $tie $net]
}

# Lay a grid over each region with its outer nodes half a step inside the edges
set tielo [$db findMaster sg13g2_tielo]
set tiehi [$db findMaster sg13g2_tiehi]
set group_count 0
set region_index 0
foreach region $regions {
  lassign $region llx lly urx ury
  set width [expr {($urx - $llx) / double($dbu)}]
  set height [expr {($ury - $lly) / double($dbu)}]
  set columns [expr {max(1, int(ceil($width / $pitch - 1e-9)))}]
  set rows [expr {max(1, int(ceil($height / $pitch - 1e-9)))}]
  set step_x [expr {$width / $columns}]
  set step_y [expr {$height / $rows}]
  puts [format "spare cells: region %d at %.2f %.2f, %.2f x %.2f um, %d x %d groups, step %.1f x %.1f um, %.1f um to the farthest point" \
    $region_index [expr {$llx / double($dbu)}] [expr {$lly / double($dbu)}] $width $height $columns $rows \
    $step_x $step_y [expr {hypot($step_x, $step_y) / 2}]]

  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set name [expr {[llength $regions] > 1 ? "spare_${region_index}_${column}_${row}" : "spare_${column}_${row}"}]
      set x [expr {round($llx + ($column + 0.5) * $step_x * $dbu)}]
      set y [expr {round($lly + ($row + 0.5) * $step_y * $dbu)}]

      # Tie the gate inputs, eight loads at most on each tie cell
      lassign [tie_net $block $tielo "${name}_tielo_0"] tie_gates_0 net_gates_0
      lassign [tie_net $block $tielo "${name}_tielo_1"] tie_gates_1 net_gates_1
      lassign [tie_net $block $tielo "${name}_tielo_2"] tie_flop_d net_flop_d
      lassign [tie_net $block $tiehi "${name}_tiehi_0"] tie_flop_reset net_flop_reset
      set members [list $tie_gates_0 $tie_gates_1 $tie_flop_d $tie_flop_reset]

      foreach {kind master_name} $gates {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "${name}_$kind"]
        set net [expr {[string match n* $kind] ? $net_gates_0 : $net_gates_1}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        lappend members $inst
      }

      # Clock the flop from the port, so that it is timed and the clock tree takes it in
      set flop [odb::dbInst_create $block [$db findMaster $flop_master] "${name}_flop"]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm D] connect $net_flop_d
      [$flop findITerm RESET_B] connect $net_flop_reset
      lappend members $flop

      # Keep the gates and their ties out of repair, and leave the flop to the tree builder
      set group [region_group $block $x $y]
      foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$group ne {}} {
          $group addInst $inst
        }
        if {$inst ne $flop && $inst ne $tie_flop_d && $inst ne $tie_flop_reset} {
          $inst setDoNotTouch 1
        }
      }
      $net_gates_0 setDoNotTouch 1
      $net_gates_1 setDoNotTouch 1
      incr group_count
    }
  }
  incr region_index
}
puts "spare cells: $group_count groups"

# Join the new cells to the supplies, check every supply pin and legalize
global_connect
source [file join [file dirname [info script]] supply_check.tcl]
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(SPARE_RESULT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(SPARE_RESULT).sdc
