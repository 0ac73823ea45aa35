# Placement repair and legalisation

source $::env(FLOW_DIR)/common.tcl
load_stage global_place
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# One buffer beside each macro for a net that drives four or more of its
# pins. Those pins sit within a micron of each other on the macro's edge, and
# electrical repair would otherwise string one buffer per pin in series (seven
# buffers and 107 ps before one write mask).
set macro_pin_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
  }
  dict for {macro iterms} $groups {
    if {[llength $iterms] < 4} {
      continue
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend pins [get_pins [$iterm getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins]
    set location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
    insert_buffer -buffer_cell $kit(macro_pin_buffer) -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name macro_pins_$macro_pin_nets -net_name macro_pins_net_$macro_pin_nets
    incr macro_pin_nets
  }
}
puts "macro pins: $macro_pin_nets nets driven by $kit(macro_pin_buffer)"
estimate_parasitics -placement

# Electrical repair, then legal positions for the new buffers
repair_design -max_utilization [expr {100 * $block(repair_max_utilisation)}]
detailed_placement
estimate_parasitics -placement

# Setup repair with the placement margin
repair_timing -setup -setup_margin $block(setup_margin_place_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage placed
write_def $build/placed.def
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/correlation.tcl
write_worst_endpoints $build/reports/placed_endpoints.tsv 200
