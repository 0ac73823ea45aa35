# Global placement, timing-driven, then scan stitching

source $::env(FLOW_DIR)/common.tcl
load_stage scan

remove_buffers
set_placement_padding -global -left 1 -right 1
# The ports stand where the floorplan put them, so placement sees them.
# With -skip_io the placer drops its timing-driven passes without a word, and
# the repair's buffers then land after it in spots that it has already filled.
global_placement -timing_driven -density $block(place_density)

# Tie cells beside their loads. The floorplan splits them before the ports
# have their places, and removing the synthesized buffers then leaves output
# ports on a tie cell that may stand at the far edge of the block, whose
# wire breaks the slew limit. The ties are split again here, one for each
# load, each beside its load.
foreach tie [list $kit(tie_low) $kit(tie_high)] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $lib/$cell/$port
}

# Scan chains follow the placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers, then legal positions for all, so that the checks and the
# early sign-off read a legal placement
buffer_ports -inputs -outputs -buffer_cell [lindex $kit(hold_buffers) 0]
detailed_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
save_stage global_place
write_def $build/global_place.def
