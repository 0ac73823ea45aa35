# Clock tree: not written yet

source $::env(FLOW_DIR)/common.tcl
fail "the cts stage is not written yet; it will load placed.odb, source [file join $::env(BLOCK_DIR) clock.tcl] and save cts.odb"
