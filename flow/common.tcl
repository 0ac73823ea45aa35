# Shared set-up for the OpenROAD stages

source $::env(KIT_DIR)/kit.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $block(threads)
set build $::env(BUILD_DIR)
file mkdir $build/reports

suppress_message STA 1212

proc read_libraries {} {
  global kit
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat $kit(libs,$corner) $kit(macro_libs,$corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global kit
  read_lef $kit(tech_lef)
  foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
  }
}

proc load_stage {name} {
  global block kit build
  read_libraries
  read_db $build/$name.odb
  # After the tree, port budgets count from the propagated clock arrivals.
  if {$name ni {floorplan scan global_place placed}} {
    set ::clock_tree_built 1
  }
  read_sdc $block(sdc)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  } elseif {$name ne "placed" && [info exists block(ideal_macro_latency_ps)]} {
    # Not for the tree stage: a pin latency would keep those pins ideal
    # after it propagates the clocks
    ideal_macro_latency
  }
  source $kit(layer_rc)
  set_dont_use $kit(dont_use)
  set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
}

# Before the tree the macros' clock pins get the lead that the block's tree
# gives them, so that paths into and out of the macros are timed as after it
proc ideal_macro_latency {} {
  global block kit
  set pins {}
  foreach master $kit(macros) {
    foreach cell [get_cells -quiet -filter "ref_name == $master"] {
      foreach name $block(macro_clock_pins) {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == $name"]
      }
    }
  }
  if {![llength $pins]} {
    fail "no macro clock pins for the ideal latency"
  }
  set_clock_latency $block(ideal_macro_latency_ps) $pins
  puts "ideal clock latency $block(ideal_macro_latency_ps) ps on [llength $pins] macro clock pins"
}

# Hold repair with the kit's hold buffers alone. Repair picks its hold buffer
# from every buffer that is not don't-use and sizes it among the same, so
# every other buffer is barred for this step only. The kit's own list is set
# again after it.
proc repair_hold {args} {
  global kit
  set others {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] && [get_property $cell name] ni $kit(hold_buffers)} {
      lappend others $cell
    }
  }
  set before [instance_names]
  set_dont_use $others
  set failed [catch {repair_timing -hold {*}$args} message]
  unset_dont_use $others
  set_dont_use $kit(dont_use)
  if {$failed} {
    error $message
  }
  check_hold_cells $before
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Every cell that the hold step added must be a hold buffer
proc check_hold_cells {before} {
  global kit
  set outside [dict create]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr added
    set master [[$inst getMaster] getName]
    if {$master ni $kit(hold_buffers)} {
      dict incr outside $master
    }
  }
  if {[dict size $outside]} {
    fail "hold repair added [join [lmap {master count} $outside {string cat "$count x $master"}] {, }], outside the hold buffers $kit(hold_buffers)"
  }
  puts "hold repair: $added cells added, each one of $kit(hold_buffers)"
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}
