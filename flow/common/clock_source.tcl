# Clock source of a register

# Follow the clock pin's net back through buffers, inverters and clock gates
# to the port that drives it
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm GATE_N]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input {}
    foreach pin {A CLK} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq {}} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}
