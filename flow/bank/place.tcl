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
# Pin channels
# ----------------------------------------------------------------------------

# Left free, the placer filled the pin channels with pending-key and lookup
# logic, whose nets then crossed the wall on its few free M6 tracks. Partial
# blockages keep room there for the SRAMs' own drivers and the feedthrough
# buffers only, and thin out the channel feet, where the SRAM nets turn down
# into the band. They are removed after global placement, so that repair and
# hold buffers can still use the channels.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set wall_bottom [$core yMax]
set wall_edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    set wall_bottom [expr {min($wall_bottom, [$box yMin])}]
    lappend wall_edges [list [$box xMin] [$box xMax]]
}
set wall_edges [lsort -integer -index 0 -unique $wall_edges]

set channel_density 20
set foot_density    50
set foot_height     [expr {round(8.64 * $units)}]
set foot_margin     [expr {round(4.0 * $units)}]
set channel_blockages {}
foreach left [lrange $wall_edges 0 end-1] right [lrange $wall_edges 1 end] {
    set channel_left [lindex $left 1]
    set channel_right [lindex $right 0]
    if {$channel_right - $channel_left < $units} continue
    lappend channel_blockages [create_blockage -max_density $channel_density -region [list \
        [expr {double($channel_left) / $units}] [expr {double($wall_bottom) / $units}] \
        [expr {double($channel_right) / $units}] [expr {double([$core yMax]) / $units}]]]
    lappend channel_blockages [create_blockage -max_density $foot_density -region [list \
        [expr {double($channel_left - $foot_margin) / $units}] \
        [expr {double($wall_bottom - $foot_height) / $units}] \
        [expr {double($channel_right + $foot_margin) / $units}] \
        [expr {double($wall_bottom) / $units}]]]
}
puts "place.tcl: [llength $channel_blockages] channel blockages"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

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
source $flow_dir/bank/feedthrough.tcl

# The slew margin covers routed trees that extract slower than their Steiner
# estimate, such as the key compare's fanout under the SRAM wall.
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_timing -setup -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0

# The evict unit's wide multiplexers, legalized side by side, left pins that
# the router could not reach: the route of the bank of 83ff4d8 stood at 34
# violations from its fifteenth pass on, at 14 minutes a pass, all between
# x 65 and 75 um and y 30 and 35 um among its AO22, AO221, OAI22 and OR4
# cells (shorts and end-of-line spacing on M2 to M4). Each such cell of the
# evict unit keeps a site free on either side.
set padded 0
foreach inst [$block getInsts] {
    if {![string match u_evict/* [$inst getName]]} continue
    if {[regexp {^(AO22|AO221|AO222|OAI22|OR4|OR5)x} [[$inst getMaster] getName]]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
puts "place.tcl: $padded multiplexer cells of the evict unit keep a site free on either side"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
source $flow_dir/common/timing_report.tcl
