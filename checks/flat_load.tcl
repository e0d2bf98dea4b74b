# Flat design across the levels

foreach name {FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: FAIL $name is not set"
    exit 1
  }
}
set blocks [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}]
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
if {$blocks ne ""} {
  lappend inputs $::env(FLAT_BLOCK_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "flat: FAIL $file is missing"
    exit 1
  }
}

# Read the cells and every level's netlist
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Annotate each level with its own parasitics
puts "flat: parasitics of $::env(FLAT_TOP) from $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  if {[get_cells -quiet $block] eq ""} {
    puts "flat: FAIL $block is not an instance of $::env(FLAT_TOP)"
    exit 1
  }
  puts "flat: parasitics of $block from $::env(FLAT_BLOCK_SPEF)"
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# Constrain the mode with the tree built, so that port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Count the drivers with loads that have no parasitics, leaving out spare cells
# and ties whose outputs drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set flat_unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [set name [string trim $line]] ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr flat_unannotated
      if {$flat_unannotated <= 5} {
        puts "flat: no parasitics on the net of $name"
      }
    }
  }
}
puts "flat: $flat_unannotated loaded drivers without parasitics"
