# Kernel SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Find the SRAMs, in lane order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 4} {
  utl::error FLW 901 "expected 4 SRAMs, found [llength $srams]"
}

set master [[lindex $srams 0 1] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Place lanes 0 and 1 in the south row, pins up, and lanes 2 and 3 in the
# north row, pins down, so that every SRAM faces the logic band
set west_x [expr {$core_llx + $::env(SRAM_CLEARANCE)}]
set east_x [expr {$west_x + $sram_width + $::env(SRAM_GAP)}]
set south_y $core_lly
set north_y [expr {$core_ury - $sram_height}]
set places [list \
  [list $west_x $south_y MX] \
  [list $east_x $south_y MX] \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0]]

foreach entry $srams place $places {
  lassign $place x y orient
  set inst [lindex $entry 1]
  puts [format "place %s at %.2f %.2f %s" [lindex $entry 0] $x $y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Keep rows only in the band between the SRAM rows and their pin-side halos
set halo $::env(SRAM_HALO)
set band_lly [expr {$core_lly + ceil(($sram_height + $halo) / $row_height - 1e-6) * $row_height}]
set band_ury [expr {$core_ury - ceil(($sram_height + $halo) / $row_height - 1e-6) * $row_height}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($band_lly * $dbu) || [$box yMax] > round($band_ury * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "logic band: y [format %.2f $band_lly] to [format %.2f $band_ury], [llength [$block getRows]] rows, $removed removed"
