# ============================================================================
# fences.tcl
# New cells into the fences, lane repeaters past the west mouth, legalization
# ============================================================================

# Repair and clock buffers join no group, so the legalizer would push them
# out of every fence. Each joins the region that it stands in, or over a
# bank the nearest one by x. Those in the central channel between two banks
# stay there. A buffer in the west region level with the central channel
# once stayed unfenced too, and the legalizer then pushed it into the
# channel's mouth (840 hold buffers on the request inputs).
proc join_fences {} {
    set block [ord::get_db_block]
    set central [list [[[$block findInst u_bank4] getBBox] yMax] [[[$block findInst u_bank0] getBBox] yMin]]
    set joined {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set nearest ""
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $region
                set best $distance
            }
        }
        if {$best > 0 && $y >= [lindex $central 0] && $y < [lindex $central 1]} continue
        [lindex [$nearest getGroups] 0] addInst $inst
        dict incr joined [$nearest getName]
    }
    puts "fences.tcl: new cells joined by region: $joined"
}

# The legalizer moves a cell only so far, less than a bank's width, so every
# fenced cell that stands outside its fence is first moved to its edge.
proc move_into_fences {} {
    set block [ord::get_db_block]
    set moved 0
    foreach group [$block getGroups] {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        foreach inst [$group getInsts] {
            if {[$inst isFixed]} continue
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set inside [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            if {$inside != $x} {
                $inst setLocation $inside $y
                incr moved
            }
        }
    }
    puts "fences.tcl: $moved fenced cells moved into their fence"
}

proc legalize_in_fences {} {
    repeaters_past_west_mouth
    join_fences
    set_placement_padding -global -left 0 -right 0
    move_into_fences
    repeaters_past_west_mouth
    detailed_placement -max_displacement {1000 400}
    check_placement -verbose
}

# The lookup lanes leave the west region through the mouth of the central
# channel, beside the south-west corner of bank 0. Their repair buffers and
# inverters stood by their drivers in the west region, so a lane bit whose
# fan-out to the banks was split crossed the mouth on two or more nets: 518
# nets over its 11.9 um at the placement-stage global route of the slice
# trial, 396 of them driven from the west region by a repeater whose loads
# all stand east of the mouth. A repeater bound for the west fence that
# drives no port and only cells and bank pins east of the mouth moves into
# the channel, at the mean x of its loads as far as the channel under bank
# 0 and 4 reaches and as level with its old place as the channel's rows
# allow, and leaves the fence, so that each bit crosses the mouth once.
# Bound for the west fence are its members, and cells without a fence west
# of the mouth, or over the west half of bank 0 or 4, which join_fences
# would give to the west region (a repair buffer over bank 4 did). That
# guess missed 2 repeaters of 511 at placement, so the step runs again once
# every cell has its fence, before legalization.
proc bound_west {inst mouth middle south north} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [expr {[[$group getRegion] getName] eq "west"}]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $mouth} {
        return 1
    }
    if {$y >= $south && $y < $north} {
        return 0
    }
    return [expr {$x < $middle}]
}

proc repeaters_past_west_mouth {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bank0 [[$block findInst u_bank0] getBBox]
    set mouth [$bank0 xMin]
    set middle [expr {([$bank0 xMin] + [$bank0 xMax]) / 2}]
    set south [[[$block findInst u_bank4] getBBox] yMax]
    set north [$bank0 yMin]
    set low ""
    set high ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $mouth || [$box xMax] <= $mouth} continue
        if {[$box yMin] < $south || [$box yMax] > $north} continue
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    if {$low eq ""} {
        error "fences.tcl: no row runs through the west mouth of the central channel"
    }
    set margin [expr {round(0.5 * $units)}]
    set moved 0
    set round_moved 1
    # A repeater that drives another one bound west qualifies once that one
    # has moved, so the search repeats until nothing moves.
    while {$round_moved > 0} {
        set round_moved 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            if {[regexp {^clk} [$inst getName]]} continue
            if {![bound_west $inst $mouth $middle $south $north]} continue
            set output ""
            set clocked 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getSigType] ne "SIGNAL"} { set clocked 1 }
                if {[$iterm isOutputSignal]} { set output $net }
            }
            if {$output eq "" || $clocked} continue
            if {[llength [$output getBTerms]] > 0} continue
            set loads 0
            set west 0
            set load_x 0.0
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    lassign [$iterm getAvgXY] found x y
                    if {!$found || $x < $mouth + $margin} { set west 1 }
                } else {
                    if {[bound_west $load $mouth $middle $south $north]} { set west 1 }
                    set load_box [$load getBBox]
                    set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
                }
                set load_x [expr {$load_x + $x}]
            }
            if {$loads == 0 || $west} continue
            # At the mean x of its loads, within the channel under bank 0
            # and 4: moved all to the mouth, the 511 repeaters overflowed
            # 33 gcell edges of the channel just east of it (439 in all)
            # at the global route of the clocked slice.
            set height [$master getHeight]
            set x [expr {round(min(max($load_x / $loads, $mouth + 2 * $margin), \
                [$bank0 xMax] - 2 * $margin - [$master getWidth]))}]
            set y [expr {min(max([[$inst getBBox] yMin], $low), $high - $height)}]
            $inst setLocation $x $y
            set group [$inst getGroup]
            if {$group ne "NULL"} {
                $group removeInst $inst
            }
            incr moved
            incr round_moved
        }
    }
    puts "fences.tcl: $moved repeaters moved past the west mouth of the central channel"
}
