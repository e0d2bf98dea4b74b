# Spare cell list

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each spare instance with its master and lower-left corner in microns
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
set list [open $::env(SPARE_LIST) w]
puts $list "# instance master x_um y_um orientation"
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  set box [$inst getBBox]
  puts $list [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $list
puts "spare list: [llength $spares] cells in $::env(SPARE_LIST)"
