# ============================================================================
# groute.tcl
# Top-level global route and wire use by region
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Extra iterations against overflow take a few seconds each on the slice.
# What overflow is left after 30 is reported.
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $build_dir/4_groute_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/4_groute_congestion.rpt
write_guides $build_dir/4_groute.guide

write_db $build_dir/4_groute.odb

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict lappend shapes [[$guide getLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set cut_file $build_dir/4_groute_cuts.txt
source $flow_dir/slice/cuts.tcl
