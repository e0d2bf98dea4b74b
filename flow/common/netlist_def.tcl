# Netlist as a DEF

foreach lef $::env(DEF_LEFS) {
  read_lef $lef
}
read_verilog $::env(DEF_NETLIST)
link_design $::env(DEF_TOP)

# Write the connectivity alone, with every instance unplaced
write_def $::env(DEF_OUT)
puts "netlist def: $::env(DEF_OUT)"
