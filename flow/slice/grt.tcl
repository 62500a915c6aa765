# ============================================================================
# grt.tcl
# Global route of the clocked slice, repair, antennas
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set sdc_file [file dirname $flow_dir]/constraints/fsc_slice.sdc

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/slice/corners.tcl
source $flow_dir/common/wire_rc.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $flow_dir/slice/fences.tcl
source $flow_dir/slice/report.tcl
source $flow_dir/slice/crossings.tcl
source $flow_dir/slice/balance.tcl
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
# The bank's final abstract obstructs M1 to M6 over its whole outline, where
# the trial abstract of the fifth run left its free space open, so the
# router sees 7% less original resource on every layer. Nets between two
# channels of one row can then only pass through the central channel, yet
# their repeaters stood level with their ends and the router laid five of
# them straight over banks 0 and 2 with 1,849 gcell edges of overflow (sixth
# run). Those repeaters now stand at the channel mouths.
repeaters_to_mouths
legalize_in_fences
set_global_routing_layer_adjustment M2-M7 0.05
# After the clock tree and hold repair, 30 extra iterations left overflow in
# the west region and the router started 30 more with the clock rules
# dropped, a minute each. With the clock rules off, an iteration takes about
# 20 s. Ten left a few long top nets straight across the banks, so the route
# takes 25 and leaves what remains to the detailed router, with the
# congestion report kept.
#
# Layer assignment by resistance puts the critical top nets on M4 and M6.
# Without it the lookup lanes ran 54% of their length on M2 (release run),
# and the lanes to column 3 missed by 225.5 ps at sign-off (full_run4).
global_route -resistance_aware -allow_congestion -congestion_iterations 25 -verbose \
    -congestion_report_file $build_dir/$::env(STAGE_OUT)_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Bank clock balance on global routes
# ----------------------------------------------------------------------------

# In the sixth run the banks of columns 2 and 4 came 75 and 118 ps after
# those of column 1 in flat timing, on routed wires. With the chains at the
# pins and the fitted clock wires, the arrivals on the global routes are
# reported here against the tree stage's. Shortening a chain in the database
# at this point left the estimator unusable for the repair (EST-0104), and
# insert_buffer rerouted every dirty net first (over 25 minutes a stage).
set bank_tree_delay [bank_insertion $bank_views/fsc_bank_SS.lib]
report_tree_arrivals "arrivals at SS on global routes (bank insertion $bank_tree_delay ps)" \
    [tree_arrivals $bank_tree_delay]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The placement estimate put the long top wires on average layers. The
# fifth run, routed without a repair after this point, had 684 slew misses,
# -248 ps of setup on the reset fan-out to the far stations and -42 ps of
# hold at FF, so slew, setup and hold are repaired on the global routes.
set unit_report $build_dir/$::env(STAGE_OUT)_units.txt
file delete $unit_report
report_top_units $unit_report "global route, before repair"

unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 320 [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

global_route -start_incremental
repeaters_to_mouths
legalize_in_fences
global_route -end_incremental -resistance_aware -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $build_dir/$::env(STAGE_OUT)_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 20 -skip_buffer_removal

set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells

global_route -start_incremental
legalize_in_fences
global_route -end_incremental -resistance_aware -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $build_dir/$::env(STAGE_OUT)_congestion_timing.rpt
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
report_top_units $unit_report "global route, repaired"
source $flow_dir/common/timing_report.tcl
puts [exec cat $unit_report]
