# ============================================================================
# final.tcl
# Final database, netlist, DEF, parasitics and timing
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set sdc_file [file dirname $flow_dir]/constraints/fsc_slice.sdc

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/slice/corners.tcl
set ::env(SIGNOFF_MODE) func
set_thread_count $::env(NUM_CORES)

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner SS $build_dir/6_final.spef
read_spef -corner FF $build_dir/6_final.spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $flow_dir/slice/report.tcl
set unit_report $build_dir/6_final_units.txt
file delete $unit_report
report_top_units $unit_report "routed, extracted"
source $flow_dir/common/timing_report.tcl
puts [exec cat $unit_report]
