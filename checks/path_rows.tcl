# Paths written pin by pin

# Name each pin with its direction and the net at its own level
proc pin_row {path_id side pin common} {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    puts "$::check_name: FAIL $name has no net"
    exit 1
  }
  return [join [list stage $path_id $side $name [get_property $pin direction] [get_full_name $net] $common] "\t"]
}

# Write one path end as a path row and a stage row for each of its pins
proc path_rows {end path_id check} {
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set start_port [expr {[get_ports -quiet $start_name] ne "" && [string first / $start_name] < 0}]
  set end_port [expr {[get_ports -quiet $finish] ne "" && [string first / $finish] < 0}]

  # Split the launch side at the startpoint, in the order of arrival
  set launch [lreverse [[$end path] pins]]
  set split [lsearch -exact [lmap pin $launch {get_full_name $pin}] $start_name]
  if {$split < 0} {
    puts "$::check_name: FAIL startpoint $start_name is not on its own path"
    exit 1
  }
  set capture {}
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture [lreverse [$target pins]]
  }

  # Mark the clock pins that both sides share
  set launch_names [lmap pin [lrange $launch 0 [expr {$split - 1}]] {get_full_name $pin}]
  set capture_names [lmap pin $capture {get_full_name $pin}]
  set rows [list [join [list path $path_id $check [format %.4f $slack] $start_name $start_port $finish $end_port] "\t"]]
  set index 0
  foreach pin $launch {
    set side [expr {$index < $split ? "launch" : "data"}]
    set common [expr {$side eq "launch" && [get_full_name $pin] in $capture_names}]
    lappend rows [pin_row $path_id $side $pin $common]
    incr index
  }
  foreach pin $capture {
    lappend rows [pin_row $path_id capture $pin [expr {[get_full_name $pin] in $launch_names}]]
  }
  puts [format "$::check_name: %s path %d slack %.3f ns from %s to %s, %d launch and data pins, %d capture pins" \
    $check $path_id $slack $start_name $finish [llength $launch] [llength $capture]]
  return $rows
}
