# Partition power grid

# Connect cells and SRAMs, with the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: cell rails, Metal5 across and TopMetal1 up, with the pins on TopMetal1.
# The Metal5 straps lie between the rails of every sixth row, where they block no via
# from a rail to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 45.36 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
