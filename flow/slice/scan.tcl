# ============================================================================
# scan.tcl
# Top-level scan swap and chains by clock domain
# ============================================================================

# Sourced in the placement session. The top's flops are swapped before
# global placement and stitched after it, clk and hclk flops on chains of
# their own, so no lock-up latch is needed. Synchronizer flops stay plain
# and off the chains.

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
        set name [$inst getName]
        if {[string match *u_sync* $name] || [string match *u_reset_sync* $name]} {
            incr kept
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
        incr swapped
    }
    global_connect
    puts "scan.tcl: $swapped flops swapped, $kept synchronizer flops kept"
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------

# The port behind a clock pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# One chain through the given flops, region by region from west to east.
# Within a region it runs in bands of 5.4 um, and each region is walked in
# the opposite vertical direction to the one before, so the hop between two
# regions stays at one end of the slice. SDFH has only QN, so the chain
# inverts at every flop.
proc stitch_chain {flops port_in port_out} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set band_height [expr {round(5.4 * $units)}]
    set top_band [expr {[[$block getDieArea] yMax] / $band_height}]
    set region_order {west channel1 channel2 channel3 east}

    set keys {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set group [$inst getGroup]
        set region [lsearch $region_order [expr {$group eq "NULL" ? "west" : [$group getName]}]]
        set band [expr {$y / $band_height}]
        if {$region % 2} {
            set band [expr {$top_band - $band}]
        }
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keys [list $region $band $key $inst]
    }
    set keys [lsort -integer -index 2 $keys]
    set keys [lsort -integer -index 1 $keys]
    set keys [lsort -integer -index 0 $keys]

    set input [$block findBTerm $port_in]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $port_in]
        $input connect $previous
    }

    # Synthesis ties the port low, at times through a buffer. That logic is
    # removed back to the tie cell, since a net left behind keeps the port's
    # name and the written netlist then drives the port twice.
    set output [$block findBTerm $port_out]
    set old_out [$output getNet]
    if {$old_out ne "NULL"} {
        $output disconnect
    }
    while {$old_out ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$old_out getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$old_out getBTerms]] > 0} break
        set next NULL
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} break
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_out
        set old_out $next
    }

    foreach entry $keys {
        set inst [lindex $entry 3]
        [$inst findITerm SI] connect $previous
        set flop_out [$inst findITerm QN]
        if {[$flop_out getNet] eq "NULL"} {
            set net [odb::dbNet_create $block scan_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]]
            $flop_out connect $net
        }
        set previous [$flop_out getNet]
    }
    $output connect $previous
    puts "scan.tcl: [llength $keys] flops from $port_in to $port_out"
}

proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set domains {clk {} hclk {}}
    set other {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        if {[dict exists $domains $source]} {
            dict lappend domains $source $inst
        } else {
            lappend other [$inst getName]
        }
    }
    if {[llength $other]} {
        error "scan.tcl: [llength $other] scan flops have no clock port, first [lindex $other 0]"
    }
    stitch_chain [dict get $domains clk] {scan_in[8]} {scan_out[8]}
    stitch_chain [dict get $domains hclk] {scan_in[9]} {scan_out[9]}
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf
# ----------------------------------------------------------------------------

# Once the tree is built, flops on one leaf net of the tree share a clock
# edge, while neighbours on different leaves can be 100 ps or more apart,
# which broke the hold check of 18,692 scan hops. The clk chain is then
# stitched again leaf by leaf: leaves in their region by the snake order of
# their centre, and flops within a leaf by location, so most hops stay
# within one leaf. The buffers that the old hops leave without a load are
# removed.
proc restitch_by_leaf {port_in port_out} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set band_height [expr {round(5.4 * $units)}]
    set top_band [expr {[[$block getDieArea] yMax] / $band_height}]
    set region_order {west channel1 channel2 channel3 east}

    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    set keys {}
    dict for {leaf flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $flops]}]
        set y [expr {$sum_y / [llength $flops]}]
        set group [[lindex $flops 0] getGroup]
        set region [lsearch $region_order [expr {$group eq "NULL" ? "west" : [$group getName]}]]
        set band [expr {$y / $band_height}]
        if {$region % 2} {
            set band [expr {$top_band - $band}]
        }
        lappend keys [list $region $band [expr {$band % 2 ? -$x : $x}] $flops]
    }
    set keys [lsort -integer -index 2 $keys]
    set keys [lsort -integer -index 1 $keys]
    set keys [lsort -integer -index 0 $keys]

    set order {}
    foreach key $keys {
        set flops {}
        foreach inst [lindex $key 3] {
            lassign [$inst getLocation] x y
            lappend flops [list [expr {$y / $band_height}] $x $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
            lappend order [lindex $entry 2]
        }
    }

    set old_nets {}
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
    }
    set output [$block findBTerm $port_out]
    lappend old_nets [$output getNet]
    $output disconnect

    set previous [[$block findBTerm $port_in] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $output connect $previous

    # Buffers left without a load, and the chains of them behind.
    set removed 0
    set pending [lsort -unique $old_nets]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            if {[llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || $driver eq ""} continue
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input_net ne "NULL"} {
                lappend next $input_net
            }
        }
        set pending [lsort -unique $next]
    }
    puts "scan.tcl: [llength $order] clk flops on [dict size $leaves] leaves restitched, $removed idle buffers removed"
}
