# ============================================================================
# cuts.tcl
# Track use across the slice's channels and regions
# ============================================================================

# A cut is a line across a channel or a region. Its demand is the number of
# shapes (route guides or routed wires) on the named layers that cross the
# line, and its supply the tracks of those layers along it that no supply
# strap covers. Lines sit on gcell edges, so a shape that only ends at a
# line is not counted. The caller sets shapes (boxes by layer name) and
# cut_file.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set gcells [$block getGCellGrid]
set gcell_x [$gcells getGridX]
set gcell_y [$gcells getGridY]

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend straps [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Tracks of a layer between low and high, along the line at position,
# clear of the straps on that layer by one pitch.
proc free_tracks {layer_name position low high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set clearance [$layer getPitch]
    set blocked {}
    if {[dict exists $::straps $layer_name]} {
        foreach strap [dict get $::straps $layer_name] {
            lassign $strap x0 y0 x1 y1
            if {$horizontal && $position > $x0 && $position < $x1} {
                lappend blocked [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
            } elseif {!$horizontal && $position > $y0 && $position < $y1} {
                lappend blocked [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
            }
        }
    }
    set count 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set free 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        incr count $free
    }
    return $count
}

# Shapes that cross the line at position, within low and high.
proc crossing_shapes {layer_name position low high} {
    set layer [$::tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set count 0
    if {![dict exists $::shapes $layer_name]} {
        return 0
    }
    foreach shape [dict get $::shapes $layer_name] {
        lassign $shape x0 y0 x1 y1
        if {$horizontal} {
            set middle [expr {($y0 + $y1) / 2}]
            if {$x0 < $position && $x1 > $position && $middle >= $low && $middle <= $high} {
                incr count
            }
        } else {
            set middle [expr {($x0 + $x1) / 2}]
            if {$y0 < $position && $y1 > $position && $middle >= $low && $middle <= $high} {
                incr count
            }
        }
    }
    return $count
}

set cut_rows {}
proc add_cut {region orientation position low high layers} {
    set demand 0
    set supply 0
    set detail {}
    foreach layer_name $layers {
        set used [crossing_shapes $layer_name $position $low $high]
        set tracks [free_tracks $layer_name $position $low $high]
        incr demand $used
        incr supply $tracks
        lappend detail "$layer_name $used/$tracks"
    }
    set share [expr {$supply > 0 ? 100.0 * $demand / $supply : 0.0}]
    set where [format "%s %.1f um, %.1f to %.1f" $orientation [expr {double($position) / $::units}] \
        [expr {double($low) / $::units}] [expr {double($high) / $::units}]]
    lappend ::cut_rows [format "%-28s %-34s %6d %6d %6.1f %%   %s" \
        $region $where $demand $supply $share [join $detail ", "]]
}

# ----------------------------------------------------------------------------
# Regions from the bank outlines
# ----------------------------------------------------------------------------

for {set bank 0} {$bank < 8} {incr bank} {
    set box [[$block findInst u_bank$bank] getBBox]
    set bank_box($bank) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $bank_box(0) - north_bottom - north_top
lassign $bank_box(4) - south_bottom - south_top
set channel_middle [expr {($south_top + $north_bottom) / 2}]
set rows [list north $north_bottom $north_top south $south_bottom $south_top]
set horizontal_layers {M4 M6}
set vertical_layers {M3 M5 M7}

# Central channel: west-east wires across the middle of each bank column
for {set column 0} {$column < 4} {incr column} {
    lassign $bank_box($column) x0 - x1 -
    set x [nearest $gcell_x [expr {($x0 + $x1) / 2}]]
    add_cut "central channel, column $column" x $x $south_top $north_bottom $horizontal_layers
}

# Vertical channels: north-south wires at each row and at the central channel,
# and west-east wires between the banks of each row
for {set channel 1} {$channel < 4} {incr channel} {
    set west [lindex $bank_box([expr {$channel - 1}]) 2]
    set east [lindex $bank_box($channel) 0]
    foreach {row bottom top} $rows {
        set y [nearest $gcell_y [expr {($bottom + $top) / 2}]]
        add_cut "channel $channel, $row row" y $y $west $east $vertical_layers
    }
    set y [nearest $gcell_y $channel_middle]
    add_cut "channel $channel, centre" y $y $west $east $vertical_layers
    set x [nearest $gcell_x [expr {($west + $east) / 2}]]
    foreach {row bottom top} $rows {
        add_cut "feedthrough $channel, $row row" x $x $bottom $top $horizontal_layers
    }
}

# End regions: wires that change rows, and west-east wires at the outer
# bank edges
set end_regions [list west [$die xMin] [lindex $bank_box(0) 0] east [lindex $bank_box(3) 2] [$die xMax]]
foreach {region west east} $end_regions {
    foreach {row bottom top} $rows {
        set y [nearest $gcell_y [expr {($bottom + $top) / 2}]]
        add_cut "$region region, $row row" y $y $west $east $vertical_layers
    }
    set y [nearest $gcell_y $channel_middle]
    add_cut "$region region, centre" y $y $west $east $vertical_layers
    set x [nearest $gcell_x [expr {($west + $east) / 2}]]
    foreach {row bottom top} $rows {
        add_cut "$region edge, $row row" x $x $bottom $top $horizontal_layers
    }
}

set report [open $cut_file w]
puts $report [format "%-28s %-34s %6s %6s %8s   %s" cut line wires tracks use "by layer"]
foreach line $cut_rows {
    puts $report $line
}
close $report
puts [exec cat $cut_file]
