# ============================================================================
# fill.tcl
# Filler cells in the free sites
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb

# Decap cells placed after routing can break spacing to the wires, so the
# sites are filled with plain fillers only.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build_dir/$::env(STAGE_OUT).odb
