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
    detailed_placement -max_displacement {1000 400}
    check_placement -verbose
}

# The lookup lanes leave the west region through the mouth of the central
# channel, beside the south-west corner of bank 0. Their repair buffers and
# inverters stood by their drivers in the west region, so a lane bit whose
# fan-out to the banks was split crossed the mouth on two or more nets: 520
# nets over its 11.9 um at the placement-stage global route of the slice
# trial, 396 of them driven from the west region by a repeater whose loads
# all stand east of the mouth. A repeater in the west region that drives no
# port and only cells and bank pins east of the mouth moves just inside the
# channel, as level with its old place as the channel's rows allow, and
# leaves the west fence, so that each bit crosses the mouth once.
proc repeaters_past_west_mouth {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set mouth [[[$block findInst u_bank0] getBBox] xMin]
    set south [[[$block findInst u_bank4] getBBox] yMax]
    set north [[[$block findInst u_bank0] getBBox] yMin]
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
    # A repeater that drives another one in the west region qualifies once
    # that one has moved, so the search repeats until nothing moves.
    while {$round_moved > 0} {
        set round_moved 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            set box [$inst getBBox]
            if {[$box xMax] > $mouth} continue
            if {[regexp {^clk} [$inst getName]]} continue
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
            if {$loads == 0 || $west} continue
            set height [$master getHeight]
            set y [expr {min(max([$box yMin], $low), $high - $height)}]
            $inst setLocation [expr {$mouth + 2 * $margin}] $y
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
