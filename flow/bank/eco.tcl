# ============================================================================
# eco.tcl
# Slew, setup and hold repair on the routed bank
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE_OUT)

read_db $build_dir/$::env(STAGE_IN).odb
set corners {SS FF}
source $flow_dir/common/libraries.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
set_propagated_clock [all_clocks]
source $flow_dir/bank/wires.tcl
set_thread_count $::env(NUM_CORES)

if {![grt::have_routes]} {
    error "eco.tcl: $::env(STAGE_IN).odb holds no global route"
}

foreach scene $corners {
    read_spef -corner $scene $::env(ECO_SPEF)
}
puts "eco.tcl: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance

# ----------------------------------------------------------------------------
# Layout before the edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc inst_place {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

set old_places [dict create]
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [inst_place $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The extracted parasitics stay on every net the repair leaves alone, and
# nets that it edits are estimated from Steiner trees. The guides kept in
# the routed database reach only some pins of a few nets, so buffering on
# global routes (RSZ-0074) and merging two nets' routes where a buffer is
# removed (GRT-0703) both stop the repair.
est::set_parasitics_src placement
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.15
global_route -start_incremental

# A feedthrough crosses the bank in one wire, which the estimate after an
# edit reads at the average RC of M3 to M6, well below the extracted wire's.
# A repeater is put in at every 100 um of wire instead.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100

repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose

# The margin covers the flat slice, as at the repair after the tree.
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose

puts "eco.tcl: after repair, estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells the repair left as they were are locked, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_places $name]
            && [dict get $old_places $name] eq [inst_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

global_route -end_incremental

# Rerouting only the edited nets stopped the detailed router ten minutes in
# (DRT-1231), at a pin without access point on a net the repair had not
# touched. Every wire is cleared and the guides are kept, so the router
# starts afresh on the edited layout. They are cleared after the incremental
# global route, which otherwise ran for over ten minutes.
set edited_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne [inst_place $inst]} {
        incr edited_cells
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco.tcl: $edited_cells cells new, resized or moved"

write_db $build_dir/$stage.odb
