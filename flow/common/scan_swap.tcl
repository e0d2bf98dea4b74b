# Scan flop swap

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

# Find every plain flop by its master
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan swap: [llength $flops] flops"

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

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 921 "$left flops were not swapped"
}
puts "scan swap: done"
