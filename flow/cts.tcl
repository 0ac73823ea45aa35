# Clock tree, then timing repair against the propagated clocks

source $::env(FLOW_DIR)/common.tcl
load_stage placed
source $::env(BLOCK_DIR)/clock.tcl
set db_block [ord::get_db_block]

# Macro clock pins off the tree
set macro_pins {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $clock(macro_clock_pins) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "[$inst getName] has no clock on $pin_name"
    }
    set net_name [[$iterm getNet] getName]
    if {$net_name ne $clock(macro_clock)} {
      fail "[$inst getName]/$pin_name is on $net_name, not on $clock(macro_clock)"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Planned tree for the trunk clocks
source $::env(FLOW_DIR)/clock_trunk.tcl
repair_clock_inverters
set trunk_nets {}
foreach clock_name $clock(trunk_clocks) {
  lappend trunk_nets {*}[build_clock_trunk $clock_name]
}

# Macro clocks ahead of the registers, from a buffer of their own
if {[llength $macro_pins]} {
  if {$clock(macro_clock) ni $clock(trunk_clocks)} {
    fail "macro clock $clock(macro_clock) has no planned tree"
  }
  feed_macro_clocks $clock(macro_clock) $macro_pins $clock(macro_feed) $clock(macro_buffer)
}

foreach clock_name $clock(trunk_clocks) {
  size_clock_trunk $clock_name
  repair_leaf_slew $clock_name
}

# Trunk wires under a non-default rule: the layer's width and spacing times
# the block's factors (clock(trunk_ndr_width_factor), default 1, and
# clock(trunk_ndr_spacing_factor), default 2). A width factor must give a
# width that the layer's width table (LEF58_WIDTHTABLE) allows: the detailed
# router does not repair the "Rect Only" violations where an off-table width
# meets vias and wires of the default width.
set tech [ord::get_db_tech]
set width_factor 1.0
set spacing_factor 2.0
if {[info exists clock(trunk_ndr_width_factor)]} {
  set width_factor $clock(trunk_ndr_width_factor)
}
if {[info exists clock(trunk_ndr_spacing_factor)]} {
  set spacing_factor $clock(trunk_ndr_spacing_factor)
}
set widths {}
set spacings {}
foreach layer_name $clock(trunk_ndr_layers) {
  set layer [$tech findLayer $layer_name]
  set units [$tech getDbUnitsPerMicron]
  set width [expr {$width_factor * [$layer getWidth] / $units}]
  lappend widths $layer_name $width
  lappend spacings $layer_name [expr {$spacing_factor * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets at $width_factor times width and $spacing_factor times spacing on $clock(trunk_ndr_layers)"

# Other clocks from the tree builder
# No non-default rule on their root nets. While any overflow is left, global
# routing drops one net's rule at a time and runs its overflow passes again,
# which can take hours.
if {[llength $clock(builder_clocks)]} {
  clock_tree_synthesis -clk_nets $clock(builder_clocks) -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
    -sink_clustering_enable -sink_clustering_size $clock(cluster_size) \
    -sink_clustering_max_diameter $clock(cluster_diameter_um) \
    -distance_between_buffers $clock(buffer_distance_um) \
    -apply_ndr none -repair_clock_nets
}
set_propagated_clock [all_clocks]

# Scan chains leaf by leaf
source $::env(FLOW_DIR)/scan_restitch.tcl

# Constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $block(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/cts_skew.txt
report_clock_min_period >> $build/reports/cts_skew.txt

# The tree alone, for diagnosis; TREE_ONLY=1 stops there
save_stage clock_tree
if {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY)} {
  exit
}

# Gate copies share their gate's enable net, which placement buffered for
# one gate: an enable that reaches dozens of copies has a slew of about
# 1 ns without repair. repair_design leaves the clock nets alone.
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
repair_design -max_utilization [expr {100 * $block(repair_max_utilisation)}]

# Timing repair with the post-clock margin, then hold at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $block(setup_margin_cts_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}]
repair_hold -hold_margin $clock(hold_margin_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}] \
  -max_buffer_percent $block(max_hold_buffer_percent)

# Hold buffers gather at the macro inputs and the port registers, where the
# padding left no legal site for them.
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage cts
set stage cts
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/correlation.tcl
write_worst_endpoints $build/reports/cts_endpoints.tsv 200
