# Flat timing of one mode at one corner

source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# Report the worst paths of each check
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

# Summarize slack, with unconstrained paths left to sign-off
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set line [format "%-6s %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f unannotated %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $flat_unannotated]
puts "flat: $line"
set summary [open $::env(FLAT_SUMMARY) w]
puts $summary $line
close $summary
