# ECO rounds on the routed database: not written yet

source $::env(FLOW_DIR)/common.tcl
fail "the eco stage is not written yet; it will load routed.odb, source [file join $::env(BLOCK_DIR) eco.tcl] and save eco.odb"
