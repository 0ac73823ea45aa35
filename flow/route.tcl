# Detailed routing

source $::env(FLOW_DIR)/common.tcl
load_stage grt

if {![grt::have_routes]} {
  fail "grt.odb holds no global routes"
}
# ROUTE_QUICK=1 bounds the detailed passes as well
set end_iteration $block(route_end_iteration)
if {[info exists ::env(ROUTE_QUICK)] && $::env(ROUTE_QUICK)} {
  set end_iteration 10
}
# The routing layers are those that load_stage gave set_routing_layers; the
# router no longer takes them as options (DRT-0509).
# A violation report every five passes shows where a slow run is stuck;
# the router writes its last report only when it ends.
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $end_iteration -verbose 1
save_stage routed
