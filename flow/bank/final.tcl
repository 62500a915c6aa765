# ============================================================================
# final.tcl
# Final bank database, netlist, parasitics and timing report
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE_OUT)

read_db $build_dir/$::env(STAGE_IN).odb
set corners {SS FF}
source $flow_dir/common/libraries.tcl
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so everything is written first.
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/$stage.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
set_propagated_clock [all_clocks]
foreach scene $corners {
    read_spef -corner $scene $build_dir/$stage.spef
}
foreach scene $corners {
    puts "== Worst endpoints at $scene, mode func"
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 1
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

source $flow_dir/common/timing_report.tcl
