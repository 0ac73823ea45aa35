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

# Wire and pin capacitance per net from the parasitics now loaded. The length
# is the routed one where the net has wires, else that of the global route,
# else the half-perimeter of the pins, and the source column says which.
proc write_net_caps {file} {
  set scene [sta::find_scene slow]
  set units [[ord::get_db_block] getDbUnitsPerMicron]

  # Global route lengths from the router's own report, for nets without wires
  set global [dict create]
  set unrouted [lmap net [correlation_nets] {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
  if {[llength $unrouted] > 0 && [grt::have_routes]} {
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

  set handle [correlation_open $file {net type length_um length_source wire_cap_ff pin_cap_ff}]
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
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
    puts $handle [format "%s\t%s\t%.3f\t%s\t%.5f\t%.5f" $name \
      [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}] $length $source $wire_cap $pin_cap]
    incr count
  }
  close $handle
  puts "write_net_caps: $count nets in $file"
}

# Late checks at the slow corner, worst first, one row per endpoint. Every path
# group gives COUNT paths, so the worst COUNT endpoints overall are among them.
proc write_worst_endpoints {file count} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set handle [correlation_open $file {endpoint slack_ps}]
  set written 0
  foreach {pin slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
    if {$written == $count} {
      break
    }
    puts $handle [format "%s\t%.2f" $pin $slack]
    incr written
  }
  close $handle
  puts "write_worst_endpoints: $written endpoints in $file"
}
