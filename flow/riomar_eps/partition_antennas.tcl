# Antenna diodes at the partition edges

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANTENNA_SOURCE).odb $::env(ANTENNA_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [$db findMaster $::env(ANTENNA_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $::env(PARTITION_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# The partitions' abstract carries no antenna areas, so the checker at the
# top sees neither the gates behind a partition's inputs nor the diffusion
# behind its outputs. Each such pin and each gate that a partition drives
# gets a diode of its own beside it.
set count 0
proc add_diode {net x y {group NULL}} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "partition_antenna_$::count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x [expr {$y - $y % $::row_height}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr ::count
}

# Place the diode of a partition pin just outside the edge that the pin lies on
proc pin_site {iterm} {
  set partition [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
    [expr {$x - [$partition xMin]}] west \
    [expr {[$partition xMax] - $x}] east \
    [expr {$y - [$partition yMin]}] south \
    [expr {[$partition yMax] - $y}] north]
  set edge [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
  switch $edge {
    west  { set x [expr {[$partition xMin] - $::halo_x - [$::diode getWidth]}] }
    east  { set x [expr {[$partition xMax] + $::halo_x}] }
    south { set y [expr {[$partition yMin] - $::halo_y - $::row_height}] }
    north { set y [expr {[$partition yMax] + $::halo_y}] }
  }
  return [list $x $y]
}

set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Inputs that the top drives
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[pin_site $iterm]
      incr inputs
      continue
    }

    # Gates that the partition drives. A diode joins the gate's placement
    # region, or the legalizer pushes it out of the region.
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] getType] eq "BLOCK"} {
          continue
        }
        set box [$gate getBBox]
        add_diode $net [$box xMax] [$box yMin] [$gate getGroup]
        incr gates
      }
    }
  }
}
puts "partition antennas: $count diodes, $inputs beside partition inputs, $gates beside gates that partitions drive"

# Join the diodes to the supplies and legalize them
global_connect
source [file join [file dirname [info script]] .. common supply_check.tcl]
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ANTENNA_RESULT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ANTENNA_RESULT).sdc
