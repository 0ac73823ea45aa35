# Checks that stop the flow: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supply pins

source $::env(FLOW_DIR)/common.tcl
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set failures {}

read_libraries
read_db $build/$stage.odb
source $kit(layer_rc)
set db_block [ord::get_db_block]

# Every name in the constraints matches an object
set sdc_log $build/reports/check_${mode}_sdc.txt
tee -file $sdc_log "read_sdc $sdc"
set handle [open $sdc_log]
set sdc_messages [read $handle]
close $handle
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-[0-9]+|ERROR} $line]} {
    lappend failures "$mode: $line"
  }
}

# Every endpoint constrained, every register clocked
# In shift mode OpenSTA passes no edge through a clock gate whose test enable
# is held at 1, so the registers behind the gates read as unclocked. Those
# endpoints are listed apart, since sign-off times them; all others fail.
proc behind_clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

# The register that launches into a net, through buffers
proc register_behind {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set setup_log $build/reports/check_${mode}_setup.txt
tee -file $setup_log "check_setup -verbose"
set handle [open $setup_log]
set setup_lines [split [string trim [read $handle]] \n]
close $handle
set gated {}
set remaining {}
foreach line $setup_lines {
  set name [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string match Warning:* $line]} {
    if {$mode ne "shift" || ![regexp {unconstrained endpoints|unclocked register} $line]} {
      lappend remaining $line
    }
    continue
  }
  set suspects {}
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$db_block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$db_block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL"} {
      lappend suspects $inst
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend suspects [register_behind [$iterm getNet]]
      }
    }
  } elseif {[$db_block findBTerm $name] ne "NULL"} {
    lappend suspects [register_behind [[$db_block findBTerm $name] getNet]]
  }
  set held 0
  foreach suspect $suspects {
    if {$suspect ne "" && [behind_clock_gate $suspect]} {
      set held 1
    }
  }
  if {$mode eq "shift" && $held} {
    lappend gated $name
  } else {
    lappend remaining $name
  }
}
set handle [open $build/reports/check_${mode}_gated.txt w]
puts $handle [join $gated \n]
close $handle
if {[llength $gated]} {
  puts "checks: $mode: [llength $gated] endpoints behind clock gates held open, left to sign-off"
}
if {[llength $remaining]} {
  lappend failures "$mode: check_setup reports [llength $remaining] lines, see $setup_log"
}

# Macros inside the core, on the row and site grid, not overlapping
set core [$db_block getCoreArea]
set site [expr {round($block(site_um) * [$db_block getDbUnitsPerMicron])}]
set row [expr {round($block(row_um) * [$db_block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    lappend failures "macro $name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/check_grid_$net.txt} message]} {
    lappend failures "power grid $net: $message"
  }
}

set handle [open $build/reports/check_${mode}.txt w]
puts $handle [join $failures \n]
close $handle
if {[llength $failures]} {
  puts [join $failures \n]
  fail "[llength $failures] check failures in mode $mode"
}
puts "checks: mode $mode clean"
