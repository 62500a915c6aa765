# ============================================================================
# eco.tcl
# Slew, setup and hold repair on the routed slice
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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed wires' parasitics come from a session of their own. Extraction
# here dropped the router's patches from the database that this stage
# writes, and its route then stood at 758,043 violations a tenth into the
# first pass (slice_eco_route).
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
puts "eco.tcl: routed, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc inst_place {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

set old_places [dict create]
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [inst_place $inst]
}

# Nets the repair leaves alone keep their extracted parasitics, and edited
# nets are estimated on Steiner trees with the fitted wire figures.
if {![grt::have_routes]} {
    error "eco.tcl: $::env(STAGE_IN).odb holds no global route"
}
est::set_parasitics_src placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.05
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------

# Against extraction, the placement estimate that the tree was balanced on
# reads the header stations and the fill distribution 20 to 30 ps later
# than the west units (slice_clock_estimate), so once routed those port
# registers come early against the mean of all registers, which the port
# budgets count from. A leaf net that clocks a port register more than 36
# ps before that mean (the limit is 42) gets one more tree buffer beside its
# driver, so that all its loads move together. Moving only the early loads
# to a buffer of their own made the lighter leaf faster, and the loads left
# on it came early in their place. Arrivals are late ones at SS, so they are
# divided by the late derate to compare with the middle of the early and
# late arrival.
proc functional_ports {ports} {
    set kept {}
    foreach port $ports {
        if {![regexp {^(clk|hclk|rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_full_name $port]]} {
            lappend kept $port
        }
    }
    return $kept
}

proc late_clock {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {$arrival eq "" ? "" : $arrival / 1.05}]
}

proc register_clock_mean {} {
    set values {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [late_clock $pin]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc port_register_clocks {} {
    set registers [dict create]
    foreach cell [all_registers -cells -clock clk] {
        dict set registers [get_full_name $cell] 1
    }
    set pins [concat \
        [get_fanout -from [functional_ports [all_inputs]] -endpoints_only -flat] \
        [get_fanin -to [functional_ports [all_outputs]] -startpoints_only -flat]]
    set clocks [dict create]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![dict exists $registers [get_full_name $cell]]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} continue
        set arrival [late_clock $clock_pin]
        if {$arrival eq ""} continue
        dict set clocks [get_full_name $clock_pin] $arrival
    }
    return $clocks
}

proc report_port_clocks {title} {
    set mean [register_clock_mean]
    set clocks [port_register_clocks]
    set values [dict values $clocks]
    puts [format "eco.tcl: %s, register mean %.1f ps, %d port registers at %+.1f to %+.1f ps" $title \
        $mean [llength $values] [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    return [list $mean $clocks]
}

lassign [report_port_clocks "clock at SS"] register_mean port_clocks
set early_leaves [dict create]
dict for {pin arrival} $port_clocks {
    if {$arrival > $register_mean - 36.0} continue
    dict set early_leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
}
set port_buffers 0
foreach leaf [dict keys $early_leaves] {
    set net [get_nets $leaf]
    set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects $net -filter "direction == output"] 0] instance]]
    lassign [$driver getLocation] x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name clkport_$port_buffers -net_name clkport_${port_buffers}_net
    incr port_buffers
}
puts "eco.tcl: $port_buffers leaf nets with early port registers buffered"
lassign [report_port_clocks "clock at SS with the port buffers"] register_mean port_clocks
dict for {pin arrival} $port_clocks {
    if {$arrival < $register_mean - 36.0} {
        puts [format "eco.tcl:   still early: %s %+.1f ps" $pin [expr {$arrival - $register_mean}]]
    }
}

# ----------------------------------------------------------------------------
# Bank scan outputs
# ----------------------------------------------------------------------------

# In func mode each chain port has an output budget of 30% of the period,
# and the path from a bank's clock pin through its last scan flop to the
# port met it within a few picoseconds: a bank's scan_out is a weak output
# (636 ps from the clock pin at 23 fF in the bank's SS view, 580 ps at 1.4
# fF), and it drove the whole wire to the first repeater, from the bank's
# edge at the central channel. Each bank's scan_out gets a BUFx16f in the
# central channel at its pin, which then drives that wire.
set central_y [expr {([[[$block findInst u_bank4] getBBox] yMax] + [[[$block findInst u_bank0] getBBox] yMin]) / 2}]
set scan_buffers 0
for {set bank 0} {$bank < 8} {incr bank} {
    set pin [get_pins u_bank$bank/scan_out]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
        error "eco.tcl: u_bank$bank/scan_out drives no cell input"
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $loads \
        -location [list [expr {$x / double($units)}] [expr {$central_y / double($units)}]] \
        -buffer_name scanport_$bank -net_name scanport_${bank}_net
    incr scan_buffers
}
puts "eco.tcl: $scan_buffers bank scan outputs buffered at their pins"
report_checks -path_delay max -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7]}] -group_path_count 8 -format end

unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 320 [current_design]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin 5 -repair_tns 50 -skip_buffer_removal

set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells

# ----------------------------------------------------------------------------
# Hold by cell input
# ----------------------------------------------------------------------------

# Hold at the request input registers. The input delays count from the
# register nearest the mean clock arrival, with no common clock path, so
# the derates leave a window only tens of picoseconds wide between setup
# at SS and hold at FF on those paths. Most request inputs drive one
# register and the key hash from the same input buffer, and the hash bounds
# that buffer's setup slack, so the stock hold repair puts its delay on a
# net whose other loads have no setup slack, or not at all. On each path
# that misses hold, this step delays one cell input: the one with the most
# setup slack through it, the register's own data pin included, so that
# the delay reaches only the paths through that input, and only where that
# slack leaves room for the cell at SS. A request input register's data pin
# has over 300 ps of setup slack at SS. Where the slack leaves room for it
# (setup_room plus hold_room), the delay is a hold cell (HB4xp67, 75 ps at
# SS and 38 ps at FF in the library at a light load), else a BUFx2 (32 and
# 17 ps), since near the input buffers the setup slack is only tens of
# picoseconds (slice_input_hold). A bank's input pin is no candidate: its
# feedthrough paths reach the header stations, and a buffer there drove
# the wire back to the register across the channel.
proc delay_input_pin {pin cell name} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name $name -net_name ${name}_net
}

proc repair_hold_by_pins {margin setup_room hold_room max_per_end label} {
    set hold_cell HB4xp67_ASAP7_75t_R
    set buffer_cell BUFx2_ASAP7_75t_R
    set inserted 0
    set hold_cells 0
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $margin]
    set end_pins {}
    foreach end $ends {
        lappend end_pins [$end pin]
    }
    set left 0
    set worst_left ""
    foreach end_pin $end_pins {
        for {set step 0} {$step < $max_per_end} {incr step} {
            set end [lindex [find_timing_paths -path_delay min -to $end_pin \
                -group_path_count 1 -endpoint_path_count 1] 0]
            if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $margin} break
            set best ""
            set best_slack $setup_room
            foreach pin [[$end path] pins] {
                if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
                if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack > $best_slack} {
                    set best $pin
                    set best_slack $slack
                }
            }
            if {$best eq ""} break
            if {$best_slack > $setup_room + $hold_room} {
                delay_input_pin $best $hold_cell ${label}_$inserted
                incr hold_cells
            } else {
                delay_input_pin $best $buffer_cell ${label}_$inserted
            }
            incr inserted
        }
        set end [lindex [find_timing_paths -path_delay min -to $end_pin \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end ne "" && [sta::time_sta_ui [$end slack]] < $margin} {
            incr left
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst_left eq "" || $slack < $worst_left} {
                set worst_left $slack
            }
        }
    }
    puts "eco.tcl: $label: [llength $end_pins] ends under $margin ps, $inserted cells ($hold_cells hold cells), $left left[expr {$left ? [format {, worst %.1f ps} $worst_left] : {}}]"
    return $inserted
}

repair_hold_by_pins 10 35 130 6 pin_hold
set_case_analysis 1 [get_ports scan_en]
repair_hold_by_pins 10 35 130 6 pin_hold_shift
set_case_analysis 0 [get_ports scan_en]

puts "eco.tcl: repaired, edited nets estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells the repair left as they were are locked, so only new and resized
# cells move.
proc legalize_new_cells {} {
    global block old_places
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_places $name]
                && [dict get $old_places $name] eq [inst_place $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize_in_fences
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize_new_cells

# Slew on the legalized cells
# The repair places a buffer where the net's tree wants it, and one that
# lands over a bank or in a full row moves to the nearest free site, so its
# nets grow longer than the repair counted. The slice's sign-off found 199
# pins over the 320 ps limit after the ECO, up to 467 ps, on nets that the
# repair had left under it (full_run9). Slew is read again on the moved
# cells and repaired once more, with 20% margin for the route.
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco.tcl: [sta::max_slew_violation_count] pins over the slew limit after legalization"
repair_design -slew_margin 20 -cap_margin 10
legalize_new_cells
puts "eco.tcl: [sta::max_slew_violation_count] pins over the slew limit after the second repair"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_connect

# ----------------------------------------------------------------------------
# Wires of the edited nets
# ----------------------------------------------------------------------------

# Every net with a new, resized or moved cell gets a new guide and loses its
# wire, and the next stage routes those nets with the rest of the route
# kept. The wires go after the incremental global route, which ran for over
# ten minutes with them cleared first.
global_route -end_incremental -resistance_aware -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $build_dir/$::env(STAGE_OUT)_congestion.rpt

set edited_nets 0
set edited_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_places $name] && [dict get $old_places $name] eq [inst_place $inst]} continue
    incr edited_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr edited_nets
    }
}
puts "eco.tcl: $edited_cells cells new, resized or moved, $edited_nets nets to route again"

# The scan enable nets are routed again too, since a kept scan enable wire
# stopped the route at the third pass (route_retry.tcl).
source $flow_dir/route_retry.tcl
clear_scan_enable_wires

write_db $build_dir/$::env(STAGE_OUT).odb
