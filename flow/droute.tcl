# Detailed routing, first part: a bounded number of passes
# The router's last passes can work for hours on a handful of markers in one
# window, on one processor. This stage stops after block(route_passes)
# passes and saves the routes with whatever markers are left; the route
# stage then clears those markers (route.tcl).

source $::env(FLOW_DIR)/common.tcl
load_stage grt
source [file join $::env(BLOCK_DIR) route.tcl]

if {![grt::have_routes]} {
  fail "grt.odb holds no global routes"
}
# ROUTE_QUICK=1 bounds the passes further
set end_iteration $block(route_passes)
if {[info exists ::env(ROUTE_QUICK)] && $::env(ROUTE_QUICK)} {
  set end_iteration 10
}
# The routing layers are those that load_stage gave set_routing_layers; the
# router no longer takes them as options (DRT-0509).
# A violation report every five passes shows where a slow run is stuck;
# the router writes its last report only when it ends.
# The router alone runs at ROUTE_THREADS (make's THREADS), every other step
# at block(threads) (flow/flow.mk)
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $block(threads)}]
if {![string is integer -strict $route_threads] || $route_threads < 1} {
  fail "ROUTE_THREADS is '$route_threads', not a count of one or more"
}
set_thread_count $route_threads
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $end_iteration -verbose 1
set_thread_count $block(threads)
puts [format "droute: %d passes, %d violations" $end_iteration [detailed_route_num_drvs]]
save_stage droute
