# Where the insertion delay of each planned clock goes, stage by stage
# (CLOCK_STAGES_DB, _CORNER, _SDC, _OUT)

source $::env(KIT_DIR)/kit.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_thread_count $block(threads)
set corner $::env(CLOCK_STAGES_CORNER)
set out $::env(CLOCK_STAGES_OUT)
file mkdir $out

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs,$corner) $kit(macro_libs,$corner)] {
  read_liberty $lib
}
read_db $::env(CLOCK_STAGES_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_STAGES_SDC)
set_propagated_clock [all_clocks]
source $kit(layer_rc)
estimate_parasitics -placement
set units [[ord::get_db_block] getDbUnitsPerMicron]

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc span_um {net} {
  global units
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set box [[sta::sta_to_db_port $port] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}

# Tree cell that drives a clock pin, with its own clock input; none at the port
proc tree_parent {pin} {
  global clock
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    return {}
  }
  set cell [get_cells -of_objects $driver]
  set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $clock(gate_clock_pin)"]
  if {![llength $input]} {
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"]
  }
  return [list $cell $driver $input $net]
}

proc stage_kind {clock_name cell} {
  global clock
  set name [get_full_name $cell]
  if {[regexp "^clkbuf_${clock_name}_(\[a-z\]+)_\[0-9\]+$" $name -> kind]} {
    return $kind
  }
  if {[string match $clock(gate_pattern) [get_property $cell ref_name]]} {
    return gate
  }
  return other
}

# Every tree cell above a clock pin once: depth below the port, kind,
# arrivals, fan-out, span
foreach clock_name $clock(trunk_clocks) {
  set stages {}
  set register_wire {}
  set latest {}
  set latest_arrival -1.0
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set load $pin
    while {[llength [set parent [tree_parent $load]]]} {
      set name [get_full_name [lindex $parent 0]]
      if {[dict exists $stages $name]} {
        break
      }
      dict set stages $name $parent
      set load [lindex $parent 2]
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $kit(macros)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
    lappend register_wire [expr {$arrival - [get_property [lindex [tree_parent $pin] 1] arrival_max_rise]}]
  }

  # Depth from the port, found from the top down
  set rows {}
  dict for {name entry} $stages {
    lassign $entry cell driver input net
    set depth 1
    set above $input
    while {[llength [set parent [tree_parent $above]]]} {
      incr depth
      set above [lindex $parent 2]
    }
    set in [get_property $input arrival_max_rise]
    set outp [get_property $driver arrival_max_rise]
    set parent [tree_parent $input]
    set wire [expr {[llength $parent] ? $in - [get_property [lindex $parent 1] arrival_max_rise] : $in}]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set key "$depth [stage_kind $clock_name $cell]"
    dict lappend rows $key [list $in $outp $wire [expr {$outp - $in}] $fanout [span_um $net] \
      [get_property $input slew_max] [get_property $driver slew_max] [get_property $cell ref_name]]
  }

  set handle [open $out/stages_$clock_name.tsv w]
  puts $handle "# corner $corner, clock $clock_name, placement parasitics"
  puts $handle "depth\tkind\tcells\tinput_min_ps\tinput_max_ps\twire_median_ps\twire_max_ps\tcell_median_ps\tcell_max_ps\toutput_max_ps\tfanout_median\tfanout_max\tspan_median_um\tspan_max_um\tslew_in_max_ps\tslew_out_max_ps\tmasters"
  foreach key [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} [dict keys $rows]] {
    set entries [dict get $rows $key]
    set column {apply {{entries index} {lmap entry $entries {lindex $entry $index}}}}
    set ins [{*}$column $entries 0]
    set outs [{*}$column $entries 1]
    set wires [{*}$column $entries 2]
    set delays [{*}$column $entries 3]
    set fanouts [{*}$column $entries 4]
    set spans [{*}$column $entries 5]
    set input_slews [{*}$column $entries 6]
    set slews [{*}$column $entries 7]
    set masters {}
    foreach master [{*}$column $entries 8] {
      dict incr masters [regsub {_ASAP7_75t_\w+$} $master {}]
    }
    puts $handle [format "%d\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%.0f\t%.0f\t%.1f\t%.1f\t%s" \
      {*}$key [llength $entries] [tcl::mathfunc::min {*}$ins] [tcl::mathfunc::max {*}$ins] \
      [median $wires] [tcl::mathfunc::max {*}$wires] [median $delays] [tcl::mathfunc::max {*}$delays] \
      [tcl::mathfunc::max {*}$outs] [median $fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [median $spans] [tcl::mathfunc::max {*}$spans] [tcl::mathfunc::max {*}$input_slews] [tcl::mathfunc::max {*}$slews] \
      [join [lmap {master count} $masters {expr {"$master:$count"}}] " "]]
  }
  puts $handle [format "register\t%s\t%d\t-\t-\t%.1f\t%.1f" $clock_name [llength $register_wire] \
    [median $register_wire] [tcl::mathfunc::max {*}$register_wire]]
  close $handle

  # The path to the latest register, from the port down
  set handle [open $out/latest_$clock_name.tsv w]
  puts $handle "# corner $corner, clock $clock_name, latest register [get_full_name $latest] at [format %.1f $latest_arrival] ps"
  puts $handle "kind\tcell\tmaster\tinput_ps\twire_ps\tcell_ps\tslew_in_ps\tfanout\tspan_um"
  set path {}
  set load $latest
  while {[llength [set parent [tree_parent $load]]]} {
    set path [linsert $path 0 $parent]
    set load [lindex $parent 2]
  }
  set previous 0.0
  foreach parent $path {
    lassign $parent cell driver input net
    set in [get_property $input arrival_max_rise]
    set outp [get_property $driver arrival_max_rise]
    puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.0f" [stage_kind $clock_name $cell] [get_full_name $cell] \
      [get_property $cell ref_name] $in [expr {$in - $previous}] [expr {$outp - $in}] [get_property $input slew_max] \
      [llength [get_pins -of_objects $net -filter "direction == input"]] [span_um $net]]
    set previous $outp
  }
  puts $handle [format "register\t%s\t%s\t%.1f\t%.1f\t-\t%.1f\t-\t-" [get_full_name [get_cells -of_objects $latest]] \
    [get_property [get_cells -of_objects $latest] ref_name] $latest_arrival [expr {$latest_arrival - $previous}] \
    [get_property $latest slew_max]]
  close $handle
}

puts "clock stages: $corner, [join $clock(trunk_clocks) {, }]"
