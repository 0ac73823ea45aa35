# ECO on the routed database, in rounds. Each round runs this script again
# in a session of its own (ECO_ROUND set): it repairs against an extraction
# of its input and routes again only what it changed. The routes of the
# changed nets can run longer than the estimates that the repair made of
# them, so a further round reads them extracted and repairs what they broke;
# it changes nothing when its input meets every slew, capacitance, setup and
# hold limit. The block sets the most rounds in block(eco_rounds) (1 when
# unset). When the last round changes the block, its result is extracted and
# judged in a session of its own (ECO_JUDGE set), and eco.odb is the best of
# the databases judged: routed.odb and each round's result.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/eco_guides.tcl
source $::env(FLOW_DIR)/eco_judge.tcl
source [file join $::env(BLOCK_DIR) eco.tcl]
source [file join $::env(BLOCK_DIR) route.tcl]

if {![info exists ::env(ECO_ROUND)]} {
  proc keep_database {name reason} {
    global build
    puts "eco: $reason, eco.odb is $name.odb"
    file copy -force $build/$name.odb $build/eco.odb.tmp
    file rename -force $build/eco.odb.tmp $build/eco.odb
    # file copy keeps the source's date, which would leave the copy older
    # than its stamp, and make would run the stage again
    file mtime $build/eco.odb [clock seconds]
    exit
  }

  # ECO_REPAIR=0 on make's command line keeps the routed database as it is
  if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
    keep_database routed "repair left out (ECO_REPAIR=0)"
  }
  if {[info exists ::env(ROUTE_QUICK)] && $::env(ROUTE_QUICK) && ![llength [info procs eco_edits]]} {
    keep_database routed "repair left out (quick run)"
  }

  set rounds [expr {[info exists block(eco_rounds)] ? $block(eco_rounds) : 1}]
  if {![string is integer -strict $rounds] || $rounds < 1} {
    fail "block(eco_rounds) is $rounds, not a count of one or more"
  }
  # Results of an earlier run of the stage would be read as this run's
  foreach old [glob -nocomplain $build/eco_round*.result $build/eco_round*.figures $build/eco_round*.odb] {
    file delete -force $old
  }
  # One session of this script on database $input; returns its result and
  # adds the figures that it read of its input on the extraction to judged
  set judged {}
  proc eco_session {round input judge} {
    global build block judged
    set ::env(ECO_ROUND) $round
    set ::env(ECO_INPUT) $input
    set ::env(ECO_JUDGE) $judge
    exec [info nameofexecutable] -no_init -no_splash -threads $block(threads) -exit \
      [info script] >@ stdout 2>@ stderr
    set file $build/eco_round$round.result
    if {![file exists $file]} {
      fail "eco round $round ended without a result"
    }
    set handle [open $file]
    set result [string trim [read $handle]]
    close $handle
    lappend judged [read_eco_figures $build/eco_round$round.figures $input]
    return $result
  }
  set input routed
  for {set round 1} {$round <= $rounds} {incr round} {
    set start [clock seconds]
    set result [eco_session $round $input 0]
    puts [format "eco: round %d of at most %d, %s, %d s" $round $rounds $result \
      [expr {[clock seconds] - $start}]]
    if {$result eq "clean"} {
      keep_database $input "round $round changed nothing"
    }
    if {$result ne "changed" || ![file exists $build/eco_round$round.odb]} {
      fail "eco round $round: result '$result' without its database"
    }
    set input eco_round$round
  }
  # The last round's routes have not been read extracted: a session judges
  # them. The routes of a round's changed nets can give back more than its
  # margin (run AE's third round: +24.1 ps estimated, +12.6 ps extracted), so
  # eco.odb is the best database judged: first one without a setup or hold
  # miss (hold with the port margin), then the fewest slew and capacitance
  # misses, then the best setup slack, then the later one.
  set start [clock seconds]
  set result [eco_session [expr {$rounds + 1}] $input 1]
  if {$result ne "judged"} {
    fail "eco: the judging session gave '$result'"
  }
  puts [format "eco: %s judged, %d s" $input [expr {[clock seconds] - $start}]]
  foreach figures $judged {
    lassign $figures name setup hold slew cap
    puts [format "eco: %s on its extraction: setup %.1f ps, hold %.1f ps with the port margin, %d slew and %d capacitance misses" \
      $name [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
  }
  keep_database [best_eco_database $judged] "the best of the [llength $judged] databases judged"
}

# One round. ECO_ROUND is its number and ECO_INPUT names its input database
# in the build folder (routed, or the previous round's result). It writes
# eco_roundN.odb and, in eco_roundN.result, "changed" or "clean": clean when
# it changed nothing, and for a round after the first also when its input
# already meets every limit on the extraction. In eco_roundN.figures it
# writes its input's name, worst setup slack and worst hold slack with the
# port margin (s), and counts of slew and capacitance misses, all on the
# extraction. With ECO_JUDGE set to 1 it only reads and writes those figures,
# and its result is "judged".
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set judge [expr {[info exists ::env(ECO_JUDGE)] && $::env(ECO_JUDGE) eq "1"}]
set result_file $build/eco_round$round.result
set figures_file $build/eco_round$round.figures
file delete -force $result_file $figures_file
proc round_result {result} {
  global result_file round
  set handle [open $result_file w]
  puts $handle $result
  close $handle
  puts "eco round $round: $result"
  exit
}

# Parasitics
# extract_parasitics drops the router's patches from the database in memory,
# so it runs in a session of its own and this one reads its SPEF. A database
# saved or routed after extraction in the same session carries routing markers.
set start [clock seconds]
exec [info nameofexecutable] -no_init -no_splash -threads $block(threads) -exit \
  [file join $::env(FLOW_DIR) eco_extract.tcl] >@ stdout 2>@ stderr
load_stage $input
source $::env(BLOCK_DIR)/clock.tcl
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $clock(route_layers) -]
foreach corner {slow fast} {
  read_spef -corner $corner $build/$input.spef
}
puts [format "eco: extraction and load, %d s" [expr {[clock seconds] - $start}]]

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Port budgets
# The SDC's at_mean_arrival takes one reference register for both corners of
# this session, while sign-off takes one for each corner in a session of its
# own. Their launches at the ports differ, so the minimum input and output
# delays are tightened here by the block's port margin (scan_en is held by
# case analysis at sign-off and left as it is). With -add_delay and the same
# reference, set_input_delay replaces the value without deleting the delay.
set port_margin $block(eco_port_hold_margin_ps)
write_sdc $build/eco_ports.sdc
set handle [open $build/eco_ports.sdc]
set tightened 0
while {[gets $handle line] >= 0} {
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.* -min .*-reference_pin .*)$} $line -> command value rest]
      || [string match "*{scan_en}*" $rest]} {
    continue
  }
  if {[string first -add_delay $rest] < 0} {
    set rest "-add_delay $rest"
  }
  eval $command [expr {$value - $port_margin}] $rest
  incr tightened
}
close $handle
set hold_ports [sta::worst_slack_cmd min]
puts [format "eco: %d minimum port delays tightened by %.0f ps, hold %.1f ps" \
  $tightened $port_margin [expr {$hold_ports * 1e12}]]

set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set handle [open $figures_file w]
puts $handle [list $input $setup_before $hold_ports $slew_misses $cap_misses]
close $handle
if {$judge} {
  round_result judged
}

# A later round repairs only what the routes of the round before left
if {$round > 1} {
  if {!$slew_misses && !$cap_misses && $setup_before >= 0 && $hold_ports >= 0} {
    round_result clean
  }
  puts [format "eco round %d: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps with the port margin" \
    $round $slew_misses $cap_misses [expr {$setup_before * 1e12}] [expr {$hold_ports * 1e12}]]
}

# Every cell's footprint and place. A swap between threshold flavours keeps
# the footprint and the pin shapes, so such a cell counts as unchanged.
set db_block [ord::get_db_block]
proc place_of {inst} {
  set footprint [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}
proc snapshot {} {
  global db_block
  set places [dict create]
  foreach inst [$db_block getInsts] {
    dict set places [$inst getName] [place_of $inst]
  }
  return $places
}
set before [snapshot]

# Repair
# Nets that repair changes are estimated from Steiner trees, and every other
# net keeps its extracted parasitics. The global routes of the routed
# database do not reach every pin, so repair on them stops (RSZ-0074).
set start [clock seconds]
est::set_parasitics_src placement
global_route -start_incremental
# Changed nets are rerouted through a routed block, where they run longer
# than first routes do, so their estimate takes the block's detour factor on
# the signal wire's resistance and capacitance.
if {[info exists block(eco_wire_scale)]} {
  set handle [open $kit(layer_rc)]
  set rows [read $handle]
  close $handle
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $rows -> resistance capacitance]} {
    fail "no signal wire row in $kit(layer_rc)"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $block(eco_wire_scale)}] \
    -capacitance [expr {$capacitance * $block(eco_wire_scale)}]
  puts "eco: changed nets estimated at $block(eco_wire_scale) times the signal wire"
}
# Slew is repaired to 20% under the limit, because the routes of new nets run
# longer than their estimates. Setup is repaired by sizing alone, because
# buffers and clones that setup repair adds on long nets were estimated up to
# 150 ps better than they routed.
# The block's own edits come first, in the first round, so that the repairs
# see them
if {$round == 1 && [llength [info procs eco_edits]]} {
  eco_edits
}
# Spread nets are split before repair, on the extracted slews; the threshold
# is the limit less repair's slew margin.
set over [slew_pins_over $block(eco_split_slew_ps) $build/reports/eco_round${round}_split_slew.txt]
lassign [split_spread_nets $over $block(eco_split_span_um) $block(eco_split_buffer) \
  $block(eco_split_min_loads)] split_nets split_buffers split_levels
puts [format "eco: %d pins over %.0f ps, %d spread nets split by %d buffers, %d further levels" \
  [llength $over] $block(eco_split_slew_ps) $split_nets $split_buffers $split_levels]
repair_design -slew_margin 20 -max_utilization [expr {100 * $block(repair_max_utilisation)}]
# Pins that repair leaves over the threshold lie on nets whose estimate
# reads the wire as short enough: a strong driver and one or a few far
# loads. Their nets are split whatever their load count, and a lone load
# gets its buffer half way, so that each piece of wire is about half as long.
set over [slew_pins_over $block(eco_split_slew_ps) $build/reports/eco_round${round}_repeat_slew.txt]
lassign [split_spread_nets $over $block(eco_split_span_um) $block(eco_split_buffer) 1 1] \
  repeated_nets repeated_buffers repeated_levels
puts [format "eco: %d pins over %.0f ps after repair, %d nets split by %d buffers, %d further levels" \
  [llength $over] $block(eco_split_slew_ps) $repeated_nets $repeated_buffers $repeated_levels]
if {$repeated_buffers} {
  repair_design -slew_margin 20 -max_utilization [expr {100 * $block(repair_max_utilisation)}]
}
set setup_margin [expr {[info exists block(eco_setup_margin_ps)] ? $block(eco_setup_margin_ps) : 0}]
# A round after the first repairs routes through the block's crowded
# regions, and a block may give it a margin of its own
if {$round > 1 && [info exists block(eco_late_setup_margin_ps)]} {
  set setup_margin $block(eco_late_setup_margin_ps)
}
puts [format "eco: setup sized to a margin of %.1f ps" $setup_margin]
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $block(repair_max_utilisation)}] \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
# Hold is repaired on the signal wire as the kit's table gives it: the
# detour factor adds delay to every changed net, which is pessimistic for
# setup but would read hold paths slower than a short route lays them.
if {[info exists block(eco_wire_scale)]} {
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  puts "eco: hold repaired with the changed nets at the signal wire"
}
repair_hold -hold_margin $block(hold_margin_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}] \
  -max_buffer_percent $block(max_hold_buffer_percent)
puts [format "eco: after repair (changed nets estimated), setup %.1f ps, hold %.1f ps, %d slew misses, %d s" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [expr {[clock seconds] - $start}]]

# Legal positions for new and resized cells
# Every cell that repair left in place is locked, so that legalization moves
# only the new and resized ones. Legalization of the whole block moved cells
# on some 12,000 nets, and the router then laid every net again.
set locked {}
dict for {name place} $before {
  set inst [$db_block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [place_of $inst] eq $place} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [snapshot]

# Nets on a new, resized or moved cell lose their wires
set touched {}
set changed 0
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  incr changed
  foreach iterm [[$db_block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed new, resized or moved cells, [dict size $touched] nets to reroute"
if {!$changed} {
  round_result clean
}
# A few gcells over capacity are left to the detailed router, as in the
# first routing (GRT-0116 stopped the stage otherwise).
global_route -end_incremental -allow_congestion
# Global routing also drops the wires of every net whose cells it saw change
set unrouted {}
foreach net [$db_block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net
  }
}
puts "eco: [llength $unrouted] nets to route"
# Nets that the incremental global route sent the long way get the comb's
# guides (flow/eco_guides.tcl), when the block sets their top layer
if {[info exists block(eco_guide_top_layer)]} {
  rebuild_eco_guides $unrouted $block(eco_guide_top_layer) $block(eco_guide_detour) $block(eco_guide_extra_um) \
    $block(eco_guide_halo)
}

# Pin access
# The router reuses this pin access (-no_pin_access), so it runs once for
# all the attempts below.
set start [clock seconds]
pin_access
set missing [pins_without_access $db_block]
if {[llength $missing]} {
  fail "eco: [llength $missing] pins have no access point, [join [lrange $missing 0 9] {, }]"
}
set hazards [pin_contact_hazards $db_block]
set dbu [$db_block getDbUnitsPerMicron]
set dropped 0
foreach hazard $hazards {
  lassign $hazard net pin x y
  set place [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # Without guides the router would leave the net open
  if {![llength [$net getGuides]]} {
    puts "eco: wire of [$net getName] ends on $pin at $place away from its access point, kept for want of guides"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  puts "eco: wire of [$net getName] ends on $pin at $place away from its access point, dropped"
}
puts [format "eco: pin access, %d wires ending away from an access point dropped, %d s" \
  $dropped [expr {[clock seconds] - $start}]]

# Detailed routing, bounded as the route stages bound it, then the repair of
# any markers left
set start [clock seconds]
set attempts [route_keeping_routes [list -output_drc $build/reports/eco_round${round}_drc.rpt \
  -droute_end_iter $block(route_passes) -no_pin_access -verbose 1] 4 $build/eco_round${round}_unfinished.odb]
puts [format "eco: detailed routing, %d attempts, %d violations, %d s" \
  $attempts [detailed_route_num_drvs] [expr {[clock seconds] - $start}]]
if {[detailed_route_num_drvs]} {
  set rounds [repair_route_markers $build/reports/eco_round${round}_drc.rpt {-no_pin_access} \
    $build/eco_round${round}_unfinished.odb]
  puts [format "eco: %d rounds of marker repair, %d s" $rounds [expr {[clock seconds] - $start}]]
}
global_connect

# Saved before any extraction in this session
save_stage eco_round$round
round_result changed
