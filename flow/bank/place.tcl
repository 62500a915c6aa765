# ============================================================================
# place.tcl
# Timing-driven placement, setup repair at SS, legalization
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set threads $::env(NUM_CORES)

read_db $build_dir/2_6_scan.odb
source $flow_dir/common/libraries.tcl
set ::env(SIGNOFF_MODE) func
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
source $flow_dir/bank/wires.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chain and constraint check
# ----------------------------------------------------------------------------

source $flow_dir/common/scan_stitch.tcl
if {![check_setup -verbose]} {
    error "place.tcl: check_setup reports unconstrained or unclocked paths"
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------

# Case analysis holds scan_en and test_mode, and repair_design and
# buffer_ports leave a constant net alone, so their 7,500 loads went
# unbuffered. They are freed for the port buffers and the electrical repair
# only. Every port gets a buffer of its own, which sign-off asks for.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_timing -setup -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
source $flow_dir/common/timing_report.tcl
