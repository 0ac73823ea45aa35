# Detailed routing, second part: the markers that the bounded passes left
# Round 0 routes again the nets that the markers name; in each later round,
# every net near a marker loses its wires and is routed again
# in a detailed route of block(route_repair_passes) passes; the nets around
# the marker widen by block(route_repair_margin_um) each round. The stage
# fails, with the routes so far in route_unfinished.odb, when markers are
# left after block(route_repair_rounds) rounds (repair_route_markers in
# eco_route.tcl).

source $::env(FLOW_DIR)/common.tcl
load_stage droute
source [file join $::env(BLOCK_DIR) route.tcl]
source $::env(FLOW_DIR)/eco_route.tcl
set unfinished $build/route_unfinished.odb
file delete -force $unfinished

set rounds [repair_route_markers $build/reports/route_drc.rpt {} $unfinished]
puts "route: no marker left after $rounds rounds of repair"
save_stage routed
