# ============================================================================
# scan_hold.tcl
# Hold repair of the scan shift paths, SS and FF
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
set corners {SS FF}
source $flow_dir/common/libraries.tcl
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
set_propagated_clock [all_clocks]
source $flow_dir/bank/wires.tcl
set_thread_count $::env(NUM_CORES)

# scan_en is left free as well, so the flop-to-D paths are repaired at the
# shift period together with the flop-to-SI paths.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
puts "scan_hold.tcl: before repair"
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/$::env(STAGE_OUT).odb

puts "scan_hold.tcl: after repair"
report_worst_slack -min -digits 1
foreach scene $corners {
    puts "== Worst hold endpoints at $scene, shift paths"
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 1
}
