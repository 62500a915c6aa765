# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

# CHECK_DB=DATABASE CHECK_LEVEL=bank|slice openroad -exit -no_init scripts/check_floorplan.tcl
# Exits with 1 on any miss, and lists every miss.

set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(CHECK_DB)
set level $::env(CHECK_LEVEL)
if {$level ni {bank slice}} {
    puts "check_floorplan.tcl: CHECK_LEVEL must be bank or slice"
    exit 2
}
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set misses {}
set passes 0

proc miss {text} {
    lappend ::misses $text
}

proc pass {} {
    incr ::passes
}

proc um {value} {
    return [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
    bank  {utilization 0.53 tolerance 0.07 top_layer M6 halo 1.08}
    slice {utilization 0.0  tolerance 1.0  top_layer M7 halo 0.0 west_utilization 0.575}
}
set target [dict get $targets $level]
set halo [expr {round([dict get $target halo] * $units)}]

set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} {
    miss [format "utilization %.3f, target %.2f +- %.2f" $utilization \
        [dict get $target utilization] [dict get $target tolerance]]
} else {
    pass
}

# ----------------------------------------------------------------------------
# Macros: inside the core, halos clear, orientation
# ----------------------------------------------------------------------------

foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "macro $name lies outside the core"
    } else {
        pass
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro $name is not fixed ([$macro getPlacementStatus])"
    }
}

# No row and no standard cell within the halo of a macro.
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            miss "row [$row getName] lies within the halo of [$macro getName]"
            break
        }
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cbox [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cbox xMin] < [$box xMax] + $halo && [$cbox xMax] > [$box xMin] - $halo &&
            [$cbox yMin] < [$box yMax] + $halo && [$cbox yMax] > [$box yMin] - $halo} {
            dict incr intruders [$macro getName]
        }
    }
}
dict for {name count} $intruders {
    miss "$count cells lie within the halo of $name"
}
if {![dict size $intruders]} {
    pass
}

if {$level eq "bank"} {
    # The wall: six columns flush with the core's north edge, alternating MY
    # and R0 from the west, so each pair's pins face its shared channel. The
    # context SRAM sits at the west end under the wall, mirrored.
    set wall {}
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        if {$master eq "fakeregfile_64x64"} {
            if {[$macro getOrient] ne "MY"} {
                miss "context SRAM [$macro getName] is [$macro getOrient], planned MY"
            } elseif {[[$macro getBBox] xMin] != [$core xMin]} {
                miss "context SRAM [$macro getName] is not at the core's west edge"
            } else {
                pass
            }
            continue
        }
        lappend wall [list [[$macro getBBox] xMin] [[$macro getBBox] yMax] $macro]
    }
    set column 0
    set last_x ""
    foreach entry [lsort -integer -index 0 $wall] {
        lassign $entry x top macro
        if {$x ne $last_x} {
            set planned [expr {$column % 2 ? "R0" : "MY"}]
            incr column
            set last_x $x
        }
        if {[$macro getOrient] ne $planned} {
            miss "SRAM [$macro getName] is [$macro getOrient], planned $planned"
        } else {
            pass
        }
        set column_top 0
        foreach other $wall {
            if {[lindex $other 0] == $x} {
                set column_top [expr {max($column_top, [lindex $other 1])}]
            }
        }
        if {$column_top != [$core yMax]} {
            miss "SRAM column at x [um $x] is not flush with the core's north edge"
        }
    }
    if {$column != 6} {
        miss "the SRAM wall has $column columns, planned 6"
    }
}

# ----------------------------------------------------------------------------
# Pins: edge and layer
# ----------------------------------------------------------------------------

proc pin_edge {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc bank_pin_plan {name} {
    if {[regexp {^(hd|pl|cf|mc|ec|fb|ed|fc|rl|rc)_w} $name] || [regexp {^o[me]_} $name]} {
        return {west {M4 M6}}
    }
    if {[regexp {^(hd|pl|cf|mc|ec|fb|ed|fc|rl|rc)_e} $name]} {
        return {east {M4 M6}}
    }
    return {south {M5}}
}

proc slice_pin_plan {name} {
    if {[regexp {^(req[01]_|rsp[01]_|hdr_in_)} $name]} { return {west {M4 M6}} }
    if {[regexp {^(hdr_out_|miss_|fill_|evict_)} $name]} { return {east {M4 M6}} }
    return {north {M5 M7}}
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order [dict get $target top_layer]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [${level}_pin_plan $name] edge layers
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set placed 1
            set layer [[$box getTechLayer] getName]
            if {[pin_edge $box] ne $edge} {
                miss "pin $name is on the [pin_edge $box] edge, planned $edge"
            } elseif {$layer ni $layers} {
                miss "pin $name is on $layer, planned [join $layers { or }]"
            } else {
                pass
            }
        }
    }
    if {!$placed} {
        miss "pin $name is not placed"
    }
}

# Feedthrough pairs of the bank face each other, so the next bank meets them
# straight across the channel.
if {$level eq "bank"} {
    proc pin_y {name} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { return "" }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                return [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        return ""
    }
    set unaligned 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(hd|pl|cf|mc|ec|fb|ed|fc|rl|rc)_w(.*)$} $name -> bus rest]} continue
        set partner ${bus}_e$rest
        if {[$block findBTerm $partner] eq "NULL"} continue
        if {[pin_y $name] != [pin_y $partner]} { incr unaligned }
    }
    if {$unaligned} {
        miss "$unaligned feedthrough pins are not level with their partner"
    } else {
        pass
    }
}

# ----------------------------------------------------------------------------
# Slice regions
# ----------------------------------------------------------------------------

# Every unit's cells lie in the fence of its own region (east region or
# vertical channel). A cell of no fence lies in the west region, or in the
# central channel, where the lanes' repeaters stand. The west region is held
# to its planned utilization within the bank's tolerance.
if {$level eq "slice"} {
    source $root/flow/slice/regions.tcl
    set north_bottom [[[$block findInst u_bank0] getBBox] yMin]
    set south_top [[[$block findInst u_bank4] getBBox] yMax]
    set regions [dict create west [list [$die xMin] [[[$block findInst u_bank0] getBBox] xMin] 0.0]]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        dict set regions [$region getName] [list [$box xMin] [$box xMax] 0.0]
    }
    if {[lsort [dict keys $regions]] ne {channel1 channel2 channel3 east west}} {
        miss "the slice has regions [lsort [dict keys $regions]], planned west, east and channels 1 to 3"
    }
    set misplaced {}
    set wrong_group 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set found central
        dict for {name span} $regions {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                set found $name
                dict set regions $name [lreplace $span 2 2 [expr {[lindex $span 2] + [um [$master getWidth]] * [um [$master getHeight]]}]]
            }
        }
        if {$found eq "central" && ($y < $south_top || $y > $north_bottom)} {
            set found "a bank outline"
        }
        set group [$inst getGroup]
        set planned [expr {$group eq "NULL" ? "west" : [$group getName]}]
        if {$found ne $planned && !($planned eq "west" && $found eq "central")} {
            dict lappend misplaced $planned [$inst getName]
        }
        # Repair buffers take their net's path, so only synthesized cells are
        # held to their unit's region.
        set leaf [lindex [split [$inst getName] /] end]
        if {[string first / [$inst getName]] > 0 && ![regexp {^(wire|max_cap|max_length|split|rebuffer|load_slew|hold|clone)\d} $leaf]
                && $planned ne [unit_region [$inst getName]]} {
            incr wrong_group
        }
    }
    dict for {planned names} $misplaced {
        miss "[llength $names] cells of $planned lie outside it, first [lindex $names 0]"
    }
    if {$wrong_group} {
        miss "$wrong_group unit cells are fenced outside their unit's region"
    }
    if {![dict size $misplaced] && !$wrong_group} {
        pass
    }
    if {[dict exists $regions west]} {
        lassign [dict get $regions west] x0 x1 area
        set rows 0.0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set overlap [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
            if {$overlap > 0} {
                set rows [expr {$rows + [um $overlap] * [um [$row_box dy]]}]
            }
        }
        set west_utilization [expr {$area / $rows}]
        puts [format "west region utilization %.3f (cells %.0f um2, rows %.0f um2)" $west_utilization $area $rows]
        if {abs($west_utilization - [dict get $target west_utilization]) > 0.07} {
            miss [format "west region utilization %.3f, target %.3f +- 0.07" $west_utilization \
                [dict get $target west_utilization]]
        } else {
            pass
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set config [read [open $root/flow/$level/config.mk]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer]} {
    miss "flow/$level/config.mk sets no MAX_ROUTING_LAYER"
} elseif {$max_layer ne [dict get $target top_layer]} {
    miss "flow/$level/config.mk routes up to $max_layer, planned [dict get $target top_layer]"
} else {
    pass
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[lsearch $layer_order [[$shape getTechLayer] getName]] > $top_index} {
            miss "net [$net getName] is routed above [dict get $target top_layer]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
set open_scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open_scan }
        }
    } elseif {[regexp {^DFF(H|L)Q} $master] && ![string match *sync* [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}
puts "scan flops $scan_flops, plain flops [llength $plain_flops]"
if {[llength $plain_flops]} {
    miss "[llength $plain_flops] flops are not swapped to scan, first [lindex $plain_flops 0]"
} elseif {$scan_flops == 0} {
    miss "no scan flops"
} else {
    pass
}
if {$open_scan} {
    miss "$open_scan scan-enable or scan-in pins are open"
} else {
    pass
}

# ----------------------------------------------------------------------------
# Register copies
# ----------------------------------------------------------------------------

# Each 32-bit group of a pending table's bypass data reads its own copy of
# the table's 16 bypass selects. Synthesis once merged the copies back into
# one register a select, and no simulation can see that.
if {$level eq "bank"} {
    foreach {table planned} {u_pending_key 64 u_pending_state 32} {
        set copies 0
        foreach inst [$block getInsts] {
            if {[string match "$table/g_group*.u_select_copy/*" [$inst getName]]
                && [[$inst getMaster] isSequential]} {
                incr copies
            }
        }
        puts "$table select copies $copies"
        if {$copies != $planned} {
            miss "$table has $copies bypass select copy flops, planned $planned"
        } else {
            pass
        }
    }
}

# The slice drives the payload, configuration and fill broadcasts from a
# second register set in channel 2. Those copies load what their originals
# load, so synthesis could merge them and no simulation would see it.
if {$level eq "slice"} {
    foreach {unit pattern planned} {
        payload       {^u_payload_middle/}                          100
        configuration {^g_config\[[01]\]\.u_config_middle/}         66
        fill          {^u_fill_distribution/u_row(0_|1_|_)middle_}  144
    } {
        set copies 0
        foreach inst [$block getInsts] {
            if {[regexp $pattern [string map {\\ {}} [$inst getName]]]
                && [[$inst getMaster] isSequential]} {
                incr copies
            }
        }
        puts "$unit register copies in channel 2: $copies"
        if {$copies != $planned} {
            miss "the slice has $copies $unit copy flops, planned $planned"
        } else {
            pass
        }
    }
}

# The lookup lanes cross the west mouth of the central channel once a bit: a
# buffer or inverter in the west region whose loads all stand east of the
# mouth (cells, or bank pins beyond half a micron of it) sends a second net
# of the bit through the mouth. The flow moves such repeaters into the
# channel, and each one left is a miss. Clock tree buffers are not counted.
if {$level eq "slice"} {
    set mouth [[[$block findInst u_bank0] getBBox] xMin]
    set margin [expr {round(0.5 * $units)}]
    set west_repeaters 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        if {[regexp {^clk} [$inst getName]] || [[$inst getBBox] xMax] > $mouth} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "SIGNAL"} continue
        if {[llength [$output getBTerms]] > 0} continue
        set loads 0
        set west 0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found || $x < $mouth + $margin} { set west 1 }
            } elseif {[[$load getBBox] xMin] < $mouth} {
                set west 1
            }
        }
        if {$loads > 0 && !$west} {
            incr west_repeaters
            if {$west_repeaters <= 5} {
                miss "[$inst getName] in the west region drives [$output getName] only east of the west mouth"
            }
        }
    }
    puts "west-region repeaters driving only east of the west mouth: $west_repeaters"
    if {$west_repeaters > 5} {
        miss "... and [expr {$west_repeaters - 5}] more repeaters in the west region drive only east of the west mouth"
    } elseif {$west_repeaters == 0} {
        pass
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach text [lrange $misses 0 49] {
    puts "MISS $text"
}
if {[llength $misses] > 50} {
    puts "MISS ... and [expr {[llength $misses] - 50}] more"
}
puts "check_floorplan.tcl: $passes checks passed, [llength $misses] missed"
exit [expr {[llength $misses] ? 1 : 0}]
