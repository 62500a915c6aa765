# ============================================================================
# views.tcl
# Bank abstract and timing view, one corner a session
# ============================================================================

# Run once for each corner. With several corners loaded, every view gets
# the slow corner's clock-to-output, which hides hold misses at the slice.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl
set ::env(SIGNOFF_MODE) func
set ::env(BANK_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    source $flow_dir/bank/wires.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name fsc_bank_$corner -cell_name fsc_bank \
    $build_dir/fsc_bank_$corner.lib

# The abstract covers M1 to M6 over the whole outline, so the slice routes
# over a bank on M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/fsc_bank.lef
}
