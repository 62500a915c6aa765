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

# ----------------------------------------------------------------------------
# Round settings
# ----------------------------------------------------------------------------

proc eco_option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set setup_margin       [eco_option ECO_SETUP_MARGIN 5]
set feedthrough_slack  [eco_option ECO_FEEDTHROUGH_SLACK {}]
set reroute            [eco_option ECO_REROUTE all]
set wire_rc            [eco_option ECO_WIRE_RC {}]

# A later round estimates edited nets at the extracted wires' own RC per
# micron, which coupling puts above the layer average of wires.tcl.
if {$wire_rc ne ""} {
    set_wire_rc -signal -resistance [lindex $wire_rc 0] -capacitance [lindex $wire_rc 1]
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

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set old_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set old_nets [$net getName] [net_pins $net]
    }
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
if {$reroute eq "all"} {
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Feedthrough chains
# ----------------------------------------------------------------------------

# A feedthrough is a chain of buffers from an input port to the output port
# across the bank. The first repair left its first buffer near the middle,
# so the port's own driver pulled the long wire to it. Each chain with
# setup slack below ECO_FEEDTHROUGH_SLACK gets its buffers spread evenly
# from pin to pin, with the first next to the input pin. A spot on an SRAM
# moves to the nearer edge of that SRAM.
proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers from the output end back to the input, or nothing if the path
# holds anything else or branches.
proc feedthrough_chain {output} {
    set net [$output getNet]
    set chain {}
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set driver [chain_driver $net]
        if {$driver eq ""} {
            set input [lindex [$net getBTerms] 0]
            if {[$input getIoType] eq "INPUT" && [llength $chain] > 0} {
                return [list $input $chain]
            }
            return {}
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc term_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge_gap [expr {round(1.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Spot beside the pin, inside the core and off every SRAM.
proc clear_spot {x y toward} {
    global macro_boxes edge_gap
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $edge_gap && $x <= $x1 + $edge_gap && $y >= $y0 && $y <= $y1} {
            if {$toward ne ""} {
                set x [expr {$toward > $x ? $x1 + $edge_gap : $x0 - $edge_gap}]
            } elseif {$x - $x0 < $x1 - $x} {
                set x [expr {$x0 - $edge_gap}]
            } else {
                set x [expr {$x1 + $edge_gap}]
            }
        }
    }
    return $x
}

proc pin_spot {bterm other_x} {
    global core edge_gap
    lassign [term_center $bterm] x y
    set x [expr {max([$core xMin] + $edge_gap, min([$core xMax] - $edge_gap, $x))}]
    return [list [clear_spot $x $y $other_x] $y]
}

set chain_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set strong_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set chains_placed 0
set chain_moves 0
if {$feedthrough_slack ne ""} {
    foreach output [$block getBTerms] {
        if {[$output getIoType] ne "OUTPUT"} {
            continue
        }
        set slack [get_property [get_ports [$output getName]] slack_max]
        if {$slack eq "" || $slack >= $feedthrough_slack} {
            continue
        }
        set found [feedthrough_chain $output]
        if {$found eq ""} {
            continue
        }
        lassign $found input chain
        set chain [lreverse $chain]
        set count [llength $chain]
        lassign [term_center $output] out_x
        lassign [term_center $input] in_x
        lassign [pin_spot $input $out_x] x0 y0
        lassign [pin_spot $output $in_x] x1 y1
        for {set i 0} {$i < $count} {incr i} {
            set inst [lindex $chain $i]
            set fraction [expr {$count == 1 ? 0.0 : double($i) / ($count - 1)}]
            set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
            set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
            if {$i > 0 && $i < $count - 1} {
                set x [clear_spot $x $y {}]
            }
            if {$i < $count - 1 && [[$inst getMaster] getName] ni $strong_buffers} {
                $inst swapMaster $chain_buffer
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            lassign [$inst getLocation] old_x old_y
            set new_x [expr {$x - $width / 2}]
            set new_y [expr {$y - $height / 2}]
            if {abs($new_x - $old_x) + abs($new_y - $old_y) > 3 * $dbu} {
                $inst setLocation $new_x $new_y
                incr chain_moves
            }
            if {[inst_place $inst] ne [dict get $old_places [$inst getName]]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
        incr chains_placed
    }
}
puts "eco.tcl: $chains_placed feedthrough chains spread, $chain_moves buffers moved"

# The moved chains keep their extracted parasitics in this session, so
# they are left out of the repair below (dont-touch) and timed only after
# the route. Their wires are cleared at once. The database then no longer
# counts as routed, and repair_timing keeps to the Steiner estimate instead
# of switching to global routes.

# A feedthrough crosses the bank in one wire, which the estimate after an
# edit reads at the average RC of M3 to M6, well below the extracted wire's.
# A repeater is put in at every 100 um of wire instead.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# The margin covers the flat slice, as at the repair after the tree.
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose

puts "eco.tcl: after repair, estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The chains' dont-touch flags go first, because the placer cannot move a
# dont-touch cell. Cells the repair left as they were are locked, so only
# new, resized and moved cells move.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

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

if {$reroute eq "all"} {
    global_route -end_incremental
}

# Rerouting only the edited nets stopped the detailed router ten minutes in
# (DRT-1231), at a pin without access point on a net the repair had not
# touched. With ECO_REROUTE=all every wire is cleared and the guides are
# kept, so the router starts afresh on the edited layout. They are cleared
# after the incremental global route, which otherwise ran for over ten
# minutes. ECO_REROUTE=edited clears only nets whose pins changed and nets
# on new, resized or moved cells. Their guides then come from guides.tcl,
# and droute.tcl clears more wires where the router stops.
set edited_cells 0
set edited_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne [inst_place $inst]} {
        incr edited_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set edited_nets [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $old_nets $name]
            || [dict get $old_nets $name] ne [net_pins $net])} {
        dict set edited_nets $name 1
    }
}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {$reroute eq "all" || [dict exists $edited_nets [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco.tcl: $edited_cells cells new, resized or moved"
puts "eco.tcl: [dict size $edited_nets] nets edited, $cleared wires cleared"

write_db $build_dir/$stage.odb
