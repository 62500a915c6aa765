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

proc inst_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    return $nets
}

set old_places [dict create]
set old_nets [dict create]
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [inst_place $inst]
    dict set old_nets [$inst getName] [inst_nets $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Extracted parasitics stay on every net the repair leaves alone, and the
# nets it edits are estimated from Steiner trees at the layer values of
# wires.tcl. The guides kept in a routed database reach only some pins of a
# few nets, so buffering on global routes stops the repair (RSZ-0074).
est::set_parasitics_src placement
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.15
global_route -start_incremental

# Margins of setup and hold cover the difference between the estimate of an
# edited net and its extraction after the route, and hold keeps 5 ps more
# for the flat slice, as at the repair after the tree.
set setup_margin 10
set hold_margin  8

repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# Functional and shift hold in one pass. With scan_en and test_mode free,
# every D and SI path and every clock gate is timed at FF.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

puts "eco.tcl: after repair, edited nets estimated"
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

# Only the nets of new, resized or moved cells and of rewired pins lose
# their wires. Every other net keeps its detailed route. The new guides
# assign layers by resistance, as the bank's global route does.
global_route -end_incremental -resistance_aware

set edited_cells 0
set edited_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne [inst_place $inst]
            || [dict get $old_nets $name] ne [inst_nets $inst]} {
        incr edited_cells
        foreach net_name [inst_nets $inst] { dict set edited_nets $net_name 1 }
        if {[dict exists $old_nets $name]} {
            foreach net_name [dict get $old_nets $name] { dict set edited_nets $net_name 1 }
        }
    }
}
set cleared 0
foreach net_name [dict keys $edited_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}

# Kept wires beside the edits left SI pins without an access point
# (DRT-1231) in three routes. With ECO_WIRES = all, every signal wire is
# cleared, and the route starts afresh on the incremental guides. With
# only the edited nets cleared, a kept scan enable wire stopped the second
# round's route at an SE pin, and the retry then stalled at about 1,100
# violations, so the scan enable nets are routed again too, as in the
# slice's ECO.
if {[info exists ::env(ECO_WIRES)] && $::env(ECO_WIRES) eq "all"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
} else {
    source $flow_dir/route_retry.tcl
    incr cleared [clear_scan_enable_wires]
}
puts "eco.tcl: $edited_cells cells new, resized, moved or rewired, $cleared wires cleared"

write_db $build_dir/$stage.odb
