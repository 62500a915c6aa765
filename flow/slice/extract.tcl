# ============================================================================
# extract.tcl
# Parasitics of the routed slice for the ECO
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl

# Extraction drops the router's patches from the database in memory, so this
# session writes the parasitics only and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE_OUT).spef
