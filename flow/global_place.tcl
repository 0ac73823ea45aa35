# Global placement, timing-driven, then scan stitching

source $::env(FLOW_DIR)/common.tcl
load_stage scan

remove_buffers
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density $block(place_density) -skip_io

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
