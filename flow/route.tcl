# Global and detailed routing: not written yet

source $::env(FLOW_DIR)/common.tcl
fail "the route stage is not written yet; it will load cts.odb and save routed.odb"
