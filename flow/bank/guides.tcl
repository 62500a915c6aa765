# ============================================================================
# guides.tcl
# Global route guides for an ECO that keeps its wires
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl
set_thread_count $::env(NUM_CORES)

# The global router takes the wires that stay as blockages, which halved
# the bank's resources. With 2,300 moved chain buffers, its incremental
# route was still maze routing after 20 minutes. On the bank without wires
# it runs in minutes, so the wires are cleared in this session only, and
# the guides go to a file that droute.tcl reads (ROUTE_GUIDES) together
# with the database that still holds them.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Ten overflow rounds are run, and what overflow is left goes to the
# detailed router, so the stage cannot stop on congestion. The second ECO
# round left 147 overflows.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.15
global_route -congestion_report_file $build_dir/$::env(STAGE_OUT)_congestion.rpt \
    -congestion_iterations 10 -allow_congestion -verbose

write_guides $build_dir/$::env(STAGE_OUT).guide
