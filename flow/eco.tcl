# ECO on the routed database: repair against its own extraction, the block's
# own edits, then incremental routing of what changed

source $::env(FLOW_DIR)/common.tcl
load_stage routed
set db_block [ord::get_db_block]
set rcx_rules [file join $kit(platform) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X

extract_parasitics -ext_model_file $rcx_rules
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# Every instance with its master and place, to find the nets to reroute
proc snapshot {} {
  global db_block
  set places [dict create]
  foreach inst [$db_block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The block's own edits define eco_edits; repair runs when they exist or when
# the extraction shows a miss.
source [file join $::env(BLOCK_DIR) eco.tcl]
set repair [expr {$setup_before < 0 || $hold_before < 0 || [llength [info procs eco_edits]]}]
if {[info exists ::env(ROUTE_QUICK)] && $::env(ROUTE_QUICK) && ![llength [info procs eco_edits]]} {
  puts "eco: repair left out in a quick run"
  set repair 0
}
# ECO_REPAIR=0 on make's command line keeps the routed database as it is.
# On run F the incremental router, given 12,260 nets to reroute, laid every
# net again over its old wires and counted 5.4 million markers in its first
# pass (runs/05_routing.rst), so that run went to sign-off unrepaired.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  puts "eco: repair left out (ECO_REPAIR=0)"
  set repair 0
}
if {$repair} {
  set before [snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -max_utilization [expr {100 * $block(max_utilisation)}]
  repair_timing -hold -hold_margin $block(hold_margin_ps) -max_utilization [expr {100 * $block(max_utilisation)}] \
  -max_buffer_percent $block(max_hold_buffer_percent)
  if {[llength [info procs eco_edits]]} {
    eco_edits
  }
  detailed_placement
  set after [snapshot]

  # Nets on a new, resized or moved instance lose their wires
  set touched {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[$db_block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to reroute"
  # A few gcells over capacity are left to the detailed router, as in the
  # first routing (GRT-0116 stopped the stage otherwise).
  global_route -end_incremental -allow_congestion
  # The router can stop with DRT-1231 (a pin without an access point) on a net
  # that was not touched; that net's wires go too and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    # tee runs its command in a scope of its own, so the command goes in built
    set route_command [list detailed_route -output_drc $build/reports/eco_drc.rpt \
      -droute_end_iter $block(route_end_iteration) -verbose 1]
    set failed [catch {tee -variable ::drt_output $route_command} message]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {(?i)DRT-1231\][^\n]*?pin (\S+)/(\S+)} $::drt_output]
    if {$attempt >= 3 || ![llength $pins]} {
      fail "eco: detailed routing failed on attempt $attempt: $message"
    }
    set cleared 0
    foreach {line inst_name pin_name} $pins {
      set inst_name [string map {\\ {}} $inst_name]
      set inst [$db_block findInst $inst_name]
      if {$inst eq "NULL"} {
        fail "eco: DRT-1231 names $inst_name, which is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "eco: DRT-1231 on [expr {[llength $pins] / 3}] pins; $cleared more nets to reroute"
  }
  global_connect
}

# extract_parasitics drops the router's patches from the database in
# memory, so a database without repair is the routed one, copied as it is
# (on run F, saving it from memory left 16,000 routing markers for sign-off).
if {$repair} {
  save_stage eco
} else {
  file copy -force $build/routed.odb $build/eco.odb.tmp
  file rename -force $build/eco.odb.tmp $build/eco.odb
}
