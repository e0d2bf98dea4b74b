# Scan chain trace

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]

# List the scan inputs and scan output ports that a net reaches through buffers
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
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[chain_successors [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Count the scan flops that the chains must hold
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr expected
  }
}

# Walk each chain from its scan input to its scan output
set report [open $::env(REPORT_FILE) w]
set total 0
set failed 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set end "nothing"
  while {$length <= $expected} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after [expr {$length ? [$inst getName] : [$bterm getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set inst $object
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  set line "chain $chain: $length flops, ends at $end"
  puts "scan trace: $line"
  puts $report $line
  if {![string match "$::env(SCAN_OUT)\\\[$chain\\\]" $end]} {
    incr failed
  }
  incr total $length
}
set line "chains hold $total of $expected scan flops"
puts "scan trace: $line"
puts $report $line
close $report

if {$failed > 0 || $total != $expected} {
  utl::error FLW 940 "scan chains are broken: $line"
}
