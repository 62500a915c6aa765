# ============================================================================
# fill.tcl
# Filler cells in the free sites
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb

# Decap cells placed after routing can break spacing to the wires, so the
# sites are filled with plain fillers only. Each threshold voltage needs
# its own, or the placer stops at the first gap beside another implant.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/$::env(STAGE_OUT).odb
