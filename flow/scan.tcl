# Scan: every flop becomes its scan twin; chains are stitched after global placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_common.tcl
load_stage floorplan
set db [ord::get_db]
set db_block [ord::get_db_block]

set scan_enable [[$db_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "scan_en has no net"
}

# Swap
# The twin has two pins more, so the instance is made again under its own name.
proc replace_flop {inst twin} {
  global db_block scan_enable
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $db_block $twin $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
}

set swapped 0
set exempt {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_flop $master]} {
    continue
  }
  if {[info exists kit(scan_twins,$master)]} {
    set twin [$db findMaster $kit(scan_twins,$master)]
    if {$twin eq "NULL"} {
      fail "scan twin $kit(scan_twins,$master) is not in the libraries"
    }
    replace_flop $inst $twin
    incr swapped
  } elseif {$master in $kit(scan_exempt)} {
    lappend exempt [$inst getName]
  } else {
    fail "[$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan: $swapped flops swapped, [llength $exempt] left off the chains ($kit(scan_exempt))"

# Scan outputs lose the constant that the RTL tied them to
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc constant_behind {iterm} {
  global kit
  set ties [list [lindex $kit(tie_low) 0] [lindex $kit(tie_high) 0]]
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $ties} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set iterm [driver_of $net]
  }
  return 0
}

proc remove_if_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne ""} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

foreach bterm [ports_matching scan_out*] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  if {![constant_behind $driver]} {
    fail "[$bterm getName] is driven by logic, not by a constant"
  }
  set inst [$driver getInst]
  $driver disconnect
  remove_if_unloaded $inst
}

global_connect

set handle [open $build/reports/scan_exempt.txt w]
puts $handle [join $exempt \n]
close $handle
save_stage scan
