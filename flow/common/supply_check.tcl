# Supply connection check

# Load a stage when run on its own, or check the design in hand when sourced
if {[info exists ::env(SUPPLY_STAGE)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(SUPPLY_STAGE).odb $::env(SUPPLY_STAGE).sdc
}

# Hold every supply pin of every instance to a net of its own kind
set supply_faults 0
set supply_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$supply_faults < 20} {
        puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      incr supply_faults
    }
  }
}
set supply_line "supply pins $supply_pins, off their supply $supply_faults"
puts "supply check: $supply_line"
if {[info exists ::env(SUPPLY_REPORT)]} {
  set supply_report [open $::env(SUPPLY_REPORT) w]
  puts $supply_report $supply_line
  close $supply_report
}
if {$supply_pins == 0 || $supply_faults > 0} {
  utl::error FLW 1050 "supply check fails: $supply_faults of $supply_pins supply pins are off their supply"
}
