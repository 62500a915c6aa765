# ============================================================================
# route.tcl
# Detailed route, M2 to M7
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_retry.tcl

# This release takes the layers from set_routing_layers only (DRT-0509).
set_routing_layers -signal M2-M7 -clock M4-M7

# The router stops after 16 iterations, so that a route that does not
# converge still leaves a database and its violation report. After the ECO,
# a stop at a pin without access point is retried (ROUTE_RETRIES).
route_with_retries \
    -output_drc $build_dir/$::env(STAGE_OUT)_drc.rpt -droute_end_iter 16 -verbose 1

write_db $build_dir/$::env(STAGE_OUT).odb
