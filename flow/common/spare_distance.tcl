# Spare cell distance check

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SPARE_LIMIT)
set faults 0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Read the spare list and hold it to the database
set list [open $::env(SPARE_LIST)]
set listed 0
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "spare distance: $name is listed but not in the layout"
    incr faults
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $master
      || abs([$box xMin] / double($dbu) - $x) > 0.005 || abs([$box yMin] / double($dbu) - $y) > 0.005} {
    puts "spare distance: $name is listed as $master at $x $y, but differs in the layout"
    incr faults
  }
  if {![regexp {^(spare(_[0-9]+)+)_} $name -> group]} {
    puts "spare distance: $name names no group"
    incr faults
    continue
  }
  lappend members($group) $inst
  incr listed
}
close $list

# Check the contents of each group and that every gate input is tied
foreach group [array names members] {
  set kinds {}
  foreach inst $members($group) {
    set master [[$inst getMaster] getName]
    if {[regexp {sg13g2_(nand|nor|inv|mux|dfr)} $master -> kind]} {
      lappend kinds $kind
    }
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set tied 0
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        puts "spare distance: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        incr faults
      }
    }
  }
  foreach kind {nand nor inv mux dfr} {
    if {[lsearch -exact $kinds $kind] < 0} {
      puts "spare distance: group $group has no $kind cell"
      incr faults
    }
  }
}

# Place each group at the middle of its cells
set groups {}
foreach group [lsort -dictionary [array names members]] {
  set llx 1e12
  set lly 1e12
  set urx -1e12
  set ury -1e12
  foreach inst $members($group) {
    set box [$inst getBBox]
    set llx [expr {min($llx, [$box xMin])}]
    set lly [expr {min($lly, [$box yMin])}]
    set urx [expr {max($urx, [$box xMax])}]
    set ury [expr {max($ury, [$box yMax])}]
  }
  lappend groups [list $group [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]]
}
if {$groups eq {}} {
  utl::error FLW 960 "no spare groups in $::env(SPARE_LIST)"
}

# Measure every standard cell against the nearest group
set cells 0
set over 0
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [center $inst] x y
  set nearest 1e12
  foreach entry $groups {
    lassign $entry group group_x group_y
    set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
  }
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $limit} {
    incr over
  }
  incr cells
}

set report [open $::env(REPORT_FILE) w]
set lines [list \
  "groups [llength $groups], listed cells $listed" \
  "standard cells $cells, farthest [format %.1f $worst] um ($worst_cell), limit $limit um" \
  "cells beyond the limit $over, list faults $faults"]
foreach line $lines {
  puts "spare distance: $line"
  puts $report $line
}
close $report

if {$over > 0 || $faults > 0} {
  utl::error FLW 961 "spare cells fail: $over cells beyond $limit um, $faults list faults"
}
