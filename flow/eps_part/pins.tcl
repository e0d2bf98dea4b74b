# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]

# Group the ports by interface, south to north along the east edge, with the
# clock in the middle of the band
set groups {
  sample  {sample_out*}
  bist    {bist_fail* bist_enable bist_write bist_read bist_addr* bist_data* bist_invert bist_clear}
  cfg     {cfg_part* cfg_write cfg_addr* cfg_data*}
  start   {start_go start_stop}
  clock   {rst_n clk}
  spill   {spill_out* spill_in*}
  test    {scan_en test_mode scan_in* scan_out*}
}

# List the pins of each group, patterns in order and bits from 0 upwards
set placed {}
set ordered {}
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
        lappend matched $name
        lappend placed $name
      }
    }
    if {$matched eq {}} {
      utl::error FLW 910 "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  lappend ordered $group $names
}

# Every signal port must belong to a group
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 911 "port [$bterm getName] is in no pin group"
  }
}

# Spread the pins over the rows of the band on Metal3 tracks, with four spare
# tracks between groups and five microns clear at each end
set track 0.42
set group_gap 4
set band_lly [expr {[tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]] / double($dbu)}]
set band_ury [expr {[tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]] / double($dbu)}]
set band_tracks [expr {int(($band_ury - $band_lly) / $track) - 2 * 12}]
set pin_count [llength $placed]
set group_count [expr {[llength $ordered] / 2}]
set pitch [expr {($band_tracks - ($group_count - 1) * $group_gap) / $pin_count}]
if {$pitch < 2} {
  utl::error FLW 912 "the band has $band_tracks tracks, too few for $pin_count pins"
}
set used [expr {$pin_count * $pitch + ($group_count - 1) * $group_gap}]
set first [expr {ceil(($band_lly + ($band_ury - $band_lly - $used * $track) / 2.0) / $track)}]
puts "pins: $pin_count on Metal3, pitch $pitch tracks ([expr {$pitch * $track}] um), from y [expr {$first * $track}]"

set slot $first
foreach {group names} $ordered {
  puts "pins: $group [llength $names] from y [format %.2f [expr {$slot * $track}]]"
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_urx - 0.4}] [expr {$slot * $track}]] \
      -pin_size {0.8 0.24} -force_to_die_boundary
    set slot [expr {$slot + $pitch}]
  }
  set slot [expr {$slot + $group_gap}]
}
