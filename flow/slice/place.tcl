# ============================================================================
# place.tcl
# Top-level placement in the end regions and channels
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set bank_views $::env(BANK_VIEWS)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/slice/scan.tcl
swap_scan_flops

source $flow_dir/common/libraries.tcl
read_liberty $bank_views/fsc_bank_$corner.lib
set ::env(SIGNOFF_MODE) func
read_sdc [file dirname $flow_dir]/constraints/fsc_slice.sdc
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow_dir/slice/report.tcl
source $flow_dir/slice/fences.tcl

# The trial views carry the unbuilt bank tree (1.5 to 4.5 ns) into every
# path that starts or ends in a bank. Those paths are cut from repair here
# until a view with a tree stands in, and feedthroughs stay timed.
if {[file tail $bank_views] eq "trial_views"} {
    set_false_path -from [get_pins u_bank*/clk]
    set_false_path -to [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Wire estimates fitted to extraction of the sixth run: the placement
# estimate came within 7 ps of the extracted slack on average, from 62.
source $flow_dir/common/wire_rc.tcl

# At a density of 0.70 the ingress units packed the west region to 83% at
# the central channel's mouth and left its ends near 10%, and the global
# route overflowed there. At 0.55 the peak is 78%.
# The cells beside the 538 request and response pins filled the first
# 10 um of the west edge to 92 to 102%, and the router left its violations
# and shorts there (release run, and 113 of 122 in full_run2). A partial
# blockage at 40% over that strip held them to 36 to 79% and the route to 2
# violations, none at the edge (slice_edge). The legalizer takes a partial
# blockage for a hard one, so it is removed after global placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_low  ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {![regexp {^(req|rsp)[01]_} [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$pin_low eq "" || $y < $pin_low} { set pin_low $y }
            if {$pin_high eq "" || $y > $pin_high} { set pin_high $y }
        }
    }
}
if {$pin_low eq ""} {
    error "place.tcl: no request or response pin on the west edge"
}
set core [$block getCoreArea]
set edge_blockage [odb::dbBlockage_create $block [$core xMin] [expr {$pin_low - 5 * $units}] \
    [expr {[$core xMin] + 10 * $units}] [expr {$pin_high + 5 * $units}]]
$edge_blockage setMaxDensity 40
puts [format "place.tcl: west edge blockage at 40%% from %.1f to %.1f um" \
    [expr {$pin_low / double($units) - 5}] [expr {$pin_high / double($units) + 5}]]

global_placement -routability_driven -density 0.55 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $edge_blockage

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_top_chains
check_setup -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# Synthesis leaves nine tie cells, which fed the bank identifiers and the
# shift inputs that the row ends leave unused across the whole slice. Each
# load gets its own tie cell beside it.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# The new tie cells leave the estimate stale (EST-0104 in repair_design).
estimate_parasitics -placement

# Case analysis holds scan_en and test_mode, and repair_design leaves a
# constant net alone, so they are freed for the electrical repair. The bank
# views give their input pins no slew limit, so a lane net that reaches
# four banks carried 3.4 ns of slew at the far bank: the design limit of
# the cell views stands in for the bank pins here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 320 [current_design]

# Every port but the clocks gets its own buffer beside the pin, as the
# sign-off asks (552 ports met logic directly in the fifth run).
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set unit_report $build_dir/$::env(STAGE_OUT)_units.txt
file delete $unit_report
report_top_units $unit_report "electrical repair"

repair_timing -setup -repair_tns 100
estimate_parasitics -placement

repeaters_past_west_mouth
join_fences
set_placement_padding -global -left 0 -right 0
move_into_fences
repeaters_past_west_mouth
detailed_placement -max_displacement {1000 400}

# Kept for diagnosis when the placement check below fails.
write_db $build_dir/3_place_unchecked.odb
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
report_top_units $unit_report "setup repair, legalized"
source $flow_dir/common/timing_report.tcl
puts [exec cat $unit_report]
