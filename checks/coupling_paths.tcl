# Worst flat paths, pin by pin

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] path_rows.tcl]
set check_name coupling

foreach name {COUPLING_CHECK COUPLING_COUNT COUPLING_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "coupling: FAIL $name is not set"
    exit 1
  }
}
set check $::env(COUPLING_CHECK)
set count $::env(COUPLING_COUNT)

# Take the worst paths to distinct endpoints, and the worst of every group
set ends [find_timing_paths -path_delay $check -group_path_count $count -sort_by_slack -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  puts "coupling: FAIL no $check path found"
  exit 1
}
set chosen [lrange $ends 0 [expr {$count - 1}]]
set endpoints [lmap end $chosen {get_full_name [get_property $end endpoint]}]
foreach end [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] {
  if {[get_full_name [get_property $end endpoint]] ni $endpoints} {
    lappend chosen $end
  }
}
set rows {}
set path_id 0
foreach end $chosen {
  incr path_id
  lappend rows {*}[path_rows $end $path_id $check]
}

set out [open $::env(COUPLING_PATHS) w]
puts $out [join $rows "\n"]
close $out
puts "coupling: $path_id paths written to $::env(COUPLING_PATHS)"
