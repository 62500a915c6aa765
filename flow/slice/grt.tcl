# ============================================================================
# grt.tcl
# Global route of the clocked slice, antenna repair
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set sdc_file [file dirname $flow_dir]/constraints/fsc_slice.sdc

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/slice/corners.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $flow_dir/slice/fences.tcl
source $flow_dir/slice/report.tcl
if {[file tail $bank_views] eq "trial_views"} {
    set_false_path -from [get_pins u_bank*/clk]
    set_false_path -to [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A placement from before the tie repair shares one tie cell across the
# slice (1,287 loads and 13 ns of slew on one net), so any shared tie is
# split here as well, ahead of the route.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
legalize_in_fences

# M8 and M9 carry the grid only.
set_routing_layers -signal M2-M7 -clock M4-M7

# The router dropped the clock rule net by net and began its extra
# iterations again each time (four rounds in 12 minutes with overflow
# left), so the clock nets route without it from the start.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_global_routing_layer_adjustment M2-M7 0.10
# After the clock tree and hold repair, 30 extra iterations left overflow in
# the west region and the router started 30 more with the clock rules
# dropped, a minute each. With the clock rules off, an iteration takes about
# 20 s. Ten left a few long top nets straight across the banks, so the route
# takes 25 and leaves what remains to the detailed router, with the
# congestion report kept.
global_route -allow_congestion -congestion_iterations 25 -verbose \
    -congestion_report_file $build_dir/$::env(STAGE_OUT)_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check finds nothing on a clean route, and the repair runs only on what it
# finds.
set antenna_report $build_dir/$::env(STAGE_OUT)_antennas.txt
set violations [check_antennas -report_file $antenna_report]
if {$violations > 0} {
    repair_antennas -iterations 3
    check_antennas -report_file $antenna_report
}

write_db $build_dir/$::env(STAGE_OUT).odb
set unit_report $build_dir/$::env(STAGE_OUT)_units.txt
file delete $unit_report
report_top_units $unit_report "global route"
source $flow_dir/common/timing_report.tcl
puts [exec cat $unit_report]
