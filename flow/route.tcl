# Detailed routing, second part: the markers that the bounded passes left
# In each round, every net near a marker loses its wires and is routed again
# in a detailed route of block(route_repair_passes) passes; the nets around
# the marker widen by block(route_repair_margin_um) each round. The stage
# fails, with the routes so far in route_unfinished.odb, when markers are
# left after block(route_repair_rounds) rounds.

source $::env(FLOW_DIR)/common.tcl
load_stage droute
source [file join $::env(BLOCK_DIR) route.tcl]
source $::env(FLOW_DIR)/eco_route.tcl
set db_block [ord::get_db_block]
set unfinished $build/route_unfinished.odb
file delete -force $unfinished

set markers [read_route_markers $build/reports/route_drc.rpt]
puts "route: [llength $markers] markers after the first detailed route"
for {set round 1} {[llength $markers] && $round <= $block(route_repair_rounds)} {incr round} {
  set start [clock seconds]
  set margin [expr {$round * $block(route_repair_margin_um)}]
  foreach marker $markers {
    lassign $marker type nets insts box layer
    puts "route: round $round, marker $type on $layer at ([join $box {, }]), [join [concat $nets $insts] { }]"
  }
  set nets [nets_near_markers $db_block $markers $margin]
  set dropped 0
  foreach net $nets {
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
  set report $build/reports/route_repair${round}_drc.rpt
  file delete -force $report
  route_keeping_routes [list -output_drc $report -droute_end_iter $block(route_repair_passes) -verbose 1] \
    3 $unfinished
  set left [detailed_route_num_drvs]
  puts [format "route: round %d, margin %.1f um, %d wires routed again, %d markers left, %d s" \
    $round $margin $dropped $left [expr {[clock seconds] - $start}]]
  if {$left == 0} {
    set markers {}
  } else {
    set markers [read_route_markers $report]
    if {[llength $markers] != $left} {
      write_db $unfinished
      fail "route: the router counts $left markers and its report $report lists [llength $markers]"
    }
  }
}
if {[llength $markers]} {
  write_db $unfinished
  fail "route: [llength $markers] markers left after $block(route_repair_rounds) rounds, routes so far in [file tail $unfinished]"
}
save_stage routed
