# Hand-off views (LEF, Liberty by corner, netlist, SPEF, SDC): not written yet

source $::env(FLOW_DIR)/common.tcl
fail "the views stage is not written yet; it will write one view per corner from final.odb, each in its own session"
