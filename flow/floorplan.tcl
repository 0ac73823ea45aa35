# Floorplan: outline, rows, macros, pins, taps and power grid

source $::env(FLOW_DIR)/common.tcl

read_physical
read_libraries
read_verilog $build/synth.v
link_design $block(top)
read_sdc $block(sdc)
source $kit(layer_rc)
set_dont_use $kit(dont_use)

# outline
set margin $block(core_margin_um)
set core_width $block(core_width_um)
set core_height $block(core_height_um)
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $kit(tracks)
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]

# tie cells
eliminate_dead_logic
foreach tie [list $kit(tie_low) $kit(tie_high)] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $lib/$cell/$port
}

# macros, keep-outs and pins
source $::env(BLOCK_DIR)/floorplan.tcl

# rows and taps
tapcell -distance $kit(tap_distance_um) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
  -halo_width_x $block(macro_halo_um) -halo_width_y $block(macro_halo_um) -row_min_width $block(tap_row_min_um)

# power grid
source $::env(BLOCK_DIR)/pdn.tcl
pdngen
global_connect

report_design_area

# Settings for the floorplan check
proc glob_to_regex {patterns} {
  set alternatives {}
  foreach pattern $patterns {
    set regex ""
    for {set index 0} {$index < [string length $pattern]} {incr index} {
      set char [string index $pattern $index]
      if {$char eq "\\"} {
        incr index
        set char [string index $pattern $index]
        append regex "\\\\$char"
      } elseif {$char eq "*"} {
        append regex ".*"
      } elseif {$char eq "?"} {
        append regex "."
      } elseif {[string first $char {.[](){}+^$|}] >= 0} {
        append regex "\\\\$char"
      } else {
        append regex $char
      }
    }
    lappend alternatives $regex
  }
  return [join $alternatives |]
}
proc json_list {items} {
  return "\[[join [lmap item $items {expr {[string is double -strict $item] ? $item : "\"$item\""}}] {, }]\]"
}
set pin_rules {}
foreach {side patterns layers} $block(pin_sides) {
  set rule "{\"pattern\": \"[glob_to_regex $patterns]\", \"side\": \"$side\", \"layers\": [json_list $layers]"
  if {$side eq "south" && [info exists block(south_pin_range_um)]} {
    append rule ", \"x_range_um\": [json_list $block(south_pin_range_um)]"
  }
  lappend pin_rules "$rule}"
}
set groups {}
foreach {group pattern count rows} $block(macro_groups) {
  set row_text [join [lmap {row number} $rows {string cat "\"$row\": $number"}] {, }]
  lappend groups "{\"name\": \"$group\", \"regex\": \"[glob_to_regex $pattern]\", \"count\": $count, \"rows\": {$row_text}, \"single\": [expr {$count == 1 ? "true" : "false"}]}"
}
set handle [open $build/reports/floorplan_settings.json w]
puts $handle "{"
foreach key {aspect core_width_um core_height_um row_um site_um macro_grid_um macro_halo_um utilisation utilisation_tolerance placed_max_utilisation} {
  puts $handle "  \"$key\": $block($key),"
}
puts $handle "  \"pin_sides\": \[[join $pin_rules {, }]\],"
puts $handle "  \"macro_groups\": \[[join $groups {, }]\],"
puts $handle "  \"scan_twins\": [json_list [lsort -unique [lmap key [array names kit scan_twins,*] {set kit($key)}]]],"
puts $handle "  \"scan_exempt\": [json_list $kit(scan_exempt)],"
puts $handle "  \"scan_chain_clocks\": [json_list $block(scan_chain_clocks)],"
puts $handle "  \"signal_layers\": [json_list $kit(signal_layers)]"
puts $handle "}"
close $handle
save_stage floorplan
