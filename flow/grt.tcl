# Global routing, with repair on the routed estimate
#
# The stage runs in sessions (GRT_SESSION). The first routes; when the block
# gives its clock trunk comb guides, it replaces the guides of detoured
# trunk nets and saves them, and the repair session reads them, so that its
# repairs see the trunk as detailed routing will lay it. The router keeps
# its own routes in memory and estimates from them; only a new session
# reads the guides. An incremental route reroutes the nets that cross
# overflowed gcells even when nothing changed, and a rerouted net with
# comb guides lost its route to some of its pins (EST-0026), so that the
# estimates of the session read part of the tree wrongly. The sizing and
# the reports therefore run each in a session of its own, on the saved
# guides.

source $::env(FLOW_DIR)/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
set comb [info exists clock(trunk_guide_layers)]
set session [expr {[info exists ::env(GRT_SESSION)] ? $::env(GRT_SESSION) : "route"}]
if {$session ni {route repair sizing report}} {
  fail "unknown GRT_SESSION $session"
}
set repair_session [expr {$session eq "repair"}]
load_stage [dict get {route cts repair grt_routes sizing grt_repaired report grt} $session]

# Runs the stage's next session and ends this one
proc next_session {name} {
  global block
  set ::env(GRT_SESSION) $name
  exec [info nameofexecutable] -no_init -no_splash -threads $block(threads) -exit \
    $::env(FLOW_DIR)/grt.tcl >@ stdout 2>@ stderr
  exit
}

# Clock nets that drive only tree cells take the block's clock layers;
# nets into registers and gates route as signals, from M2 up
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $clock(route_layers) -]

foreach {layer adjustment} $block(route_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A run may bound the router from make's command line (ROUTE_QUICK=1): a few
# congestion passes and no repair at global route.
set quick [expr {[info exists ::env(ROUTE_QUICK)] && $::env(ROUTE_QUICK)}]
set congestion_iterations [expr {$quick ? 4 : 50}]

# Trunk guides
# The router's congestion passes can send a trunk arm the long way round,
# which detailed routing then follows. Each trunk net that runs longer than
# its comb gets the comb's guides instead.
proc comb_trunk_guides {} {
  global clock
  source $::env(FLOW_DIR)/trunk_guides.tcl
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend trunk_nets $net
    }
  }
  set rebuilt [rebuild_trunk_guides $trunk_nets {*}$clock(trunk_guide_layers) $clock(trunk_guide_detour)]
  puts "grt: $rebuilt of [llength $trunk_nets] trunk nets take the comb's guides"
}

if {$session in {sizing report}} {
  if {![grt::have_routes]} {
    fail "the $session session's database holds no global routes"
  }
  estimate_parasitics -global_routing
  puts "grt: the saved guides ($session session)"
  report_worst_slack -max
  report_worst_slack -min
} elseif {!$repair_session} {
  pin_access
  # The router is allowed to finish with overflow so that a congested run
  # still reaches detailed routing and sign-off; the overflow stands in the
  # report.
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $build/reports/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  puts "grt: the router's own routes"
  report_worst_slack -max
  report_worst_slack -min
  if {$comb} {
    comb_trunk_guides
    save_stage grt_routes
    next_session repair
  }
} else {
  if {![grt::have_routes]} {
    fail "grt_routes.odb holds no global routes"
  }
  estimate_parasitics -global_routing
  puts "grt: the saved guides, with the trunk's comb"
  report_worst_slack -max
  report_worst_slack -min
}

# Electrical and timing repair in one incremental session. Nets that repair
# changes are estimated from Steiner trees and every other net keeps its
# global-route parasitics; the changed nets are routed once, at the end.
# With global-route parasitics for changed nets too, each repeater makes the
# router run its congestion passes again for its nets, and at 60,000 cells
# the first repair_design had not finished its first row after an hour.
if {!$quick && $session in {route repair}} {
  est::set_parasitics_src placement
  global_route -start_incremental
  repair_design -max_utilization [expr {100 * $block(repair_max_utilisation)}]
  # Progress rows in the log (-verbose)
  repair_timing -setup -setup_margin $block(setup_margin_route_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}] -verbose
  repair_hold -hold_margin $block(hold_margin_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}] \
    -max_buffer_percent $block(max_hold_buffer_percent) -verbose
  # Hold buffers are the smallest ones and some land on long nets (over
  # 1 ns of slew at sign-off), so slew and load are repaired once more after
  # them, with a margin for the detour of detailed routing.
  repair_design -slew_margin $block(slew_margin_percent) -cap_margin $block(slew_margin_percent) \
    -max_utilization [expr {100 * $block(repair_max_utilisation)}]
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/grt_congestion_final.rpt
  check_placement -verbose
  global_connect
  if {$comb} {
    comb_trunk_guides
  }
  save_stage grt_repaired
  next_session sizing
}

if {!$quick && $session eq "sizing"} {
  # Setup again by sizing alone, on the global routes. The Steiner estimates
  # of the repair session read long nets short, and sizing changes no net,
  # so the router only adjusts the routes at the resized pins.
  est::set_parasitics_src global_routing
  global_route -start_incremental
  # Slew on the global routes first: a net routed longer than its Steiner
  # tree can leave its far loads over the limit after the repair session.
  # With block(grt_route_slew_margin_percent) set, repair reads the saved
  # routes and keeps that margin under the limits; the nets that it
  # buffers are routed again.
  if {[info exists block(grt_route_slew_margin_percent)]} {
    repair_design -slew_margin $block(grt_route_slew_margin_percent) \
      -cap_margin $block(grt_route_slew_margin_percent) -max_utilization [expr {100 * $block(repair_max_utilisation)}]
  }
  repair_timing -setup -setup_margin $block(setup_margin_route_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}] \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/grt_congestion_sizing.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}

if {$session ne "report"} {
  # The incremental routes above keep the trunk's guides unless a repair
  # touched a trunk net; the check runs again before the guides are saved.
  if {$comb} {
    comb_trunk_guides
  }
  save_stage grt
  next_session report
}

set stage grt
source $::env(FLOW_DIR)/report.tcl

# Estimates for the correlation scripts
source $::env(FLOW_DIR)/correlation.tcl
write_net_caps $build/reports/grt_net_caps.tsv
write_worst_endpoints $build/reports/routed_endpoints.tsv 200
