# Procedures of the route and ECO stages: pin access, detailed routing,
# routing markers, and the split of spread nets

# Vertices and via sites of a wire, one {layer x y} for each
proc wire_points {wire} {
  global wire_decoder
  # Deleting a decoder corrupted the heap, so one decoder serves every net
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  $wire_decoder begin $wire
  set points {}
  set layer ""
  set point {}
  while {1} {
    set opcode [$wire_decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set layer [[$wire_decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$wire_decoder getPoint] 0 1]
        lappend points [list $layer {*}$point]
      } \
      $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$wire_decoder getTechVia]
        } else {
          set via [$wire_decoder getVia]
        }
        lappend points [list [[$via getBottomLayer] getName] {*}$point] \
          [list [[$via getTopLayer] getName] {*}$point]
        set layer [[$wire_decoder getLayer] getName]
      }
  }
  return [lsort -unique $points]
}

# A point of a master in block coordinates
proc placed_point {inst x y} {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
    MX { return [list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}]] }
    MY { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}]] }
    R180 { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}]] }
    default { fail "eco: [$inst getName] has orientation [$inst getOrient], which the pin check does not handle" }
  }
}

# The gcell span that holds a coordinate, or the line itself when the
# coordinate lies on one
proc gcell_span {lines value} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  if {$index >= 0 && [lindex $lines $index] == $value} {
    return [list $value $value]
  }
  if {$index < 0} {
    return [list -inf [lindex $lines 0]]
  }
  set high [lindex $lines [expr {$index + 1}]]
  if {$high eq ""} {
    set high inf
  }
  return [list [lindex $lines $index] $high]
}

# Access points of the macros' pins, by pin
# A macro's pins get no preferred point, so every point of the pin counts.
# The database keeps them by class of placement, which Tcl cannot read, so
# the points of all classes are taken together.
proc macro_access_points {db_block} {
  set points [dict create]
  foreach access_point [$db_block getAccessPoints] {
    set mpin [$access_point getMPin]
    if {$mpin ne "NULL" && [[$mpin getMaster] isBlock]} {
      dict lappend points $mpin [$access_point getPoint]
    }
  }
  return $points
}

# Access points of one pin of an instance, in block coordinates
proc pin_access_points {iterm mpin macro_points} {
  set inst [$iterm getInst]
  set points {}
  if {[[$inst getMaster] isBlock]} {
    if {[dict exists $macro_points $mpin]} {
      foreach point [dict get $macro_points $mpin] {
        lappend points [placed_point $inst {*}$point]
      }
    }
    return $points
  }
  foreach access_point [$iterm getPrefAccessPoints] {
    if {[$access_point getMPin] eq $mpin} {
      lappend points [placed_point $inst {*}[$access_point getPoint]]
    }
  }
  return $points
}

# Signal pins that pin access left without an access point
proc pins_without_access {db_block} {
  set macro_points [macro_access_points $db_block]
  set pins {}
  foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        if {![llength [pin_access_points $iterm $mpin $macro_points]]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
    }
  }
  return $pins
}

# Wires that end on a pin where the router finds no access point
# The router takes a routed net's pin into a routing window wherever the
# net's wire ends on the pin shape inside that window, and then keeps only
# the pin's access points inside the window. A wire cut on a gcell line (a
# window edge) on top of a pin, with the access point across the line,
# stops the router with DRT-1231 on a net that the ECO never touched. For a
# standard cell the check takes the preferred access point alone, so it
# names some pins that have another point on the line.
proc pin_contact_hazards {db_block} {
  set grid [$db_block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "eco: the block has no gcell grid for the pin check"
  }
  set lines_x [lsort -integer -unique [$grid getGridX]]
  set lines_y [lsort -integer -unique [$grid getGridY]]
  set on_x [dict create]
  foreach x $lines_x {
    dict set on_x $x 1
  }
  set on_y [dict create]
  foreach y $lines_y {
    dict set on_y $y 1
  }
  set macro_points [macro_access_points $db_block]
  set hazards {}
  foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set points {}
    foreach point [wire_points [$net getWire]] {
      lassign $point layer x y
      if {[dict exists $on_x $x] || [dict exists $on_y $y]} {
        lappend points $point
      }
    }
    if {![llength $points]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach mpin [[$iterm getMTerm] getMPins] {
        set contacts {}
        foreach box [$mpin getGeometry] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL"} {
            continue
          }
          lassign [placed_point $inst [$box xMin] [$box yMin]] x0 y0
          lassign [placed_point $inst [$box xMax] [$box yMax]] x1 y1
          foreach point $points {
            lassign $point layer x y
            if {$layer eq [$box_layer getName] && $x >= min($x0, $x1) && $x <= max($x0, $x1)
                && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
              lappend contacts [list $x $y]
            }
          }
        }
        if {![llength $contacts]} {
          continue
        }
        set access_points [pin_access_points $iterm $mpin $macro_points]
        foreach contact [lsort -unique $contacts] {
          lassign $contact x y
          lassign [gcell_span $lines_x $x] low_x high_x
          lassign [gcell_span $lines_y $y] low_y high_y
          set reached 0
          foreach access_point $access_points {
            lassign $access_point access_x access_y
            if {$access_x >= $low_x && $access_x <= $high_x && $access_y >= $low_y && $access_y <= $high_y} {
              set reached 1
              break
            }
          }
          if {!$reached} {
            lappend hazards [list $net "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
            break
          }
        }
      }
    }
  }
  return $hazards
}

proc unrouted_nets {db_block} {
  set nets {}
  foreach net [$db_block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Net of a pin as the router names it, instance/pin or PIN/port
proc named_pin_net {db_block inst_name pin_name} {
  if {$inst_name eq "PIN"} {
    set bterm [$db_block findBTerm $pin_name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  # The router prints the name as the database holds it, brackets escaped
  set inst [$db_block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$db_block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin_name]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Detailed routing that keeps its routes when the router stops
# The router writes its routes into the database only at its end, so a
# stop used to lose every pass made. After a stop, drt::step_end writes what
# the router holds, and the next attempt starts from those routes: nets that
# kept their wires are not routed again, only checked and repaired. The
# first pass lays the new nets one window at a time, so a stop inside it
# leaves some of them in pieces, and those lose their wires again. A stop
# on DRT-1231 also drops the wire of the net on each pin named.
proc route_keeping_routes {route_args max_attempts unfinished_db} {
  set db_block [ord::get_db_block]
  set last_message ""
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    set unrouted [unrouted_nets $db_block]
    puts "eco: routing attempt $attempt, [llength $unrouted] nets without wires"
    # tee runs its command in a scope of its own, so the command goes in built
    set route_command [list detailed_route {*}$route_args]
    # The router alone runs at ROUTE_THREADS (make's THREADS), every other
    # step at the session's own count, block(threads) (flow/flow.mk)
    set session_threads [ord::thread_count]
    set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $session_threads}]
    if {![string is integer -strict $route_threads] || $route_threads < 1} {
      fail "ROUTE_THREADS is '$route_threads', not a count of one or more"
    }
    set_thread_count $route_threads
    set failed [catch {tee -variable ::drt_output $route_command} message]
    set_thread_count $session_threads
    if {!$failed} {
      puts [format "eco: routing attempt %d ended, %d violations, %d s" \
        $attempt [detailed_route_num_drvs] [expr {[clock seconds] - $start}]]
      # The router skips a net without guides, and leaves it open
      set open [unrouted_nets $db_block]
      if {[llength $open]} {
        write_db $unfinished_db
        fail "eco: [llength $open] nets left without wires, [join [lmap net [lrange $open 0 9] {$net getName}] {, }]"
      }
      return $attempt
    }
    if {[catch {drt::step_end} save_message]} {
      write_db $unfinished_db
      fail "eco: routing attempt $attempt stopped ($message), and its routes could not be kept ($save_message)"
    }
    set passes [regexp -all -inline {Start (\d+)(?:st|nd|rd|th) optimization iteration} $::drt_output]
    set pass [expr {[llength $passes] ? [lindex $passes end] : -1}]
    if {$pass <= 0} {
      set pieces 0
      foreach net $unrouted {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr pieces
        }
      }
      set kept "first pass cut short, wires of $pieces new nets dropped"
    } else {
      set kept "routes of pass $pass kept"
    }
    puts [format "eco: routing attempt %d stopped after %d s (%s), %s, %d violations" \
      $attempt [expr {[clock seconds] - $start}] $message $kept [detailed_route_num_drvs]]

    set pins [regexp -all -inline {DRT-1231\][^\n]*?Pin (\S+)/(\S+) does not have access point} $::drt_output]
    set dropped 0
    foreach {line inst_name pin_name} $pins {
      set net [named_pin_net $db_block $inst_name $pin_name]
      if {$net eq "NULL"} {
        write_db $unfinished_db
        fail "eco: DRT-1231 names $inst_name/$pin_name, which has no net in the block"
      }
      if {[$net getWire] ne "NULL"} {
        if {![llength [$net getGuides]]} {
          write_db $unfinished_db
          fail "eco: DRT-1231 on $inst_name/$pin_name, whose net [$net getName] has no guides to be routed again"
        }
        odb::dbWire_destroy [$net getWire]
        incr dropped
        puts "eco: DRT-1231 on $inst_name/$pin_name, wire of [$net getName] dropped"
      }
    }
    # A stop that changes nothing would only repeat
    if {!$dropped && $message eq $last_message} {
      write_db $unfinished_db
      fail "eco: routing stopped twice on the same error ($message) with no wire left to drop, routes so far in [file tail $unfinished_db]"
    }
    if {$attempt >= $max_attempts} {
      write_db $unfinished_db
      fail "eco: routing stopped on each of $max_attempts attempts, last on $message, routes so far in [file tail $unfinished_db]"
    }
    set last_message $message
  }
}

# Routing markers
# The markers of a violation report of the router, one {type nets insts box
# layer} for each; box is {x1 y1 x2 y2} in microns. A line that the reader
# does not know stops the stage.
proc read_route_markers {report} {
  if {![file isfile $report]} {
    fail "route: violation report $report is missing"
  }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set markers {}
  set type ""
  set nets {}
  set insts {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
      set insts {}
      continue
    }
    if {$type ne "" && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          lappend insts $name
        } elseif {![regexp {^(obs|pin|bterm|iterm):} $source]} {
          fail "route: $report line $number: unknown source $source"
        }
      }
      continue
    }
    set number_re {(-?[0-9]+(?:\.[0-9]+)?)}
    if {$type ne "" && [regexp "^\\s+bbox = \\($number_re, $number_re\\) - \\($number_re, $number_re\\) on Layer (\\S+)\$" \
          $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $nets $insts [list $x1 $y1 $x2 $y2] $layer]
      set type ""
      continue
    }
    fail "route: $report line $number cannot be read: $line"
  }
  if {$type ne ""} {
    fail "route: $report ends inside a marker"
  }
  return $markers
}

# A net or instance as the router names it, brackets escaped
proc router_named {db_block kind name} {
  set object [$db_block find$kind $name]
  if {$object eq "NULL"} {
    set object [$db_block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

# Routing levels of a layer and of its neighbours: a routing layer gives
# the one below, itself and the one above, a cut layer the two that it joins
proc near_routing_levels {tech layer_name} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "route: a marker lies on layer $layer_name, which the technology does not hold"
  }
  set levels {}
  if {[$layer getRoutingLevel] > 0} {
    set level [$layer getRoutingLevel]
    set levels [list [expr {$level - 1}] $level [expr {$level + 1}]]
  } else {
    foreach neighbour [list [$layer getLowerLayer] [$layer getUpperLayer]] {
      if {$neighbour ne "NULL" && [$neighbour getRoutingLevel] > 0} {
        lappend levels [$neighbour getRoutingLevel]
      }
    }
  }
  if {![llength $levels]} {
    fail "route: layer $layer_name joins no routing layer"
  }
  return $levels
}

# Signal nets to route again around markers: those that a marker names, the
# signal nets of an instance that it names, and (unless named_only) every
# net with a guide within margin_um of it on its layer or a neighbouring one
proc nets_near_markers {db_block markers margin_um {named_only 0}} {
  set dbu [$db_block getDbUnitsPerMicron]
  set tech [[$db_block getDataBase] getTech]
  set margin [expr {round($margin_um * $dbu)}]
  set boxes {}
  set chosen [dict create]
  foreach marker $markers {
    lassign $marker type nets insts box layer
    lassign $box x1 y1 x2 y2
    lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}] \
      [near_routing_levels $tech $layer]]
    foreach name $nets {
      set net [router_named $db_block Net $name]
      if {$net eq "NULL"} {
        fail "route: a marker names net $name, which the block does not hold"
      }
      if {![$net isSpecial]} {
        dict set chosen [$net getName] $net
      }
    }
    foreach name $insts {
      set inst [router_named $db_block Inst $name]
      if {$inst eq "NULL"} {
        fail "route: a marker names instance $name, which the block does not hold"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set chosen [$net getName] $net
        }
      }
    }
  }
  if {$named_only} {
    return [dict values $chosen]
  }
  foreach net [$db_block getNets] {
    if {[$net isSpecial] || [dict exists $chosen [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set gx1 [$rect xMin]
      set gy1 [$rect yMin]
      set gx2 [$rect xMax]
      set gy2 [$rect yMax]
      set level [[$guide getLayer] getRoutingLevel]
      set near 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2 levels
        if {$gx1 <= $bx2 && $bx1 <= $gx2 && $gy1 <= $by2 && $by1 <= $gy2 && $level in $levels} {
          set near 1
          break
        }
      }
      if {$near} {
        dict set chosen [$net getName] $net
        break
      }
    }
  }
  return [dict values $chosen]
}

# Rounds of marker repair after a bounded detailed route, whose violation
# report is named. Round 0 drops the wires of the nets that the markers name
# and no others; in round N after it, every net near a marker
# (nets_near_markers, within N times block(route_repair_margin_um)) loses
# its wires. Each round routes them again in a detailed route of
# block(route_repair_passes) passes, with the router options given. Markers
# left after round block(route_repair_rounds) stop the stage, with the
# routes so far in the unfinished database. Returns the rounds run.
# Round 0 comes first because a round with a margin sends hundreds of nets
# through the crowded window at once (doc/flow.rst).
proc repair_route_markers {report route_args unfinished} {
  global block
  set db_block [ord::get_db_block]
  set markers [read_route_markers $report]
  puts "route: [llength $markers] markers in [file tail $report]"
  set base [file rootname $report]
  set rounds 0
  for {set round 0} {[llength $markers] && $round <= $block(route_repair_rounds)} {incr round} {
    set start [clock seconds]
    set margin [expr {$round * $block(route_repair_margin_um)}]
    foreach marker $markers {
      lassign $marker type nets insts box layer
      puts "route: round $round, marker $type on $layer at ([join $box {, }]), [join [concat $nets $insts] { }]"
    }
    set dropped 0
    foreach net [nets_near_markers $db_block $markers $margin [expr {$round == 0}]] {
      if {![llength [$net getGuides]]} {
        puts "route: round $round, [$net getName] has no guides and keeps its wires"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    if {!$dropped} {
      write_db $unfinished
      fail "route: round $round found no wire to route again near [llength $markers] markers"
    }
    set round_report ${base}_repair${round}.rpt
    file delete -force $round_report
    route_keeping_routes [list -output_drc $round_report -droute_end_iter $block(route_repair_passes) \
      -verbose 1 {*}$route_args] 3 $unfinished
    set rounds [expr {$round + 1}]
    set left [detailed_route_num_drvs]
    puts [format "route: round %d, margin %.1f um, %d wires routed again, %d markers left, %d s" \
      $round $margin $dropped $left [expr {[clock seconds] - $start}]]
    if {$left == 0} {
      set markers {}
    } else {
      set markers [read_route_markers $round_report]
      if {[llength $markers] != $left} {
        write_db $unfinished
        fail "route: the router counts $left markers and its report [file tail $round_report] lists [llength $markers]"
      }
    }
  }
  if {[llength $markers]} {
    write_db $unfinished
    fail "route: [llength $markers] markers left after round $block(route_repair_rounds), routes so far in [file tail $unfinished]"
  }
  return $rounds
}

# Spread nets
# Pins over the slew threshold on the present parasitics, as the slew
# report lists them. Any line that is neither a heading nor a pin
# stops the stage.
proc slew_pins_over {threshold_ps report} {
  # The design limit counts beside the Liberty limits, and the tightest one
  # holds; a design limit far above them lifts the threshold again.
  set_max_transition $threshold_ps [current_design]
  report_check_types -max_slew -violators -format end > $report
  set_max_transition 1e6 [current_design]
  return [read_slew_report $report]
}

proc read_slew_report {report} {
  set pins {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
      close $handle
      fail "eco: unparsed line in $report: $line"
    }
  }
  close $handle
  return $pins
}

# The timer's object for a database name, which keeps its escapes
proc timer_object {command name} {
  set object [sta::$command [string map {\\ {}} $name]]
  if {$object eq "NULL"} {
    fail "eco: the timer holds no object named $name"
  }
  return $object
}

# A net of at least min_loads loads that spread over more than the split
# span, with a load over the threshold, gets a buffer for each square of that span that holds some
# of its loads, at their centre; the loads in the driver's own square stay.
# Repair would buffer such a net from its Steiner tree, which is shorter and
# lighter than the route, and a buffer that it puts beside the driver leaves
# the far loads behind all of the routed wire. The driver's net is then split
# again over squares of twice the span, and so on, while it reaches a load
# more than twice the span away. With lone_half_way a lone load gets its
# buffer half way from the driver at the first level too. Returns the nets
# split, the buffers added and the further levels.
proc split_spread_nets {pins span_um buffer_cell min_loads {lone_half_way 0}} {
  set nets [dict create]
  foreach pin $pins {
    # The database keeps escaped names; the timer's pin leads to the term
    set term NULL
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin ne "NULL"} {
      set term [sta::sta_to_db_pin $sta_pin]
    }
    if {$term eq "NULL"} {
      set port [get_ports -quiet $pin]
      if {[llength $port] == 1} {
        set term [sta::sta_to_db_port $port]
      }
    }
    if {$term eq "NULL"} {
      fail "eco: slew report names $pin, which the database does not hold"
    }
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  set buffers 0
  set split 0
  set levels 0
  dict for {name net} $nets {
    lassign [net_driver_loads $net] driver loads
    if {$driver eq "" || [llength $loads] < $min_loads} {
      continue
    }
    lassign $driver xd yd
    set squares [dict create]
    foreach load $loads {
      lassign $load inst mterm x y
      set square [list [expr {round(($x - $xd) / $span_um)}] [expr {round(($y - $yd) / $span_um)}]]
      if {$square ne {0 0}} {
        dict lappend squares $square $load
      }
    }
    if {![dict size $squares]} {
      continue
    }
    incr split
    set first_driver {}
    if {$lone_half_way} {
      set first_driver $driver
    }
    set buffers [split_squares $name $squares $buffer_cell $buffers $first_driver]
    # Further levels: while the driver's net still reaches a load more than
    # twice the span away, the loads of each square of twice the span get a
    # buffer of their own, so that no wire from the driver runs to every far
    # buffer. A lone load gets a repeater half way.
    set level_span [expr {2 * $span_um}]
    while {1} {
      lassign [net_driver_loads $net] driver loads
      lassign $driver xd yd
      set far 0
      foreach load $loads {
        lassign $load inst mterm x y
        if {abs($x - $xd) + abs($y - $yd) > 2 * $span_um} {
          set far 1
        }
      }
      if {!$far} {
        break
      }
      set squares [dict create]
      foreach load $loads {
        lassign $load inst mterm x y
        set square [list [expr {round(($x - $xd) / $level_span)}] [expr {round(($y - $yd) / $level_span)}]]
        if {$square ne {0 0}} {
          dict lappend squares $square $load
        }
      }
      if {![dict size $squares]} {
        break
      }
      set buffers [split_squares $name $squares $buffer_cell $buffers $driver]
      incr levels
      set level_span [expr {2 * $level_span}]
    }
  }
  return [list $split $buffers $levels]
}

# A net's driver and its loads, each as an instance, a pin and a point in um
proc net_driver_loads {net} {
  global db_block
  set dbu [$db_block getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] {*}$point]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    }
  }
  return [list $driver $loads]
}

# One buffer for each square's loads, at their centre; with a driver point
# given, a square of a single load gets its buffer half way from the driver.
# Returns the count of buffers so far.
proc split_squares {name squares buffer_cell buffers driver} {
  foreach square [lsort [dict keys $squares]] {
    set group [dict get $squares $square]
    set sx 0.0
    set sy 0.0
    set load_pins {}
    foreach load $group {
      lassign $load inst mterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend load_pins [timer_object find_pin "[$inst getName]/$mterm"]
    }
    set n [llength $group]
    set location [list [expr {$sx / $n}] [expr {$sy / $n}]]
    if {$n == 1 && [llength $driver]} {
      lassign $driver xd yd
      set location [list [expr {($sx + $xd) / 2}] [expr {($sy + $yd) / 2}]]
    }
    insert_buffer -buffer_cell $buffer_cell -net [timer_object find_net $name] -load_pins $load_pins \
      -location $location -buffer_name eco_split_$buffers -net_name eco_split_net_$buffers
    incr buffers
  }
  return $buffers
}
