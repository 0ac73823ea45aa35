# Hand-off views of one corner: Liberty timing model, and once the abstract
# LEF and the SDC. One corner a session, because with several corners loaded
# the fast model takes the slow corner's clock-to-output.

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

define_corners $corner
foreach lib [concat $kit(libs,$corner) $kit(macro_libs,$corner)] {
  read_liberty $lib
}
read_db $build/final.odb

# The views carry no driving cell, whose delay would count into every arc.
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc [file join $block(constraints) func.sdc]
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name $block(top)_$corner $views/$block(top)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block(top).lef
  write_sdc $views/$block(top).sdc
}
