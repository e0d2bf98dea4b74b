# Worst flat paths with their bound capacitance added

source [file join [file dirname [info script]] flat_load.tcl]

# Name the messages after the check that runs this session
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "coupling"}]

foreach name {COUPLING_PLAN COUPLING_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$check_name: FAIL $name is not set"
    exit 1
  }
}

# Time one path again between its own startpoint and endpoint
proc path_slack {check start start_port finish finish_port} {
  set from [expr {$start_port ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
  set to [expr {$finish_port ? [get_ports $finish] : [get_pins $finish]}]
  set ends [find_timing_paths -path_delay $check {*}$from -to $to]
  if {[llength $ends] == 0} {
    puts "$::check_name: FAIL no $check path from $start to $finish"
    exit 1
  }
  return [get_property [lindex $ends 0] slack]
}

# Read the chosen nets of each level, bumped or as extracted
proc read_side {files column} {
  foreach entry $files {
    lassign [split $entry :] level bumped flat
    set file [expr {$column eq "bumped" ? $bumped : $flat}]
    if {$level eq "top"} {
      read_spef $file
    } else {
      read_spef -path $level $file
    }
  }
}

# Time each path as extracted, with its bound, and as extracted once more
set handle [open $::env(COUPLING_PLAN)]
set plan [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
set out [open $::env(COUPLING_SLACKS) w]
foreach line $plan {
  lassign [split $line "\t"] path_id check slack start start_port finish finish_port plane edge added files
  set before [path_slack $check $start $start_port $finish $finish_port]
  read_side $files bumped
  set bumped [path_slack $check $start $start_port $finish $finish_port]
  read_side $files flat
  set restored [path_slack $check $start $start_port $finish $finish_port]
  puts $out [format "%d %.5f %.5f %.5f" $path_id $before $bumped $restored]
  puts [format "$check_name: path %d %s slack %.4f ns, with the bound %.4f ns, restored %.4f ns" $path_id $check \
    $before $bumped $restored]
}
close $out
