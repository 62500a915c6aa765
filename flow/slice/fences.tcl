# ============================================================================
# fences.tcl
# New cells into the fences, then legalization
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
    join_fences
    set_placement_padding -global -left 0 -right 0
    move_into_fences
    detailed_placement -max_displacement {1000 400}
    check_placement -verbose
}
