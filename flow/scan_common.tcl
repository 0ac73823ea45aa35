# Scan procedures used by the swap and the stitch

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

# The clock port that reaches a register, through clock gates, buffers and inverters
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# A synchroniser's first stage samples a register of another clock, directly
# or through a little logic such as its own synchronous reset
proc samples_other_clock {inst domains} {
  set own [dict get $domains [$inst getName]]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[dict exists $domains [$cell getName]]} {
          if {[dict get $domains [$cell getName]] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Bus ports in bit order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set bit 0
      regexp {\[([0-9]+)\]$} [$bterm getName] -> bit
      lappend found [list $bit $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
