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

# Hold repair with the kit's delay cells freed for it alone, so that setup
# and electrical repair never place them
proc repair_hold {args} {
  global kit
  set delay_cells [get_lib_cells $kit(hold_delay_cells)]
  unset_dont_use $delay_cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $delay_cells
  if {$failed} {
    error $message
  }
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
