# Extraction of an ECO round's input database (ECO_INPUT, in the build
# folder), in a session of its own

source $::env(FLOW_DIR)/common.tcl
set input $::env(ECO_INPUT)
read_db $build/$input.odb

set rcx_rules [file join $kit(platform) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$input.spef.tmp
file rename -force $build/$input.spef.tmp $build/$input.spef
