# Spare gate patch of the top

# Changes of release 1.1 on the routed top of 1.0
#
#   change          new net carries                              1.0 nets it reads
#   control_data    data[2] | data[1] | data[0] for CONTROL      _05042_ data[1] | data[0]
#   request_kind    request_kind[1] next state                   _05844_ control_sent, _05854_ old next state
#   start_kind      request_kind != 3                            request_kind[1:0]
#   software_start  request_new && request_kind == 3             _01183_ !request_new
#   start_next      start | software_start                       net3260 start after its hold buffer
#   id_low          read data bit 0 without the ID term          _04688_ ring_in_data == 0, cut at _10312_
#   id_high         read data bit 1 | ring_in_data == 0          _04711_ read data bit 1, _04688_
#   idcode_version  dr_shift[28] next state, 1 at IDCODE capture _05626_ Capture-DR, _05859_ !Capture-DR || IDCODE
#   ready_wait      ready_pending kept while the link is down    ring_alive, cut at _10697_
#   ready_linked    ready_send at _10699_ with core_linked       _01182_ core_linked, for core_linked_hold
#   ignored_wait    ignored_pending kept while the link is down  net1471 !ignored_send, for ring_alive at _10928_ and _10937_
#   running_reset   core_running without reset                   net2926 core reset, cut at core_status[3]
#   stopping_reset  core_stopping without reset                  net2027 core reset, cut at core_status[2]
#   stopping_next   core_stopping ? core_running : stopping      core_status[3:2], u_start.state[1] stopping
#   ready_status    STATUS bit 1, ready & !busy                  core_state_sync.q[4] ready, u_ring_node.busy
#
# Each change takes the nearest free spare of its type, drives a new net
# eco_<change>, and moves each listed pin onto it from the net named after the
# pin. An input is a net of 1.0, the net of an earlier change, 1 for a spare
# tie-high or 0 for a spare tie-low, where a pin already on a spare tie-low
# stays. A tie change moves its pins onto the net of the nearest spare tie
# cell of its type, and a net change moves them onto the 1.0 net it names.
# A mux with A1 at 1 is an OR, one with A1 at 0 is A0 & !S, and the other
# muxes set the next state of 1.1 while their select is 1.
set changes {
  control_data   sg13g2_mux2_1  {S {u_ring_node.stage_data[2][2]} A0 _05042_ A1 1}
                                {_10666_ C _05042_}
  request_kind   sg13g2_mux2_1  {S _05844_ A0 _05854_ A1 {u_ring_node.stage_data[2][2]}}
                                {{u_ring_node.request_kind[1]$_DFFE_PP_} D _05854_}
  start_kind     sg13g2_nand2_1 {A {u_ring_node.request_kind[0]} B {u_ring_node.request_kind[1]}}
                                {}
  software_start sg13g2_nor2_1  {A _01183_ B eco_start_kind}
                                {}
  start_next     sg13g2_mux2_1  {S eco_software_start A0 net3260 A1 1}
                                {{u_start.start_captured$_DFF_PP0_} D net3260}
  id_low         sg13g2_tielo   {}
                                {_10312_ C1 _04688_}
  id_high        sg13g2_mux2_1  {S _04688_ A0 _04711_ A1 1}
                                {_10335_ A1 _04711_}
  idcode_version sg13g2_mux2_1  {S _05626_ A0 _05887_ A1 _05859_}
                                {{u_tap.dr_shift[28]$_DFFE_PP0P_} D _05887_}
  ready_wait     sg13g2_tiehi   {}
                                {_10697_ B1 {u_cfg_xfer.u_ring_state_sync.q[1]}}
  ready_linked   net            {_01182_}
                                {_10699_ B u_cfg_xfer.core_linked_hold}
  ignored_wait   net            {net1471}
                                {_10928_ A {u_cfg_xfer.u_ring_state_sync.q[1]} _10937_ A {u_cfg_xfer.u_ring_state_sync.q[1]}}
  running_reset  sg13g2_tiehi   {}
                                {{u_cfg_xfer.core_status[3]$_DFF_PP0_} RESET_B net2926}
  stopping_reset sg13g2_tiehi   {}
                                {{u_cfg_xfer.core_status[2]$_DFF_PP0_} RESET_B net2027}
  stopping_next  sg13g2_mux2_1  {S {u_cfg_xfer.core_status[2]} A0 {u_start.state[1]} A1 {u_cfg_xfer.core_status[3]}}
                                {{u_cfg_xfer.core_status[2]$_DFF_PP0_} D {u_start.state[1]}}
  ready_status   sg13g2_mux2_1  {S u_ring_node.busy A0 {u_cfg_xfer.u_core_state_sync.q[4]} A1 0}
                                {_10328_ A2 {u_cfg_xfer.u_core_state_sync.q[4]}}
}

# Load each spare tie cell with eight inputs at most
set tie_limit 8

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up cells, nets and places
proc fail {text} {
  utl::error FLW 990 "eco patch: $text"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

# Place a net at its driver
proc source_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  fail "net [$net getName] has no driver"
}

# Give the master of the spare tie cell that drives a net, or nothing
proc tie_master {net} {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [dict exists $::spares $name] && [string match sg13g2_tie* [dict get $::spares $name master]]} {
      return [dict get $::spares $name master]
    }
  }
}

proc input_count {net} {
  llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
}

# Read the spare list, the top's own cells only
set spares {}
set handle [open $::env(ECO_SPARES)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words group name master x y
  if {[string first / $name] < 0} {
    dict set spares $name [dict create master $master x $x y $y states [lrange $words 8 end]]
  }
}
close $handle
puts "eco patch: [dict size $spares] spare cells of the top in $::env(ECO_SPARES)"

# Hold the list to the database, and free the gates whose inputs are tied and output open
set free {}
dict for {name spare} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name is not in the database"
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne [dict get $spare master]
      || abs([um [$box xMin]] - [dict get $spare x]) > 0.0005 || abs([um [$box yMin]] - [dict get $spare y]) > 0.0005} {
    fail "spare $name differs from the list"
  }
  set unused 1
  foreach state [dict get $spare states] {
    lassign [split $state =] pin value
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "spare $name has no pin $pin"
    }
    if {[$iterm isInputSignal] && $value ni {0 1 clock}} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [dict get $spare master]]
        && ($value ne "open" || [$iterm getNet] ne "NULL")} {
      set unused 0
    }
  }
  if {$unused} {
    lappend free $name
  }
}
# Pass over the spares whose pins the router cannot reach under the wiring
# of 1.0, which the change must leave in place
set handle [open $::env(ECO_BLOCKED_SPARES)]
set blocked 0
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex $line 0]
  if {![dict exists $spares $name]} {
    fail "blocked spare $name is not in the spare list"
  }
  set free [lsearch -all -inline -not -exact $free $name]
  incr blocked
}
close $handle
set free [lsort $free]
puts "eco patch: [llength $free] of them free, $blocked passed over as blocked"

# Take the nearest free spare of a type, by distance and then by name. A tie
# cell stays free, and serves while it drives fewer inputs than the limit.
proc nearest_spare {master point} {
  set best {}
  foreach name $::free {
    if {[dict get $::spares $name master] ne $master} {
      continue
    }
    set inst [$::block findInst $name]
    if {[string match sg13g2_tie* $master] && [input_count [[output_iterm $inst] getNet]] >= $::tie_limit} {
      continue
    }
    set length [distance [center $inst] $point]
    if {$best eq {} || $length < [lindex $best 1]} {
      set best [list $inst $length]
    }
  }
  if {$best eq {}} {
    fail "no free $master"
  }
  return $best
}

# Edit a net, whose dont_touch comes back at the end
set held {}
set changed {}

proc edit {net} {
  if {[$net isDoNotTouch]} {
    dict set ::held [$net getName] $net
    $net setDoNotTouch 0
  }
  dict set ::changed [$net getName] 1
}

proc move {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    edit $old
    $iterm disconnect
  }
  edit $net
  $iterm connect $net
}

# Connect a spare gate's inputs, drive a new net and move pins onto it
set records {}

proc take_gate {change master inputs moved point} {
  lassign [nearest_spare $master $point] spare length
  set spare_name [$spare getName]
  set ::free [lsearch -all -inline -not -exact $::free $spare_name]
  $spare setDoNotTouch 0
  foreach {pin name} $inputs {
    set old [[$spare findITerm $pin] getNet]
    if {$name eq "0" && $old ne "NULL" && [tie_master $old] eq "sg13g2_tielo"} {
      continue
    }
    if {$name in {0 1}} {
      set tie [lindex [nearest_spare [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}] [center $spare]] 0]
      set net [[output_iterm $tie] getNet]
    } else {
      set net [net_named $name]
    }
    move [$spare findITerm $pin] $net
  }
  if {[$::block findNet eco_$change] ne "NULL"} {
    fail "$change: net eco_$change exists"
  }
  set net [odb::dbNet_create $::block eco_$change]
  [output_iterm $spare] connect $net
  dict set ::changed eco_$change 1
  foreach iterm $moved {
    move $iterm $net
  }
  record $change $spare $length eco_$change $moved
}

proc record {change spare length net moved} {
  lappend ::records [list $change $spare $length $net $moved]
  puts [format "eco patch: %-16s %-20s %-14s %6.1f um from where it serves" \
    $change [$spare getName] [[$spare getMaster] getName] [um $length]]
}

# Make each change
foreach {change master inputs moves} $changes {
  set moved {}
  foreach {inst_name pin old_name} $moves {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      fail "$change: no pin $pin on $inst_name"
    }
    if {[$iterm getNet] ne [net_named $old_name]} {
      fail "$change: $inst_name/$pin is not on $old_name"
    }
    lappend moved $iterm
  }

  # Aim at the pins it takes over, or else at the drivers of its inputs
  set points {}
  foreach iterm $moved {
    lappend points [center [$iterm getInst]]
  }
  if {$points eq {}} {
    foreach {pin name} $inputs {
      lappend points [source_point [net_named $name]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  # Move the pins onto a net of 1.0, recorded with its driver
  if {$master eq "net"} {
    set net [net_named [lindex $inputs 0]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      fail "$change: [$net getName] has no driving cell"
    }
    foreach iterm $moved {
      move $iterm $net
    }
    record $change $driver [distance [center $driver] [list $x $y]] [$net getName] $moved
    continue
  }

  if {![string match sg13g2_tie* $master]} {
    take_gate $change $master $inputs $moved [list $x $y]
    continue
  }

  # Tie the pins
  lassign [nearest_spare $master [list $x $y]] spare length
  set net [[output_iterm $spare] getNet]
  foreach iterm $moved {
    move $iterm $net
  }
  record $change $spare $length [$net getName] $moved
}

# Split each new net that runs longer than this with pairs of spare
# inverters. The first stands beside the driver, because a spare gate's
# output is too weak for the line, and the others share the line evenly.
set repeat_length [expr {600.0 * $dbu}]

foreach {change master inputs moves} $changes {
  set net [$block findNet eco_$change]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  set start [source_point $net]
  set length [tcl::mathfunc::max {*}[lmap iterm $loads {distance $start [center [$iterm getInst]]}]]
  if {$length <= $repeat_length} {
    continue
  }
  if {[llength $loads] != 1} {
    fail "$change: eco_$change runs [um $length] um to [llength $loads] loads"
  }
  set load [lindex $loads 0]
  lassign $start x0 y0
  lassign [center [$load getInst]] x1 y1
  set count [expr {2 * int(ceil(($length / $repeat_length - 1) / 2.0))}]
  set from eco_$change
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index - 1) / $count}]
    set point [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    take_gate ${change}_$index sg13g2_inv_1 [list A $from] [expr {$index == $count ? [list $load] : {}}] $point
    set from eco_${change}_$index
  }
}

# Keep the spare tie nets out of repair again
dict for {name net} $held {
  $net setDoNotTouch 1
}

# Unroute the changed nets for the router
set changed [lsort -dictionary [dict keys $changed]]
foreach name $changed {
  set net [net_named $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
puts "eco patch: [llength $changed] nets changed and unrouted"

# Write the patched layout, its netlist and the changed nets
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST) -remove_cells [find_physical_only_masters]

set handle [open $::env(ECO_NETS) w]
puts $handle [join $changed \n]
close $handle

# Record each spare with the farthest pin that it now reaches: the drivers
# of its inputs and the loads of its new net, or the pins that it ties. A
# net change is recorded with its driver and the pins it took over.
set handle [open $::env(ECO_REPORT) w]
puts $handle "# change spare master distance_um farthest_um net moved_pins"
foreach record $records {
  lassign $record change spare length net moved
  set points [lmap iterm $moved {center [$iterm getInst]}]
  if {[dict exists $spares [$spare getName]] && ![string match sg13g2_tie* [[$spare getMaster] getName]]} {
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [source_point [$iterm getNet]]
      }
    }
    foreach iterm [[net_named $net] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [center [$iterm getInst]]
      }
    }
  }
  set reach [tcl::mathfunc::max {*}[lmap point $points {distance [center $spare] $point}]]
  set pins [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $handle [format "%s %s %s %.1f %.1f %s %s" $change [$spare getName] [[$spare getMaster] getName] \
    [um $length] [um $reach] $net [join $pins " "]]
}
close $handle
puts "eco patch: wrote $::env(ECO_DB), $::env(ECO_DEF), $::env(ECO_NETLIST), $::env(ECO_NETS) and $::env(ECO_REPORT)"
