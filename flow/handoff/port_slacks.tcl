# Port path slacks of a level from its hand-off files alone

set output [open $::env(SLACK_TABLE) w]
set started [clock milliseconds]

# Write a row of the slack table
proc row {args} {
  puts $::output [join $args \t]
}

# Report progress
proc progress {text} {
  puts [format "port slacks: %s (%.1f s)" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Run a read step and keep every message it gives
proc step {stage command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      row message $stage $line
      if {[incr count] <= 10} {
        puts "port slacks: $stage: $line"
      }
    }
  }
  if {$failed} {
    row message $stage "Error: $message"
    row end
    close $::output
    puts "port slacks: FAIL $stage: $message"
    exit 1
  }
  progress "$stage read, $count messages"
}

# Name a path end as the sign-off run does
proc path_rows {side ends} {
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set start [get_full_name [get_property $end startpoint]]
    row path $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] $pin $start
    dict set ::timed [list $side $start $pin] 1
  }
  return [llength $ends]
}

# Read the constraints alone
# Any procedure, namespace or variable that they leave behind is a fault.
# The timer names each object that a query returns as a command of its own
# (_1f2e..._p_Pin), and those are left aside.
proc read_constraints {} {
  set commands [info commands]
  set namespaces [namespace children ::]
  set globals [info globals]
  step constraints [list read_sdc $::env(SLACK_SDC)]
  foreach command [info commands] {
    if {$command ni $commands && ![regexp {^_[0-9a-f]+_p_\w+$} $command]} {
      row message constraints "the constraints define the command $command"
    }
  }
  foreach name [namespace children ::] {
    if {$name ni $namespaces} {
      row message constraints "the constraints define the namespace $name"
    }
  }
  foreach name [info globals] {
    if {$name ni $globals} {
      row message constraints "the constraints set the variable $name"
    }
  }
}

# Read the hand-off files
foreach library $::env(SLACK_LIBERTY) {
  step liberty [list read_liberty $library]
}
step netlist [list read_verilog $::env(SLACK_NETLIST)]
step netlist [list link_design $::env(SLACK_TOP)]
step parasitics [list read_spef $::env(SLACK_SPEF)]
read_constraints

# List the ports with what holds them
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set free_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[dict exists $clock_ports $name]} {
    set state clock
  } elseif {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    set state constant
  } else {
    set state free
    lappend free_ports $port
  }
  row port $name $direction $state
}
progress "[llength $free_ports] free ports"

# Time the worst port paths
set timed {}
set count 0
foreach side {max min} {
  incr count [path_rows $side [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 100000000]]
  incr count [path_rows $side [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000000]]
}
progress "$count worst port paths"

# Time the remaining sign-off port paths
set pairs {}
set handle [open $::env(SLACK_PAIRS)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] side start end
  if {![dict exists $timed [list $side $start $end]]} {
    dict lappend pairs [list $side $start] $end
  }
}
close $handle
set count 0
dict for {key ends} $pairs {
  lassign $key side start
  if {[llength [set port [get_ports -quiet $start]]]} {
    set from [list -from $port]
  } elseif {[llength [set pin [get_pins -quiet $start]]]} {
    set from [list -through $pin]
  } else {
    continue
  }
  set to [concat {*}[lmap end $ends {concat [get_ports -quiet $end] [get_pins -quiet $end]}]]
  if {[llength $to]} {
    incr count [path_rows $side [find_timing_paths {*}$from -to $to -path_delay $side -group_path_count 100000000]]
  }
}
progress "$count paths of [dict size $pairs] sign-off start points"

# Search each free port for a path
foreach port $free_ports {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  row timed [get_full_name $port] [llength $paths]
}
progress "free ports searched for a timed path"
row end
close $output
