# Top power grid

# Connect the cells and the partitions' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: cell rails, TopMetal1 up over the top's own rows and
# TopMetal2 across the whole die, with the pins on TopMetal2. The partitions
# draw their current through the TopMetal2 straps, and the south pair is fed
# from the north taps down the column's TopMetal1, so the TopMetal1 straps
# are 12 um wide and the TopMetal2 straps 14 um.
#
# The TopMetal2 pitch is 83.16 um, so that the two rows of partitions, which
# lie seven pitches apart, see the straps at the same heights. The partitions
# keep their own TopMetal2 fill in the lanes between the straps, which they
# need for the TopMetal2 density floor at their own level.
#
# Each rail reaches TopMetal1 through a via stack of at most two columns of
# cuts. A stack as wide as the strap would close Metal2 to Metal5 under it.
#
# A layout may widen the TopMetal2 straps about the same centrelines
# (TOP_STRAP_WIDTH), which keeps every pin shape of the 14 um straps inside
# the wider one, and the TopMetal1 straps (TOP_TM1_WIDTH), which are no pins.
set strap_width 14.0
if {[info exists ::env(TOP_STRAP_WIDTH)]} {
  set strap_width $::env(TOP_STRAP_WIDTH)
}
set topmetal1_width 12.0
if {[info exists ::env(TOP_TM1_WIDTH)]} {
  set topmetal1_width $::env(TOP_TM1_WIDTH)
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch 83.16 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $partition_masters $master] < 0} {
    lappend partition_masters $master
  }
}
define_pdn_grid -name partition -macro -cells $partition_masters -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
