# ============================================================================
# fill.tcl
# Filler and decap cells in the routed bank
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl

# Each threshold flavour has its own implant, so each gets its own fillers.
# Decaps come first, widest to narrowest, then the fillers close the gaps.
set fillers {}
foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend fillers DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/$::env(STAGE_OUT).odb
