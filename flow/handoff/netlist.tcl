# Hand-off netlist without supplies

read_db $::env(RESULTS_DIR)/6_final.odb

# Leave out the cells without signal pins
# Fill, decap and tap cells go, and the antenna diodes stay, because the
# parasitics load each net with its diodes.
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] == 0} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
puts "hand-off netlist: [join [lsort [dict keys $physical]] {, }] left out of $::env(HANDOFF_NETLIST)"
