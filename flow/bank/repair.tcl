# ============================================================================
# repair.tcl
# Setup and hold repair on the built tree, SS and FF
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
set corners {SS FF}
source $flow_dir/common/libraries.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
set_propagated_clock [all_clocks]
source $flow_dir/bank/wires.tcl
set_thread_count $::env(NUM_CORES)

estimate_parasitics -placement
puts "repair.tcl: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 10
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -verbose
estimate_parasitics -placement

# The margin covers the flat slice, where hold inside a bank reads a few
# picoseconds worse than on the bank alone.
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/$::env(STAGE_OUT).odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach scene $corners {
    puts "== Worst endpoints at $scene, mode func"
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 1
}
report_clock_skew -digits 1
source $flow_dir/common/timing_report.tcl
