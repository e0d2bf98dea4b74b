# Partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Find the partitions by their master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 960 "expected u_part0 to u_part3, found [dict keys $partitions]"
}
set master [[dict get $partitions u_part0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Stack the pairs over the south strip with the channel between them
set west_x $core_llx
set east_x [expr {$core_urx - $width}]
set south_y [expr {$core_lly + $::env(SOUTH_STRIP_ROWS) * $row_height}]
set north_y [expr {$south_y + $height + $::env(CHANNEL_ROWS) * $row_height}]

set column [expr {$east_x - $west_x - $width}]
if {abs($column - $::env(COLUMN_WIDTH)) > 0.001} {
  utl::error FLW 961 "the column is [format %.3f $column] um wide, not $::env(COLUMN_WIDTH)"
}
if {$north_y + $height > $core_ury + 0.001} {
  utl::error FLW 962 "the north pair ends at [format %.2f [expr {$north_y + $height}]], above the core"
}

# Face every pin edge to the column: west column R0, east column mirrored
set places [dict create \
  u_part0 [list $west_x $south_y R0] \
  u_part1 [list $east_x $south_y MY] \
  u_part2 [list $west_x $north_y R0] \
  u_part3 [list $east_x $north_y MY]]

dict for {name place} $places {
  lassign $place x y orient
  set inst [dict get $partitions $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "place %s at %.2f %.2f %s, box %.2f %.2f %.2f %.2f" $name $x $y $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "centre column: x %.2f to %.2f, %.2f um" [expr {$west_x + $width}] $east_x $column]
