# Scan chain trace

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source [file join [file dirname [info script]] clock_source.tcl]

set block [ord::get_db_block]

# Next stops of a chain on a net: scan inputs, lockup latches, partition scan
# inputs and scan output ports, seen through buffers
proc chain_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match "$::env(SCAN_IN)\\\[*" $pin]} {
      lappend found [list partition $iterm]
    } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[chain_successors [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Count the scan flops that this level's own chain segments must hold
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr expected
  }
}

# A level that holds partitions runs each chain through exactly one of them,
# whose flops are on the last of the scan clocks
set hierarchical 0
set partition_clock [lindex $::env(SCAN_CLOCKS) end]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm "$::env(SCAN_IN)\[0\]"] ne "NULL"} {
    set hierarchical 1
  }
}

# Walk each chain from its scan input through this level's segment, and any
# partition's own, to its scan output
set report [open $::env(REPORT_FILE) w]
set total 0
set failed 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  set from "$::env(SCAN_IN)\[$chain\]"
  set flops 0
  set latches 0
  set domain {}
  set crossings 0
  set partitions {}
  set end nothing
  for {set step 0} {$step <= $expected + 16} {incr step} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after $from"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "partition"} {
      set inst [$object getInst]
      set pin [string map [list $::env(SCAN_IN) $::env(SCAN_OUT)] [[$object getMTerm] getName]]
      set from "[$inst getName]/[[$object getMTerm] getName]"
      lappend partitions $from
      if {$domain ni [list {} $partition_clock]} {
        incr crossings
      }
      set domain $partition_clock
      set net [[$inst findITerm $pin] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set domain latch
      set from [$object getName]
      set net [[$object findITerm Q] getNet]
    } else {
      set source [clock_source $object]
      if {$domain ni [list {} latch $source]} {
        incr crossings
      }
      set domain $source
      incr flops
      set from [$object getName]
      set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      set end "an open output"
      break
    }
  }
  if {$hierarchical} {
    set line "chain $chain: $flops top flops, $latches lockup latches, through [join $partitions {, }], ends at $end"
  } else {
    set line "chain $chain: $flops flops, ends at $end"
  }
  puts "scan trace: $line"
  puts $report $line
  if {![string match "$::env(SCAN_OUT)\\\[$chain\\\]" $end] || $crossings > 0 || [llength $partitions] != $hierarchical} {
    incr failed
  }
  incr total $flops
}
if {$hierarchical} {
  set line "chains hold $total of $expected top scan flops, $failed chains broken or crossing clocks without a latch"
} else {
  set line "chains hold $total of $expected scan flops"
}
puts "scan trace: $line"
puts $report $line
close $report

if {$failed > 0 || $total != $expected} {
  utl::error FLW 940 "scan chains are broken: $failed of $::env(SCAN_CHAINS) chains fail, $total of $expected scan flops are on them"
}
