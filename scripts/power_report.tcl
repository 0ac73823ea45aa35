# Power of the final database by unit, for the block and for the processor's copies of it

source $::env(FLOW_DIR)/common.tcl
set corner typical
set out $::env(POWER_OUT)
set macro_mw $::env(POWER_MACRO_MW)
set copies $::env(POWER_COPIES)
foreach path [list $build/final.odb $build/final.spef] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# TT, as sign-off reports power; leakage at SS is several times higher
define_corners $corner
foreach lib [concat $kit(libs,$corner) $kit(macro_libs,$corner)] {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc [file join $block(constraints) func.sdc]
set_propagated_clock [all_clocks]

# Activity
# A VCD or SAIF of the workload run sets it where one is given. Otherwise
# every data input toggles in 10% of the cycles of its clock with a duty of
# one half (OpenSTA's default, set here so that the report says so), and the
# tool propagates it through the logic and registers.
set registers_line ""
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  set activity $::env(POWER_ACTIVITY)
  set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : ""}]
  if {![file exists $activity]} {
    fail "$activity is missing"
  }
  if {[string match *.saif* $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  set activity_source "$activity (scope $scope)"

  # The reader matches ports and the few nets that keep their RTL names. The
  # flops keep theirs, so each takes the toggle rate and duty of its RTL bit,
  # and the tool propagates the rest from them.
  set register_list $out.registers
  set register_pins {}
  set handle [open $register_list w]
  foreach inst [get_cells *] {
    if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
      continue
    }
    set name [get_full_name $inst]
    set clock -
    foreach clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] {
      set clock [get_full_name [get_nets -of_objects $clock_pin]]
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set pin_name [get_property $pin lib_pin_name]
      puts $handle "$name\t$pin_name\t$clock"
      dict set register_pins "$name $pin_name" $pin
    }
  }
  close $handle

  # set_power_activity -activity counts toggles per period of the fastest clock
  set periods {}
  foreach clock [all_clocks] {
    lappend periods [get_property $clock period]
  }
  set min_period_ps [expr {[sta::time_ui_sta [tcl::mathfunc::min {*}$periods]] * 1e12}]
  set register_activity $out.activity
  if {[catch {exec $::env(POWER_PYTHON) [file join [file dirname [info script]] register_activity.py] \
                --activity $activity --scope $scope --registers $register_list --period $min_period_ps \
                --min-share $::env(POWER_MIN_SHARE) --out $register_activity} message]} {
    puts $message
    fail "no register activity from $activity"
  }
  puts $message
  set handle [open $register_activity]
  set annotated 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name pin_name toggle_rate duty
    set_power_activity -pins [dict get $register_pins "$name $pin_name"] -activity $toggle_rate -duty $duty
    incr annotated
  }
  close $handle

  # Count from the tool what it took
  set taken 0
  dict for {key pin} $register_pins {
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr taken
    }
  }
  if {$taken != $annotated} {
    fail "$annotated flop outputs were annotated, the tool holds $taken"
  }
  set flops [dict size $register_pins]
  set registers_line "Flops: $taken of $flops carry the activity of their RTL bit, [expr {$flops - $taken}] the propagated default."
} else {
  set_power_activity -input -activity 0.1 -duty 0.5
  set activity_source "default: inputs at activity 0.1 and duty 0.5, propagated"
}

# Units
# A unit is a top-level instance of the RTL. Flops and the RTL's own cells
# keep their names, so their unit is known from the name. Logic that
# synthesis and repair named afresh joins the unit that most of its loads
# belong to, or failing that its drivers, and what is left counts as the top
# module. The tree's buffers are listed apart.
set db_block [ord::get_db_block]
# The database escapes brackets in names, and OpenSTA does not
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}
set unit_of {}
set pending {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    dict set unit_of $name $unit
  } elseif {[string match clk* $name]} {
    dict set unit_of $name "clock tree"
  } elseif {[regexp {^(DFF|SDF|ICG)} $master]} {
    dict set unit_of $name $block(top)
  } else {
    lappend pending $inst
  }
}
proc vote {inst direction} {
  global unit_of
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![expr {$direction eq "loads" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]} {
        set name [plain_name [$other getInst]]
        if {[dict exists $unit_of $name] && [dict get $unit_of $name] ne "clock tree"} {
          dict incr votes [dict get $unit_of $name]
        }
      }
    }
  }
  set best ""
  dict for {unit count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $unit
    }
  }
  return $best
}
foreach direction {loads drivers} {
  while {[llength $pending]} {
    set left {}
    foreach inst $pending {
      set unit [vote $inst $direction]
      if {$unit eq ""} {
        lappend left $inst
      } else {
        dict set unit_of [plain_name $inst] $unit
      }
    }
    if {[llength $left] == [llength $pending]} {
      break
    }
    set pending $left
  }
}
foreach inst $pending {
  dict set unit_of [plain_name $inst] $block(top)
}
puts "power_report: [llength $pending] cells joined no unit by their nets"

# Power of each leaf instance, gathered by unit
set scene [expr {[llength [info commands sta::cmd_scene]] ? [sta::cmd_scene] : [sta::cmd_corner]}]
set units {}
set macro_counts {}
set macro_liberty 0.0
set cells 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  set name [get_full_name $inst]
  if {![dict exists $unit_of $name]} {
    fail "$name has no unit"
  }
  set unit [dict get $unit_of $name]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0 0.0 0.0 0.0}
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total

  # The macros' own Liberty power is set aside for the given figure
  if {$master in $kit(macros)} {
    dict incr macro_counts $unit
    set macro_liberty [expr {$macro_liberty + $total}]
    continue
  }
  lassign [dict get $units $unit] count sum_internal sum_switching sum_leakage sum_total
  dict set units $unit [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
  incr cells
}
if {!$cells} {
  fail "no instances with power"
}
set groups [sta::design_power $scene]

# Report
set handle [open $out.tmp w]
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
puts $handle "Power of $block(top) at $corner ([file tail $build]/final.odb with final.spef), clock periods as in func.sdc"
puts $handle "Activity: $activity_source"
if {$registers_line ne ""} {
  puts $handle $registers_line
}
puts $handle "Macros: $macro_mw mW each, the given figure, in place of their Liberty power ([mw $macro_liberty] mW in all)."
puts $handle "Rows marked * rest on that figure and are estimates."
puts $handle ""
puts $handle "group\tinternal_mW\tswitching_mW\tleakage_mW\ttotal_mW"
foreach {label offset} {sequential 4 combinational 8 clock 12 macro_liberty 16 total 0} {
  lassign [lrange $groups $offset [expr {$offset + 3}]] internal switching leakage total
  puts $handle "$label\t[mw $internal]\t[mw $switching]\t[mw $leakage]\t[mw $total]"
}
puts $handle ""
puts $handle "unit\tcells\tinternal_mW\tswitching_mW\tleakage_mW\tcells_mW\tmacros\tmacros_mW\ttotal_mW"
set block_total 0.0
set macro_total 0
set cells_total 0.0
set cells_leakage 0.0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count internal switching leakage total
  set cells_total [expr {$cells_total + $total}]
  set cells_leakage [expr {$cells_leakage + $leakage}]
  set macros [expr {[dict exists $macro_counts $unit] ? [dict get $macro_counts $unit] : 0}]
  set unit_total [expr {$total * 1e3 + $macros * $macro_mw}]
  set mark [expr {$macros ? "*" : ""}]
  puts $handle "$unit\t$count\t[mw $internal]\t[mw $switching]\t[mw $leakage]\t[mw $total]\t$macros\t[format %.3f [expr {$macros * $macro_mw}]]\t[format %.3f $unit_total]$mark"
  set block_total [expr {$block_total + $unit_total}]
  incr macro_total $macros
}
puts $handle ""
puts $handle [format "block: %.3f mW* (%d macros at %.1f mW)" $block_total $macro_total $macro_mw]
set tree [expr {[dict exists $units "clock tree"] ? [lindex [dict get $units "clock tree"] 4] : 0.0}]
puts $handle "cells: [mw $cells_total] mW, of which leakage [mw $cells_leakage] mW and clock tree [mw $tree] mW;\
macros: [format %.3f [expr {$macro_total * $macro_mw}]] mW*"
puts $handle [format "processor, %d copies: %.1f mW*" $copies [expr {$block_total * $copies}]]
close $handle
file rename -force $out.tmp $out
puts "power_report: $cells instances, block [format %.3f $block_total] mW, in $out"
