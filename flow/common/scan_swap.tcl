# Scan flop swap

source [file join [file dirname [info script]] clock_source.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Plain flops and their scan twins, with the same outputs and reset
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "no net $::env(SCAN_ENABLE) to drive the scan enables"
}

# Find the plain flops on the scan clocks, and leave those on SCAN_PLAIN_CLOCKS off the chains
set plain_clocks [env_var_or_empty SCAN_PLAIN_CLOCKS]
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $scan_twin [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source $inst]
  if {$source in $plain_clocks} {
    incr kept
  } elseif {$source in $::env(SCAN_CLOCKS)} {
    lappend flops $inst
  } else {
    utl::error FLW 922 "[$inst getName] is clocked from '$source', which is neither a scan clock nor a plain clock"
  }
}
puts "scan swap: [llength $flops] flops, $kept left plain"

# Replace each one by its twin under the same name and nets
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

# Check that only the flops left plain on purpose remain
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left != $kept} {
  utl::error FLW 921 "[expr {$left - $kept}] flops were not swapped"
}
puts "scan swap: done"
