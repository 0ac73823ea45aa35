# Latency balancing of the gated branches, sourced by the cts stage
#
# The tree builder balances the clock gates against the free registers with
# an estimate of the subtrees below the gates, and leaves groups of registers
# apart by up to 100 ps. We measure each branch's mean register latency and
# delay the early branches at their root pin with buffers from the clock list.
# Branches with long wires keep their wire delay at the fast corner while
# their cells speed up, so a tree balanced at one corner is not balanced at
# the other. The block setup names the corner to balance at.

# Tree cells and gates, by master name
proc is_tree_cell {inst tree_cells} {
  return [expr {[[$inst getMaster] getName] in $tree_cells}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers below a load pin, and whether a gate lies below it
proc cone {iterm tree_cells} {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    return [list 1 [cone_of_net [output_net $inst] $tree_cells]]
  }
  if {![is_tree_cell $inst $tree_cells]} {
    return [list 0 [list $iterm]]
  }
  set below [cone_of_net [output_net $inst] $tree_cells]
  return [list [lindex $below 0] [lindex $below 1]]
}

proc cone_of_net {net tree_cells} {
  set has_gate 0
  set sinks {}
  if {$net eq "NULL"} {
    return [list 0 {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [cone $iterm $tree_cells] gate below
    set has_gate [expr {$has_gate || $gate || [is_gate [$iterm getInst]]}]
    lappend sinks {*}$below
  }
  return [list $has_gate $sinks]
}

# Branches: each gate's clock pin, and each load pin with no gate below it
# whose net has gates below it elsewhere. A branch is delayed as a whole.
proc branches {net tree_cells} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend found $iterm [lindex [cone_of_net [output_net $inst] $tree_cells] 1]
      continue
    }
    if {![is_tree_cell $inst $tree_cells]} {
      lappend found $iterm [list $iterm]
      continue
    }
    lassign [cone_of_net [output_net $inst] $tree_cells] has_gate sinks
    if {$has_gate} {
      lappend found {*}[branches [output_net $inst] $tree_cells]
    } else {
      lappend found $iterm $sinks
    }
  }
  return $found
}

# Mean latency of each branch's registers at one corner, in ps
proc branch_latencies {clock_name branch_list corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock_name]} {
    fail "no register latencies for $clock_name"
  }
  set by_pin {}
  dict for {pin corners} [dict get $latencies $clock_name] {
    dict set by_pin [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  set means {}
  foreach {root sinks} $branch_list {
    set total 0.0
    set count 0
    foreach sink $sinks {
      set name [string map {\\ ""} [[$sink getInst] getName]]/[[$sink getMTerm] getName]
      if {[dict exists $by_pin $name]} {
        set total [expr {$total + [dict get $by_pin $name]}]
        incr count
      }
    }
    if {$count} {
      lappend means $root [expr {$total / $count}] $count
    }
  }
  return $means
}

proc balance_clock {clock_name tree_cells buffer stage_ps tolerance_ps passes corner} {
  global db_block
  set root_net [$db_block findNet $clock_name]
  set branch_list [branches $root_net $tree_cells]
  set inserted 0
  set target ""
  set added_stages {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set means [branch_latencies $clock_name $branch_list $corner]
    set high 0.0
    set low 1e9
    foreach {root mean count} $means {
      set high [expr {max($high, $mean)}]
      set low [expr {min($low, $mean)}]
    }
    puts [format "clock balance: %s at %s, pass %d, %d branches, means %.1f to %.1f ps" $clock_name $corner $pass [expr {[llength $means] / 3}] $low $high]

    # The stage delay is measured on the branches delayed in the last pass,
    # and the target stays the latest branch of the first pass, so that an
    # overshoot never raises it.
    if {$target eq ""} {
      set target $high
    }
    set gains {}
    foreach {root mean count} $means {
      if {[dict exists $added_stages $root]} {
        lassign [dict get $added_stages $root] before stages
        lappend gains [expr {($mean - $before) / $stages}]
      }
    }
    if {[llength $gains]} {
      set stage_ps [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
      puts [format "clock balance: measured %.1f ps a delay stage" $stage_ps]
    }
    set added_stages {}
    foreach {root mean count} $means {
      set shortfall [expr {$target - $mean}]
      if {$shortfall < $tolerance_ps} {
        continue
      }
      set stages [expr {max(1, int(floor($shortfall / $stage_ps)))}]
      dict set added_stages $root [list $mean $stages]
      set pin_name "[[$root getInst] getName]/[[$root getMTerm] getName]"
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin_name] \
          -buffer_name clkdelay_${clock_name}_$inserted -net_name clkdelay_${clock_name}_net_$inserted
        incr inserted
      }
    }
    if {![dict size $added_stages]} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set means [branch_latencies $clock_name $branch_list $corner]
  set high 0.0
  set low 1e9
  foreach {root mean count} $means {
    set high [expr {max($high, $mean)}]
    set low [expr {min($low, $mean)}]
  }
  puts [format "clock balance: %s, %d delay buffers, branch means now %.1f to %.1f ps" $clock_name $inserted $low $high]
}
