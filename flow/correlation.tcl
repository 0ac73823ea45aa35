# Reports that the correlation scripts compare with extracted sign-off

proc correlation_open {file header} {
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle [join $header \t]
  return $handle
}

proc correlation_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Routed length in um by metal layer and via count by cut layer, read from the
# net's own wire. A via is counted on the cut between the layers that it joins.
proc correlation_wire_layers {net decoder} {
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set last {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($units)}]
          set layer [[$decoder getLayer] getName]
          if {[dict exists $lengths $layer]} {
            set length [expr {[dict get $lengths $layer] + $length}]
          }
          dict set lengths $layer $length
        }
        set last $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        dict incr vias V$bottom
      }
  }
  return [list $lengths $vias]
}

proc write_net_layers {file} {
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
  set handle [correlation_open $file [concat net type $layers $cuts]]
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [correlation_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    lassign [correlation_wire_layers $net $decoder] lengths vias
    set row [list [$net getName] [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]]
    foreach layer $layers {
      lappend row [format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    foreach cut $cuts {
      lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    puts $handle [join $row \t]
    incr routed
  }
  close $handle
  puts "write_net_layers: $routed routed nets in $file"
}

# Estimated length of each net by layer, as the global-routing estimate counts
# it, pin stubs included. The estimate is made once per layer with unit
# capacitance on that layer alone, so that a net's wire capacitance in fF reads
# its length in um there. The kit's table and its estimate are restored after.
proc correlation_estimate_layers {nets layers} {
  global kit
  set scene [sta::find_scene slow]
  set lengths [dict create]
  foreach layer $layers {
    # The other layers get a negligible capacitance, not zero, since the
    # estimate takes the LEF's value for a layer without one. Resistance does
    # not enter the wire capacitance, and the kit's table restores both.
    foreach other $layers {
      set_layer_rc -layer $other -resistance 1e-3 -capacitance [expr {$other eq $layer ? 1.0 : 1e-9}]
    }
    estimate_parasitics -global_routing
    foreach sta_net $nets {
      dict lappend lengths [get_full_name $sta_net] [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    }
  }
  source $kit(layer_rc)
  estimate_parasitics -global_routing
  return $lengths
}

# Wire length of each global route by layer, without the stubs that the
# estimate draws from every pin to the centre of its gcell. The router gives
# its segments only as a file, and a segment whose ends lie on two layers is
# a via.
proc correlation_route_layers {file} {
  set segments [file rootname $file]_segments.txt
  grt::write_segments $segments
  set lengths [dict create]
  set handle [open $segments]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    set fields [split $line]
    if {$line in {"" ( )}} {
      continue
    } elseif {[llength $fields] == 1} {
      set name [lindex $fields 0]
      dict set lengths $name {}
    } elseif {[llength $fields] == 6} {
      lassign $fields x1 y1 layer x2 y2 other
      if {$layer eq $other} {
        dict update lengths $name net {
          dict incr net $layer [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        }
      }
    } else {
      close $handle
      error "correlation_route_layers: line not understood in $segments: $line"
    }
  }
  close $handle
  file delete $segments
  return $lengths
}

# Wire and pin capacitance per net from the parasitics now loaded. The length
# is the routed one where the net has wires, else that of the global route,
# else the half-perimeter of the pins, and the source column says which. With
# global routes in memory, the estimate's length by layer follows, then the
# length of the route's own wires by layer.
proc write_net_caps {file} {
  set scene [sta::find_scene slow]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

  # Global route lengths from the router's own report, for nets without wires
  set global [dict create]
  set unrouted [lmap net [correlation_nets] {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
  set by_layer [expr {[llength $unrouted] > 0 && [grt::have_routes]}]
  if {$by_layer} {
    file mkdir [file dirname $file]
    set report [file rootname $file]_grt_lengths.txt
    suppress_message GRT 237
    suppress_message GRT 241
    report_wire_length -net * -global_route -file $report
    unsuppress_message GRT 237
    unsuppress_message GRT 241
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[regexp {^grt: (\S+) (\S+) } $line -> name length]} {
        dict set global $name $length
      }
    }
    close $handle
    file delete $report
  }

  set sta_nets {}
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend sta_nets $sta_net
    }
  }
  if {$by_layer} {
    set estimate_lengths [correlation_estimate_layers $sta_nets $layers]
    set route_lengths [correlation_route_layers $file]
  }

  set header {net type length_um length_source wire_cap_ff pin_cap_ff pins}
  if {$by_layer} {
    set header [concat $header [lmap layer $layers {string cat $layer _um}] \
      [lmap layer $layers {string cat $layer _route_um}]]
  }
  set handle [correlation_open $file $header]
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach sta_net $sta_nets {
    set net [sta::sta_to_db_net $sta_net]
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
      lassign [correlation_wire_layers $net $decoder] lengths
      set length 0.0
      foreach value [dict values $lengths] {
        set length [expr {$length + $value}]
      }
      set source route
    } elseif {[dict exists $global $name]} {
      set length [dict get $global $name]
      set source global_route
    } else {
      set box [$net getTermBBox]
      set length [expr {([$box dx] + [$box dy]) / double($units)}]
      set source hpwl
    }
    set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set row [list $name [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}] [format %.3f $length] $source \
      [format %.5f $wire_cap] [format %.5f $pin_cap] $pins]
    if {$by_layer} {
      foreach value [dict get $estimate_lengths [get_full_name $sta_net]] {
        lappend row [format %.3f $value]
      }
      set route [expr {[dict exists $route_lengths $name] ? [dict get $route_lengths $name] : {}}]
      foreach layer $layers {
        set length [expr {[dict exists $route $layer] ? [dict get $route $layer] : 0}]
        lappend row [format %.3f [expr {$length / double($units)}]]
      }
    }
    puts $handle [join $row \t]
    incr count
  }
  close $handle
  puts "write_net_caps: $count nets in $file"
}

# Late checks at the slow corner, worst first, one row per endpoint. Every path
# group gives COUNT paths, so the worst COUNT endpoints overall are among them.
# The path's arrival and required time, the arrival at its start and the
# capture clock latency let a later stage's loss be split into clock and data.
# The start is the launch register's output (launch latency plus clock to
# output), since source_clk_latency holds only the SDC's source latency.
proc correlation_path_row {path_end} {
  set launch [[[$path_end path] start_path] arrival]
  list [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
    [expr {[$path_end data_required_time] * 1e12}] [expr {$launch * 1e12}] \
    [expr {[$path_end target_clk_delay] * 1e12}]
}

set correlation_endpoint_header {endpoint slack_ps arrival_ps required_ps launch_ps capture_clock_ps}

proc write_worst_endpoints {file count} {
  global correlation_endpoint_header
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set row [correlation_path_row $path_end]
    if {![dict exists $worst $pin] || [lindex $row 0] < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin $row
    }
  }
  set handle [correlation_open $file $correlation_endpoint_header]
  set written 0
  foreach {pin row} [lsort -stride 2 -index {1 0} -real [dict get $worst]] {
    if {$written == $count} {
      break
    }
    puts $handle [join [concat [list $pin] [lmap value $row {format %.2f $value}]] \t]
    incr written
  }
  close $handle
  puts "write_worst_endpoints: $written endpoints in $file"
}
