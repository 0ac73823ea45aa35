# Placement repair and legalisation

source $::env(FLOW_DIR)/common.tcl
load_stage global_place
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# Electrical repair, then legal positions for the new buffers
repair_design -max_utilization [expr {100 * $block(repair_max_utilisation)}]
detailed_placement
estimate_parasitics -placement

# Setup repair with the placement margin
repair_timing -setup -setup_margin $block(setup_margin_place_ps) -max_utilization [expr {100 * $block(repair_max_utilisation)}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage placed
write_def $build/placed.def
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/correlation.tcl
write_worst_endpoints $build/reports/placed_endpoints.tsv 200
