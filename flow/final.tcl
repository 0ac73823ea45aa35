# Fill, final connections, GDS: not written yet

source $::env(FLOW_DIR)/common.tcl
fail "the final stage is not written yet; it will load eco.odb and save final.odb and final.gds"
