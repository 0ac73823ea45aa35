# Planned clock tree: a trunk from the clock pin to a grid of regional taps,
# balanced by construction, and below each tap the same levels for every
# register (the block's buffer levels, then a leaf buffer or a clock gate)

proc tree_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Inverters between a load pin and the root net
proc inversions {iterm root_net} {
  global kit
  set count 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne $root_net} {incr depth} {
    if {$depth > 64 || $net eq "NULL"} {
      fail "clock tree: [[$iterm getInst] getName] does not reach [$root_net getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      fail "clock tree: [$net getName] has no driver"
    }
    if {[[$driver getMaster] getName] in $kit(clock_inverters)} {
      incr count
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return $count
}

# Points are {item x y} in database units
proc extent {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Groups of at most size points that span at most span (x plus y), cut
# across the wider side so that the groups come out about equal in count
proc split_points {points size span} {
  set groups {}
  set pending [list $points]
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lreplace $pending end end]
    set count [llength $group]
    lassign [extent $group] x0 y0 x1 y1
    if {$count == 1 || ($count <= $size && $x1 - $x0 + $y1 - $y0 <= $span)} {
      lappend groups $group
      continue
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {max(1, round($count * double($parts / 2) / $parts))}]
    lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $groups
}

# Nearest point outside the macros and their halo, inside the core
proc free_point {x y} {
  global trunk
  set inside 0
  foreach box $trunk(blockages) {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    return [list $x $y]
  }
  lassign $trunk(core) core_x0 core_y0 core_x1 core_y1
  set best {}
  set best_distance 0
  foreach box $trunk(blockages) {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                         [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
      lassign $candidate cx cy
      if {$cx < $core_x0 || $cx > $core_x1 || $cy < $core_y0 || $cy > $core_y1} {
        continue
      }
      set blocked 0
      foreach other $trunk(blockages) {
        lassign $other ox0 oy0 ox1 oy1
        if {$cx > $ox0 && $cx < $ox1 && $cy > $oy0 && $cy < $oy1} {
          set blocked 1
          break
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {!$blocked && ($best eq "" || $distance < $best_distance)} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "clock tree: no free place near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  return $best
}

proc place_cell {inst x y} {
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A tree cell at (x, y) that drives the given load pins; returns its input pin
proc tree_cell {kind master_name loads x y} {
  global trunk db_block
  set index [incr trunk(count,$kind)]
  set name "$trunk(clock)_${kind}_$index"
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "clock tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $db_block $master clkbuf_$name]
  set net [odb::dbNet_create $db_block clknet_$name]
  $net setSigType CLOCK
  [output_iterm $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_cell $inst $x $y
  lappend trunk(nets,$kind) $net
  return [$inst findITerm A]
}

# A clock gate's copy with the same enables, driving its own net
proc gate_copy {gate loads x y} {
  global trunk db_block
  set index [incr trunk(count,gate)]
  set inst [odb::dbInst_create $db_block [$gate getMaster] "[$gate getName]_copy_$index"]
  set net [odb::dbNet_create $db_block "[[[output_iterm $gate] getNet] getName]_copy_$index"]
  $net setSigType CLOCK
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne $trunk(gate_clock_pin) && [$iterm getNet] ne "NULL"} {
      [$inst findITerm $pin] connect [$iterm getNet]
    }
  }
  [output_iterm $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_cell $inst $x $y
  return [$inst findITerm $trunk(gate_clock_pin)]
}

# Regional tap of a grid cell
proc region_of {x y} {
  global trunk
  lassign $trunk(core) x0 y0 x1 y1
  lassign $trunk(grid) columns rows
  set column [expr {min($columns - 1, max(0, ($x - $x0) * $columns / ($x1 - $x0)))}]
  set row [expr {min($rows - 1, max(0, ($y - $y0) * $rows / ($y1 - $y0)))}]
  return [list $column $row]
}

proc region_centre {column0 row0 column1 row1} {
  global trunk
  lassign $trunk(core) x0 y0 x1 y1
  lassign $trunk(grid) columns rows
  set x [expr {$x0 + ($x1 - $x0) * ($column0 + $column1) / (2 * $columns)}]
  set y [expr {$y0 + ($y1 - $y0) * ($row0 + $row1) / (2 * $rows)}]
  return [list $x $y]
}

# H-tree over the block of grid cells [column0, column1) x [row0, row1):
# at its centre one buffer for each quarter (half once one side is a single
# cell) drives that quarter's centre. A single cell gets as many tap buffers
# as its loads need, each at the centre of a group of neighbours that spans
# at most clock(tap_span_um), when the block sets it. The buffers of each depth take their
# own cell, the last of the list for any deeper node. Returns the input pins
# that the parent net must drive, none when no register lies below.
proc htree {column0 row0 column1 row1 {depth 0}} {
  global trunk clock
  if {$column1 - $column0 == 1 && $row1 - $row0 == 1} {
    set key "$column0,$row0"
    if {![dict exists $trunk(tap_loads) $key]} {
      return {}
    }
    lassign $trunk(core) core_x0 core_y0 core_x1 core_y1
    set span [expr {$core_x1 - $core_x0 + $core_y1 - $core_y0}]
    if {[info exists clock(tap_span_um)]} {
      set span [expr {round($clock(tap_span_um) * [$::db_block getDbUnitsPerMicron])}]
    }
    set inputs {}
    foreach group [split_points [dict get $trunk(tap_loads) $key] $clock(tap_fanout) $span] {
      lassign [centroid $group] x y
      lappend inputs [tree_cell tap $clock(tap_cell) [lmap point $group {lindex $point 0}] $x $y]
    }
    return $inputs
  }
  set column_cuts [expr {$column1 - $column0 > 1 ? [list $column0 [expr {($column0 + $column1) / 2}] $column1] : [list $column0 $column1]}]
  set row_cuts [expr {$row1 - $row0 > 1 ? [list $row0 [expr {($row0 + $row1) / 2}] $row1] : [list $row0 $row1]}]
  lassign [region_centre $column0 $row0 $column1 $row1] x y
  set master [lindex $clock(trunk_cells) [expr {min($depth, [llength $clock(trunk_cells)] - 1)}]]
  set inputs {}
  for {set i 0} {$i < [llength $column_cuts] - 1} {incr i} {
    for {set j 0} {$j < [llength $row_cuts] - 1} {incr j} {
      set child [htree [lindex $column_cuts $i] [lindex $row_cuts $j] [lindex $column_cuts [expr {$i + 1}]] \
        [lindex $row_cuts [expr {$j + 1}]] [expr {$depth + 1}]]
      if {[llength $child]} {
        lappend inputs [tree_cell trunk $master $child $x $y]
      }
    }
  }
  return $inputs
}

proc build_clock_trunk {clock_name} {
  global trunk clock block db_block
  array unset trunk
  set trunk(clock) $clock_name
  set trunk(grid) $clock(tap_grid)
  set trunk(gate_clock_pin) $clock(gate_clock_pin)
  foreach kind {root trunk tap branch level leaf gate} {
    set trunk(count,$kind) 0
    set trunk(nets,$kind) {}
  }
  set units [$db_block getDbUnitsPerMicron]
  set core [$db_block getCoreArea]
  set trunk(core) [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set margin [expr {round(($block(macro_halo_um) + 1.0) * $units)}]
  set trunk(blockages) {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend trunk(blockages) [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set leaf_span [expr {round($clock(leaf_span_um) * $units)}]
  foreach kind $clock(tap_levels) {
    if {$kind ni {branch level}} {
      fail "clock tree: stage $kind below the taps is neither branch nor level"
    }
  }

  # Sinks by domain: the free registers, and each gate's registers
  set root_net [$db_block findNet $clock_name]
  if {$root_net eq "NULL"} {
    fail "clock tree: no net $clock_name"
  }
  set free {}
  set domains {}
  set gates {}
  foreach iterm [input_loads $root_net] {
    set inst [$iterm getInst]
    if {[string match $clock(gate_pattern) [[$inst getMaster] getName]]} {
      set gate_net [[output_iterm $inst] getNet]
      set points {}
      foreach load [input_loads $gate_net] {
        if {[string match $clock(gate_pattern) [[[$load getInst] getMaster] getName]]} {
          fail "clock tree: gate [$inst getName] drives another gate"
        }
        lappend points [list $load {*}[tree_point [$load getInst]]]
      }
      if {![llength $points]} {
        continue
      }
      dict set domains [$inst getName] $points
      dict set gates [$inst getName] [list $inst $iterm]
    } else {
      lappend free [list $iterm {*}[tree_point $inst]]
    }
  }
  if {[llength $free]} {
    dict set domains free $free
  }

  # Leaf clusters of each domain, each in the region of its centre
  set by_region {}
  dict for {domain points} $domains {
    foreach group [split_points $points $clock(leaf_size) $leaf_span] {
      set key [join [region_of {*}[centroid $group]] ,]
      set groups {}
      if {[dict exists $by_region $key $domain]} {
        set groups [dict get $by_region $key $domain]
      }
      dict set by_region $key $domain [linsert $groups end $group]
    }
  }

  # A leaf buffer for each free cluster and a clock gate for each gated one
  # (the gate itself for its first cluster, copies for the others), then
  # the buffer levels over the leaves of a region, lowest first, each cell
  # at the centre of what it drives
  set trunk(tap_loads) {}
  set gate_used {}
  dict for {key entries} $by_region {
    set leaves {}
    dict for {domain groups} $entries {
      foreach group $groups {
        lassign [centroid $group] x y
        set loads [lmap point $group {lindex $point 0}]
        if {$domain eq "free"} {
          set input [tree_cell leaf $clock(leaf_cell) $loads $x $y]
        } elseif {![dict exists $gate_used $domain]} {
          lassign [dict get $gates $domain] gate input
          dict set gate_used $domain 1
          set gate_net [[output_iterm $gate] getNet]
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $gate_net
          }
          place_cell $gate $x $y
        } else {
          set input [gate_copy [lindex [dict get $gates $domain] 0] $loads $x $y]
        }
        lappend leaves [list $input $x $y]
      }
    }
    set loads $leaves
    foreach kind [lreverse $clock(tap_levels)] {
      set span [expr {round($clock(${kind}_span_um) * $units)}]
      set elements {}
      foreach group [split_points $loads $clock(${kind}_fanout) $span] {
        lassign [centroid $group] x y
        lappend elements [list [tree_cell $kind $clock(${kind}_cell) [lmap point $group {lindex $point 0}] $x $y] $x $y]
      }
      set loads $elements
    }
    dict set trunk(tap_loads) $key $loads
  }

  # Trunk: root buffer at the pin, repeaters to the centre, H-tree to the taps
  lassign $trunk(grid) columns rows
  set load [htree 0 0 $columns $rows]
  set port [lindex [$root_net getBTerms] 0]
  set pin_box [$port getBBox]
  lassign $trunk(core) core_x0 core_y0 core_x1 core_y1
  set pin_x [expr {min($core_x1, max($core_x0, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set pin_y [expr {min($core_y1, max($core_y0, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  lassign [region_centre 0 0 $columns $rows] centre_x centre_y
  set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
  set stages [expr {max(1, int(ceil(double($length) / ($clock(repeater_distance_um) * $units))))}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($pin_x + ($centre_x - $pin_x) * $fraction)}]
    set y [expr {round($pin_y + ($centre_y - $pin_y) * $fraction)}]
    set load [list [tree_cell root $clock(root_cell) $load $x $y]]
  }
  [lindex $load 0] connect $root_net

  # Gates and their copies sized by register count, one step of the list
  # for each equal share of a full leaf
  set gate_masters [lmap name $clock(gate_cells) {[ord::get_db] findMaster $name}]
  if {"NULL" in $gate_masters} {
    fail "clock tree: a cell of $clock(gate_cells) is missing"
  }
  foreach inst [$db_block getInsts] {
    if {[string match $clock(gate_pattern) [[$inst getMaster] getName]]
        && [[[$inst findITerm $trunk(gate_clock_pin)] getNet] getSigType] eq "CLOCK"} {
      set count [llength [input_loads [[output_iterm $inst] getNet]]]
      set index [expr {min([llength $gate_masters] - 1, ($count - 1) * [llength $gate_masters] / $clock(leaf_size))}]
      $inst swapMaster [lindex $gate_masters $index]
    }
  }

  # Every gate and register must see the clock upright
  foreach point [concat [lrange $free 0 0] [lmap entry [dict values $gates] {lindex $entry 1}]] {
    set inverted [inversions [lindex $point 0] $root_net]
    if {$inverted % 2} {
      fail "clock tree: [[[lindex $point 0] getInst] getName] sees $clock_name through $inverted inverters"
    }
  }
  foreach entry [dict values $gates] {
    set load [lindex [input_loads [[output_iterm [lindex $entry 0]] getNet]] 0]
    set inverted [inversions $load $root_net]
    if {$inverted % 2} {
      fail "clock tree: [[$load getInst] getName] sees $clock_name through $inverted inverters"
    }
  }

  puts [format "clock tree %s: %d root, %d trunk, %d tap, %d branch, %d level and %d leaf cells, %d gate copies of %d gates" \
    $clock_name $trunk(count,root) $trunk(count,trunk) $trunk(count,tap) $trunk(count,branch) $trunk(count,level) \
    $trunk(count,leaf) $trunk(count,gate) [dict size $gates]]
  set kinds {root trunk}
  if {[info exists clock(trunk_kinds)]} {
    set kinds $clock(trunk_kinds)
  }
  return [concat {*}[lmap kind $kinds {set trunk(nets,$kind)}]]
}

# Register clock pins below a tree cell, by name
proc registers_below {inst} {
  global clock
  set names {}
  foreach iterm [input_loads [[output_iterm $inst] getNet]] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^clkbuf_} [$load getName]] || [string match $clock(gate_pattern) $master]} {
      lappend names {*}[registers_below $load]
    } else {
      lappend names "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

proc register_arrivals {clock_name} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock_name} {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# One buffer beside each macro's clock pins, fed from the input net of the
# nearest tree cell of the given kind
proc feed_macro_clocks {clock_name pins kind master_name} {
  global block db_block trunk
  set feeds {}
  foreach inst [$db_block getInsts] {
    if {[string match "clkbuf_${clock_name}_${kind}_*" [$inst getName]]} {
      lappend feeds [list $inst {*}[tree_point $inst]]
    }
  }
  if {![llength $feeds]} {
    fail "clock tree: no $kind cell of $clock_name to feed the macros"
  }
  set master [[ord::get_db] findMaster $master_name]
  set offset [expr {round(($block(macro_halo_um) + 1.0) * [$db_block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [lsort -unique [lmap iterm $pins {$iterm getInst}]] {
    set own [lmap iterm $pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
    set box [[lindex $own 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set nearest_distance 0
    foreach feed $feeds {
      lassign $feed candidate candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $candidate
        set nearest_distance $distance
      }
    }
    set buffer [odb::dbInst_create $db_block $master "clkbuf_${clock_name}_macro_$count"]
    set net [odb::dbNet_create $db_block "clknet_${clock_name}_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $own {
      $iterm connect $net
    }
    set side [expr {$x < [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2 ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * $offset}] $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "clock tree $clock_name: $count macro clock buffers ($master_name), fed ahead of the nearest of [llength $feeds] $kind cells"
}

# Sizing by arrival, from the branch level down: each cell steps along its
# list of masters until the mean arrival at the registers below it lies
# within the tolerance of the median register arrival. A macro buffer aims
# at the median less the macro lead. A cell that would step back the way it
# came stays where it is, because one step is wider than the tolerance for
# some cells and they would swing for ever.
proc size_clock_trunk {clock_name} {
  global clock db_block
  set kinds {branch {} level {} leaf {} macro {}}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[regexp "^clkbuf_${clock_name}_(branch|level|leaf|macro)_" $name -> kind]} {
      if {$kind eq "macro"} {
        set pins [get_pins -of_objects [get_nets [[[output_iterm $inst] getNet] getName]] -filter "direction == input"]
        dict lappend kinds $kind [list $inst $pins]
      } else {
        dict lappend kinds $kind [list $inst [registers_below $inst]]
      }
    } elseif {[string match $clock(gate_pattern) [[$inst getMaster] getName]]} {
      dict lappend kinds leaf [list $inst [registers_below $inst]]
    }
  }
  set_propagated_clock [all_clocks]
  set moves {}
  for {set pass 1} {$pass <= $clock(size_passes)} {incr pass} {
    set swaps 0
    foreach kind {branch level leaf macro} {
      estimate_parasitics -placement
      set arrivals [register_arrivals $clock_name]
      set sorted [lsort -real [dict values $arrivals]]
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
      set target [expr {$kind eq "macro" ? $median - $clock(macro_lead_ps) : $median}]
      foreach entry [dict get $kinds $kind] {
        lassign $entry inst registers
        set total 0.0
        set count 0
        foreach name $registers {
          if {$kind eq "macro"} {
            set total [expr {$total + [get_property $name arrival_max_rise]}]
            incr count
          } elseif {[dict exists $arrivals $name]} {
            set total [expr {$total + [dict get $arrivals $name]}]
            incr count
          }
        }
        if {!$count} {
          continue
        }
        set arrival [expr {$total / $count}]
        set name [[$inst getMaster] getName]
        set masters {}
        foreach list $clock(sizes,$kind) {
          if {$name in $list} {
            set masters $list
          }
        }
        set index [lsearch -exact $masters $name]
        if {$index < 0} {
          continue
        }
        set step 0
        if {$arrival > $target + $clock(size_tolerance_ps) && $index < [llength $masters] - 1} {
          set step 1
        } elseif {$arrival < $target - $clock(size_tolerance_ps) && $index > 0} {
          set step -1
        }
        set key [$inst getName]
        if {!$step || ([dict exists $moves $key] && [dict get $moves $key] != $step)} {
          continue
        }
        dict set moves $key $step
        $inst swapMaster [[ord::get_db] findMaster [lindex $masters [expr {$index + $step}]]]
        incr swaps
      }
      puts [format "clock sizing %s: pass %d, %s cells, registers %.1f to %.1f ps (median %.1f), %d swapped in the pass" \
        $clock_name $pass $kind [lindex $sorted 0] [lindex $sorted end] $median $swaps]
    }
    if {!$swaps} {
      break
    }
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals $clock_name]
  set sorted [lsort -real [dict values $arrivals]]
  puts [format "clock sizing %s: registers %.1f to %.1f ps (median %.1f) after %d passes" \
    $clock_name [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]] [expr {min($pass, $clock(size_passes))}]]
}

# Leaf cells whose registers see more than the slew limit step up their list,
# since sizing by arrival alone weakens early leaves until their slew fails
proc repair_leaf_slew {clock_name} {
  global clock db_block
  set leaves {}
  foreach inst [$db_block getInsts] {
    if {[string match "clkbuf_${clock_name}_leaf_*" [$inst getName]]
        || ([string match $clock(gate_pattern) [[$inst getMaster] getName]]
            && [[[$inst findITerm $clock(gate_clock_pin)] getNet] getSigType] eq "CLOCK")} {
      lappend leaves $inst
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set swaps 0
    set worst 0.0
    foreach inst $leaves {
      set net [[output_iterm $inst] getNet]
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $clock(leaf_slew_ps)} {
        continue
      }
      set name [[$inst getMaster] getName]
      foreach list $clock(sizes,leaf) {
        set index [lsearch -exact $list $name]
        if {$index >= 0 && $index < [llength $list] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $list [expr {$index + 1}]]]
          incr swaps
        }
      }
    }
    puts [format "clock slew %s: pass %d, worst leaf slew %.1f ps, %d cells stepped up" $clock_name $pass $worst $swaps]
    if {!$swaps} {
      break
    }
  }
}
