# Route checks of the change

read_db $::env(ECO_FINAL_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lines {}

# Check the rerouted nets against the top's layer limit
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set net_count 0
set wired_count 0
set over 0
set handle [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1130 "eco check: net $name is missing from the database"
  }
  incr net_count
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_count
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      if {$over < 10} {
        puts "eco check: $name has wire on [$layer getName]"
      }
      incr over
    }
  }
}
close $handle
lappend lines "changed nets $net_count, with wire $wired_count, shapes above $::env(MAX_ROUTING_LAYER) $over"

# Check the whole layout against the router's rules
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set handle [open $::env(ECO_DRC_REPORT)]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
lappend lines "router DRC violations $drc_count"

# Check the wiring for opens and dead ends with the router's own hook
source $::env(ECO_WIRING_CHECK)
lappend lines "wiring faults $wiring_faults"

# Check every net against the antenna rules
set antenna_count [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
lappend lines "antenna violations $antenna_count"

foreach line $lines {
  puts "eco check: $line"
}
set handle [open $::env(ECO_CHECK_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
if {$net_count == 0 || $over > 0 || $drc_count > 0 || $wiring_faults > 0 || $antenna_count > 0} {
  utl::error FLW 1131 "eco check: [join $lines {, }]"
}
