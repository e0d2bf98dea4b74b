# Synthesis of one level

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
puts "synth: $top -> $netlist"

# Read the slow corner, macros last
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef $::env(SYNTH_LEF)
set_thread_count $::env(SYNTH_THREADS)

# Leave scan flops, tristates and delay cells to the layout
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Hold every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design

# Let the constraints source the sign-off helpers
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep the clock gates even where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -goal $::env(SYNTH_GOAL) -effort $::env(SYNTH_EFFORT)

# Write netlist and reports
write_netlist $netlist
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 5 > $reports/timing.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
puts "synth: done"
