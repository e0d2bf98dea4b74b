# Power and slack breakdown of one level
#
# Reads one level's sign-off layout (final.def with the LEFs), and for the
# power step its typical parasitics, the pin activity of the workload window
# (activity/activity.tcl, or a VCD given with BREAKDOWN_VCD and
# BREAKDOWN_VCD_SCOPE) and the port loads of sign-off's power check
# (power/ports.sdc). The slack step reads the slow parasitics and the func
# SDC. Glitch power, the power inside partitions below a top (their view has
# none) and every mode but func are left out.

foreach name {BREAKDOWN_STEP BREAKDOWN_LEVEL BREAKDOWN_LEFS BREAKDOWN_DEF BREAKDOWN_LIBERTY BREAKDOWN_SPEF
  BREAKDOWN_SDC BREAKDOWN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "breakdown: FAIL $name is not set"
    exit 1
  }
}
set step $::env(BREAKDOWN_STEP)
set level $::env(BREAKDOWN_LEVEL)
set out $::env(BREAKDOWN_OUT)
set inputs [concat $::env(BREAKDOWN_LEFS) $::env(BREAKDOWN_DEF) $::env(BREAKDOWN_LIBERTY) $::env(BREAKDOWN_SPEF) \
  $::env(BREAKDOWN_SDC)]
set vcd [expr {[info exists ::env(BREAKDOWN_VCD)] ? $::env(BREAKDOWN_VCD) : ""}]
if {$step eq "power" && $vcd ne ""} {
  foreach name {BREAKDOWN_VCD_SCOPE BREAKDOWN_VCD_CLOCKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "breakdown: FAIL $name is not set"
      exit 1
    }
  }
  lappend inputs $vcd $::env(BREAKDOWN_PORTS_SDC)
} elseif {$step eq "power"} {
  lappend inputs $::env(BREAKDOWN_ACTIVITY) $::env(BREAKDOWN_PORTS_SDC)
} elseif {$step ne "slack"} {
  puts "breakdown: FAIL step $step is neither power nor slack"
  exit 1
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "breakdown: FAIL $file is missing"
    exit 1
  }
}
file mkdir $out

# Read the cells and the layout
foreach liberty $::env(BREAKDOWN_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(BREAKDOWN_LEFS) {
  read_lef $lef
}
read_def $::env(BREAKDOWN_DEF)
read_spef $::env(BREAKDOWN_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
puts "breakdown: $level $step step, [llength [get_cells *]] instances"

# Sort every instance by its library cell, by the kit's names because not
# every timer gives the sequential and clock gate properties
proc cell_class {inst} {
  set cell [get_property $inst ref_name]
  set lib_cell [get_property $inst liberty_cell]
  if {$lib_cell eq "" || $lib_cell eq "NULL"} {
    return unknown
  }
  if {![string match sg13g2_* $cell]} {
    return macro
  }
  if {[regexp {^sg13g2_(decap|fill|antenna)} $cell]} {
    return physical
  }
  if {[regexp {^sg13g2_s?lgcp} $cell]} {
    return clock_gate
  }
  if {[regexp {^sg13g2_(s?df|s?dl[hl])} $cell]} {
    return register
  }
  return logic
}

proc output_nets {inst} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

array set class {}
foreach inst [get_cells *] {
  set class([get_full_name $inst]) [cell_class $inst]
}

# Walk each clock from its source through buffers and gates to the registers
proc walk_clock {net root gate} {
  global class clock_root clock_gate
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[info exists clock_root($name)]} {
      continue
    }
    set clock_root($name) $root
    set clock_gate($name) $gate
    switch $class($name) {
      clock_gate {
        foreach next [output_nets $inst] {
          walk_clock $next $root $name
        }
      }
      logic {
        set lib_cell [get_property $inst liberty_cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          set class($name) clock_buffer
        } else {
          set class($name) clock_logic
        }
        foreach next [output_nets $inst] {
          walk_clock $next $root $gate
        }
      }
    }
  }
}

# Time the func mode with the tree built, as sign-off does
proc read_func_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(BREAKDOWN_SDC)
  set_propagated_clock [all_clocks]
}

proc walk_clocks {} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet [get_full_name $source]]
      if {$net eq "" || $net eq "NULL"} {
        puts "breakdown: FAIL no net carries the source [get_full_name $source] of clock [get_full_name $clock]"
        exit 1
      }
      walk_clock $net [get_full_name $clock] -
    }
  }
}

proc tsv {channel args} {
  puts $channel [join $args \t]
}

if {$step eq "power" && $vcd ne ""} {
  source $::env(BREAKDOWN_PORTS_SDC)

  # Create the clocks alone for read_vcd, which needs them, so that the func
  # SDC's slews and delays stay out of the power as in sign-off's run
  foreach {port period} $::env(BREAKDOWN_VCD_CLOCKS) {
    create_clock -name $port -period $period [get_ports $port]
  }
  puts "breakdown: activity from $vcd, scope $::env(BREAKDOWN_VCD_SCOPE)"
  read_vcd -scope $::env(BREAKDOWN_VCD_SCOPE) $vcd

  # Delete the clocks again, or every pin that the timer counts as clock
  # network takes the clock's activity in place of the simulated one, gated
  # clocks that stay off included
  delete_clock [all_clocks]

  # Count the pins that took the simulated activity
  set annotated 0
  with_output_to_variable annotation {report_activity_annotation}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*vcd\s+(\d+)\s*$} $line -> count]} {
      set annotated $count
    }
  }
  puts "breakdown: activity of $annotated pins from the simulation"
} elseif {$step eq "power"} {
  # Take each pin's activity from the workload window as sign-off counted it
  set activity_file [open $::env(BREAKDOWN_ACTIVITY)]
  array set activity {}
  while {[gets $activity_file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      set activity([string map {\\ {}} $name]) [list $density $duty]
    }
  }
  close $activity_file
  if {[array size activity] == 0} {
    puts "breakdown: FAIL no pin activity could be read from $::env(BREAKDOWN_ACTIVITY)"
    exit 1
  }
  source $::env(BREAKDOWN_PORTS_SDC)

  # Set densities per nanosecond, the command unit, from sign-off's per second
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  puts "breakdown: activity of $annotated pins and ports from [array size activity] entries"
}

if {$step eq "power"} {
  # Count the connected signal pins that kept the default activity, and list them
  # Leave out decap, fill and antenna cells, which draw no power of their own.
  # read_vcd does not annotate the pins of the antenna diodes.
  set connected 0
  set defaulted 0
  set unannotated [open $out/unannotated.txt w]
  foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq "NULL" || $class([get_full_name $inst]) eq "physical"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      incr connected
      set activity_origin [lindex [get_property $pin activity] 2]
      if {$activity_origin ni {user vcd}} {
        puts $unannotated "[string map {\\ {}} [get_full_name $pin]] [get_full_name $net] $activity_origin"
        incr defaulted
      }
    }
  }
  close $unannotated
  puts "breakdown: $defaulted of $connected connected pins without activity of the workload"

  # Report the groups, and keep the design totals to check the sum of instances against
  set scene [sta::cmd_scene]
  report_power -digits 6 > $out/report_power.txt
  set report_total ""
  set report_file [open $out/report_power.txt]
  foreach line [split [read $report_file] "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      set report_total [list $internal $switching $leakage $total]
    }
  }
  close $report_file
  if {$report_total eq ""} {
    puts "breakdown: FAIL no Total line could be read from $out/report_power.txt"
    exit 1
  }
  lassign [sta::design_power $scene] internal switching leakage total
  set totals [open $out/totals.tsv w]
  tsv $totals source internal_w switching_w leakage_w total_w
  tsv $totals design $internal $switching $leakage $total
  tsv $totals report {*}$report_total
  tsv $totals annotated_pins $annotated 0 0 0
  tsv $totals defaulted_pins $defaulted 0 0 0
  tsv $totals connected_pins $connected 0 0 0
  close $totals

  # Keep the power of every instance before the mode's clocks change the activity
  array set power {}
  foreach inst [get_cells *] {
    set power([get_full_name $inst]) [sta::instance_power $inst $scene]
  }

  # Classify the clock network
  read_func_sdc
  array set clock_root {}
  array set clock_gate {}
  walk_clocks

  # Write every instance with its power and class
  set table [open $out/instances.tsv w]
  tsv $table instance cell class area_um2 internal_w switching_w leakage_w total_w clock gate
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set lib_cell [get_property $inst liberty_cell]
    set area [expr {$lib_cell eq "NULL" ? 0 : [get_property $lib_cell area]}]
    set root [expr {[info exists clock_root($name)] ? $clock_root($name) : "-"}]
    set gate [expr {[info exists clock_gate($name)] ? $clock_gate($name) : "-"}]
    tsv $table [string map {\\ {}} $name] [get_property $inst ref_name] $class($name) $area \
      {*}$power($name) $root $gate
  }
  close $table

  # Write each driving instance and its loads, for the units of unnamed cells
  set edges [open $out/edges.tsv w]
  tsv $edges driver load
  foreach net [get_nets *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $name
      } else {
        lappend loads $name
      }
    }
    foreach driver $drivers {
      foreach load $loads {
        tsv $edges $driver $load
      }
    }
  }
  close $edges

  # Write the activity of clock gate enables and SRAM controls
  set pins [open $out/pins.tsv w]
  tsv $pins instance cell pin density_per_s duty source
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {$class($name) ni {clock_gate macro}} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$class($name) eq "clock_gate" || [regexp {^A_(CLK|MEN|REN|WEN|BIST_EN|BIST_CLK|BIST_MEN|BIST_REN|BIST_WEN)$} $port]} {
        tsv $pins [string map {\\ {}} $name] [get_property $inst ref_name] $port {*}[get_property $pin activity]
      }
    }
  }
  close $pins
} else {
  read_func_sdc
  array set clock_root {}
  array set clock_gate {}
  walk_clocks

  # Write the worst setup slack of every constrained endpoint, given in seconds
  set table [open $out/endpoints.tsv w]
  tsv $table endpoint instance cell class pin slack_ns
  set paths [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set count 0
  foreach path $paths {
    set pin [$path pin]
    set slack [expr {[$path slack] * 1e9}]
    if {$slack > 1e9} {
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || $inst eq "NULL" || [get_full_name $inst] eq ""} {
      tsv $table [get_full_name $pin] port:[get_full_name $pin] - port - [format %.4f $slack]
    } else {
      set name [get_full_name $inst]
      tsv $table [string map {\\ {}} [get_full_name $pin]] [string map {\\ {}} $name] [get_property $inst ref_name] \
        $class($name) [get_property $pin lib_pin_name] [format %.4f $slack]
    }
    incr count
  }
  close $table
  if {$count == 0} {
    puts "breakdown: FAIL no constrained setup endpoint was found"
    exit 1
  }
  set worst [worst_slack -max]
  set summary [open $out/slack.tsv w]
  tsv $summary endpoints $count
  tsv $summary worst_setup_ns [format %.4f $worst]
  close $summary
  puts "breakdown: $count endpoints, worst setup slack [format %.4f $worst] ns"
}
puts "breakdown: $level $step step done"
