# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set strip_ury [expr {$core_lly + $::env(SOUTH_STRIP_ROWS) * $row_height}]
set halo_y [lindex $::env(PARTITION_HALO) 1]
set density $::env(REGION_DENSITY)

# Registers of each region by name, the start capture register ahead of the
# rest of its unit
set ::region_owners {
  dac_bank {^u_dac_out[./]}
  crossbar {^u_overlap[./]}
  start    {^u_start[./]start_captured}
  control  {^u_phase_init[./] ^u_start[./] ^u_ring_node[./] ^u_cfg_xfer[./] ^u_mbist[./] ^u_tap[./] ^u_[a-z]+_reset_sync[./]}
}

proc register_owner {inst} {
  foreach {region patterns} $::region_owners {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        return $region
      }
    }
  }
  return other
}

# Regions whose registers a net feeds through logic gates
proc net_owners {net} {
  set id [$net getId]
  if {[info exists ::region_net_seen($id)]} {
    return $::region_net_seen($id)
  }
  set ::region_net_seen($id) {}
  set found {}
  if {[llength [$net getBTerms]] > 0} {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend found partition
    } elseif {[$master isSequential]} {
      lappend found [register_owner $inst]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_owners [$output getNet]]
        }
      }
    }
  }
  set ::region_net_seen($id) [lsort -unique $found]
  return $::region_net_seen($id)
}

# Give each register to its region, and each gate to the region that all its loads serve
array set members {}
array set area {}
foreach region [dict keys $::region_owners] {
  set members($region) {}
  set area($region) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  if {[$master isSequential]} {
    set region [register_owner $inst]
  } else {
    set region other
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set served [net_owners [$output getNet]]
        if {[llength $served] == 1 && [lindex $served 0] in [dict keys $::region_owners]} {
          set region [lindex $served 0]
        }
      }
    }
  }
  if {$region ne "other"} {
    lappend members($region) $inst
    set area($region) [expr {$area($region) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# DAC bank: west end of the south strip, beside its pins
set height [expr {$strip_ury - $halo_y - $core_lly}]
set width [snap [expr {$area(dac_bank) / $density / $height + $site_width}] $site_width]
set boxes(dac_bank) [list $core_llx $core_lly [expr {$core_llx + $width}] [expr {$core_lly + $height}]]

# Crossbar: the middle of the column, between the spill pins of the two pairs
set spill_low $core_ury
set spill_high $core_lly
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match spill_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set spill_low [expr {min($spill_low, [$box yMin] / double($dbu))}]
      set spill_high [expr {max($spill_high, [$box yMax] / double($dbu))}]
    }
  }
}
set low [snap $spill_low $row_height]
set high [snap $spill_high $row_height]
set width [snap [expr {$area(crossbar) / $density / ($high - $low) + $site_width}] $site_width]
set boxes(crossbar) [list [snap [expr {$centre_x - $width / 2}] $site_width] $low [snap [expr {$centre_x + $width / 2}] $site_width] $high]

# Start capture register: north end of the column, below the start pin
set start_pin [lindex [[$block findBTerm start] getBPins] 0]
set start_x [expr {[[$start_pin getBBox] xMin] / double($dbu)}]
set boxes(start) [list [snap [expr {$start_x - 20}] $site_width] [expr {$core_ury - 2 * $row_height}] \
  [snap [expr {$start_x + 20}] $site_width] $core_ury]

# Control logic: the foot of the column, twice its width
set width [snap [expr {2 * $::env(COLUMN_WIDTH)}] $site_width]
set height [expr {ceil($area(control) / $density / $width / $row_height) * $row_height}]
set boxes(control) [list [snap [expr {$centre_x - $width / 2}] $site_width] $core_lly \
  [snap [expr {$centre_x + $width / 2}] $site_width] [expr {$core_lly + $height}]]

# Create the regions and their groups
foreach region [dict keys $::region_owners] {
  lassign $boxes($region) llx lly urx ury
  set box_area [expr {($urx - $llx) * ($ury - $lly)}]
  puts [format "region %-8s %5d cells, %8.0f um2 in %.2f %.2f %.2f %.2f, %.0f%% full" $region \
    [llength $members($region)] $area($region) $llx $lly $urx $ury [expr {100.0 * $area($region) / $box_area}]]
  if {[llength $members($region)] == 0} {
    utl::error FLW 980 "region $region has no cells"
  }
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $db_region $region]
  foreach inst $members($region) {
    $group addInst $inst
  }
}
