# ============================================================================
# droute.tcl
# Bank detailed route on the global-route guides
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_retry.tcl

if {![grt::have_routes]} {
    error "droute.tcl: $::env(STAGE_IN).odb holds no global route"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# ROUTE_END_ITERATION stops the router early, for a layout that is read
# before it converges. Its violations then stand in the report.
set route_limit {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set route_limit [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
set_routing_layers -signal M2-M6 -clock M4-M6

# After an ECO, a stop at a pin without access point is retried
# (ROUTE_RETRIES).
route_with_retries \
    -output_drc $build_dir/$::env(STAGE_OUT)_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1 \
    {*}$route_limit


if {![design_is_routed]} {
    error "droute.tcl: nets are left unrouted"
}
check_antennas -report_file $build_dir/$::env(STAGE_OUT)_antennas.txt

write_db $build_dir/$::env(STAGE_OUT).odb
