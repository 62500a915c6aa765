# ============================================================================
# abstract.tcl
# Bank abstract and timing view from the placed bank
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/trial_views
file mkdir $view_dir

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl
set ::env(SIGNOFF_MODE) func
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
source $flow_dir/bank/wires.tcl
estimate_parasitics -placement

# The abstract covers M1 to M6 over the whole outline, so the top routes
# over a bank on M7 only.
write_abstract_lef -bloat_occupied_layers $view_dir/fsc_bank.lef
write_timing_model -library_name fsc_bank_$corner $view_dir/fsc_bank_$corner.lib
