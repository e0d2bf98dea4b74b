# Top register balance against the partitions

source [file join [file dirname [info script]] clock_latency.tcl]

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim every tap at the partitions' register arrival: clock pin plus the
# partition's own insertion, which its timing view gives
set target [partition_register_arrival]
puts [format "clock balance: partition registers at %.3f ns" $target]

# Pad each tap from the trunk with delay cells, coarse ones first, until its
# registers' mean arrival is within half a fine cell of the target
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group {dac_bank control crossbar spare} {
  set tap [$block findInst clock_tap_$group]
  if {$tap eq "NULL"} {
    continue
  }
  set sinks [tree_sinks [[$tap findITerm X] getNet]]
  set box [$tap getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set added 0

  # Aim the DAC bank earlier where the output budget needs it, within the
  # skew that the flat tree allows
  set early 0.0
  if {$group eq "dac_bank" && [info exists ::env(CLOCK_DAC_BANK_EARLY)]} {
    set early $::env(CLOCK_DAC_BANK_EARLY)
  }
  for {set round 0} {$round < 40} {incr round} {
    set mean [mean_arrival $sinks]
    set gap [expr {$target - $early - $mean}]
    if {$gap < $::env(CLOCK_PAD_FINE_NS) / 2} {
      break
    }
    set cell [expr {$gap > $::env(CLOCK_PAD_COARSE_NS) ? $::env(CLOCK_PAD_COARSE_CELL) : $::env(CLOCK_PAD_FINE_CELL)}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins clock_tap_$group/A] -location $location \
      -buffer_name clock_pad_$group -net_name clock_pad_$group
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock balance: %-8s %4d registers at %.3f ns after %d delay cells" $group [llength $sinks] \
    [mean_arrival $sinks] $added]
}

# Repair with the port budgets counted from the built tree
source [file join [file dirname [info script]] .. common cts_repair.tcl]
