# Every endpoint with the fill bound on its late side

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] path_rows.tcl]
set check_name fill-bound

foreach name {FILL_CHECK FILL_COUNT FILL_LIMIT FILL_RAISED_TOP FILL_SCREEN FILL_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "fill-bound: FAIL $name is not set"
    exit 1
  }
}
set check $::env(FILL_CHECK)
set count $::env(FILL_COUNT)
set limit $::env(FILL_LIMIT)
set raised_block [expr {$blocks ne "" ? $::env(FILL_RAISED_BLOCK) : ""}]
foreach file [concat $::env(FILL_RAISED_TOP) $raised_block] {
  if {![file exists $file]} {
    puts "fill-bound: FAIL $file is missing"
    exit 1
  }
}

# Take the worst path of each endpoint, capture clock edge and path group
proc endpoint_table {check} {
  set table [dict create]
  foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -sort_by_slack] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set edge [$end target_clk_edge]
    set clock [expr {$edge eq "NULL" ? "none" : "[get_property [$edge clock] name]:[$edge transition]"}]
    set key [list $endpoint $clock [$end path_group_name]]
    set slack [get_property $end slack]
    if {[dict exists $table $key] && [lindex [dict get $table $key] 0] <= $slack} {
      continue
    }
    dict set table $key [list $slack [get_full_name [get_property $end startpoint]]]
  }
  return $table
}

# Annotate the late delays of each level
proc read_late {top block} {
  read_spef -max $top
  foreach instance $::blocks {
    read_spef -max -path $instance $block
  }
}

# Time every endpoint as extracted, then with the raised parasitics on the
# late side alone. Setup takes launch clock and data late and the capture
# clock early, hold the reverse, so each path is raised on the side that the
# added capacitance slows, and the common clock cancels in the pessimism
# removal.
set timed [endpoint_table $check]
puts "fill-bound: [dict size $timed] $check endpoints as extracted"
puts "fill-bound: late parasitics raised from $::env(FILL_RAISED_TOP) $raised_block"
read_late $::env(FILL_RAISED_TOP) $raised_block
set raised [endpoint_table $check]
puts "fill-bound: [dict size $raised] $check endpoints raised"
set rows {}
set left {}
dict for {key values} $timed {
  if {![dict exists $raised $key]} {
    puts "fill-bound: FAIL [join $key] is not timed with the parasitics raised"
    exit 1
  }
  lassign $key endpoint clock group
  lassign $values slack
  lassign [dict get $raised $key] kept start
  lappend rows [join [list $endpoint $check $clock [format %.5f $slack] [format %.5f $kept] $start] "\t"]
  lappend left [list $kept $endpoint $start]
}
if {[dict size $raised] != [dict size $timed]} {
  puts "fill-bound: FAIL [dict size $timed] endpoints as extracted, [dict size $raised] raised"
  exit 1
}
set out [open $::env(FILL_SCREEN) w]
puts $out [join [list endpoint check clock slack raised_slack raised_start] "\t"]
puts $out [join $rows "\n"]
close $out
set left [lsort -real -index 0 $left]
puts [format "fill-bound: least slack left %.4f ns at %s" {*}[lrange [lindex $left 0] 0 1]]

# Write the paths of every endpoint left short and of as many more that
# keep the least, up to the limit, as extracted
set short 0
foreach entry $left {
  if {[lindex $entry 0] < 0} {
    incr short
  }
}
set wanted [expr {min($limit, $short + $count)}]
puts "fill-bound: $short endpoints short, paths to the $wanted that keep the least"
puts "fill-bound: late parasitics as extracted again"
read_late $::env(FLAT_TOP_SPEF) [expr {$blocks ne "" ? $::env(FLAT_BLOCK_SPEF) : ""}]
set chosen {}
set path_rows {}
set path_id 0
foreach entry $left {
  lassign $entry kept endpoint start
  if {$path_id >= $wanted || $endpoint in $chosen} {
    continue
  }
  lappend chosen $endpoint
  set from [expr {[get_ports -quiet $start] ne "" && [string first / $start] < 0 ? \
    [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
  set to [expr {[get_ports -quiet $endpoint] ne "" && [string first / $endpoint] < 0 ? \
    [get_ports $endpoint] : [get_pins $endpoint]}]
  set ends [find_timing_paths -path_delay $check {*}$from -to $to]
  if {[llength $ends] == 0} {
    puts "fill-bound: FAIL no $check path from $start to $endpoint"
    exit 1
  }
  incr path_id
  lappend path_rows {*}[path_rows [lindex $ends 0] $path_id $check]
}
set out [open $::env(FILL_PATHS) w]
puts $out [join $path_rows "\n"]
close $out
puts "fill-bound: $path_id paths written to $::env(FILL_PATHS)"
