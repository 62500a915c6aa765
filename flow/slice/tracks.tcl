# ============================================================================
# tracks.tcl
# Slice M4 and M6 tracks on the bank pins, and their check
# ============================================================================

# Replaces a layer's tracks by the x pattern given and one y pattern a span.
# Spans are {start end offset} in nm from the die's foot, and a span's first
# track stands at least a pitch above the one before.
proc remake_tracks {layer_name x_offset x_pitch y_pitch spans} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set scale [expr {[$block getDbUnitsPerMicron] / 1000}]
    set die [$block getDieArea]

    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
        odb::dbTrackGrid_destroy $grid
    }
    set grid [odb::dbTrackGrid_create $block $layer]
    set count [expr {([$die dx] / $scale - $x_offset) / $x_pitch + 1}]
    $grid addGridPatternX [expr {[$die xMin] + $x_offset * $scale}] $count [expr {$x_pitch * $scale}]

    set last -1000000
    foreach {start end offset} $spans {
        set first [expr {$start + (($offset - $start) % $y_pitch + $y_pitch) % $y_pitch}]
        while {$first < $last + $y_pitch} {
            incr first $y_pitch
        }
        set count [expr {($end - $first) / $y_pitch + 1}]
        $grid addGridPatternY [expr {[$die yMin] + $first * $scale}] $count [expr {$y_pitch * $scale}]
        set last [expr {$first + ($count - 1) * $y_pitch}]
    }
}

# M4 takes the offset at which both rows' M4 pins lie. M6 takes the south
# row's offset below the middle of the central channel and the north row's
# above it.
proc slice_tracks {north_nm bank_height_nm m4_offset_nm} {
    set block [ord::get_db_block]
    set height_nm [expr {[[$block getDieArea] dy] * 1000 / [$block getDbUnitsPerMicron]}]
    remake_tracks M4 9 36 48 [list 0 $height_nm $m4_offset_nm]

    set split [expr {($bank_height_nm + $north_nm) / 2}]
    set south_offset [expr {($bank_height_nm - 16) % 64}]
    set north_offset [expr {($north_nm + 16) % 64}]
    remake_tracks M6 12 48 64 [list 0 [expr {$split - 1}] $south_offset $split $height_nm $north_offset]
    puts "tracks.tcl: M4 at $m4_offset_nm nm, M6 at $south_offset nm in the south row and $north_offset nm in the north row"
}

# Counts the bank pins and ports whose centre line misses every track of
# their layer's routing direction, and lists them in the named file.
proc check_pin_tracks {file_name} {
    set block [ord::get_db_block]
    set tracks {}
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set coordinates [$grid getGridY]
        } else {
            set coordinates [$grid getGridX]
        }
        set lookup {}
        foreach coordinate $coordinates {
            dict set lookup $coordinate 1
        }
        dict set tracks $layer_name [list [$layer getDirection] $lookup]
    }

    set stream [open $file_name w]
    set checked 0
    set off 0
    set shapes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set origin [$inst getBBox]
        set mirrored [expr {[$inst getOrient] eq "MX"}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set x0 [expr {[$origin xMin] + [$box xMin]}]
                    set x1 [expr {[$origin xMin] + [$box xMax]}]
                    if {$mirrored} {
                        set y0 [expr {[$origin yMax] - [$box yMax]}]
                        set y1 [expr {[$origin yMax] - [$box yMin]}]
                    } else {
                        set y0 [expr {[$origin yMin] + [$box yMin]}]
                        set y1 [expr {[$origin yMin] + [$box yMax]}]
                    }
                    lappend shapes [list [$inst getName]/[[$iterm getMTerm] getName] [[$box getTechLayer] getName] \
                        [list $x0 $y0 $x1 $y1]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    foreach shape $shapes {
        lassign $shape name layer_name box
        if {![dict exists $tracks $layer_name]} continue
        lassign [dict get $tracks $layer_name] direction lookup
        if {$direction eq "HORIZONTAL"} {
            set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        } else {
            set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        }
        incr checked
        if {![dict exists $lookup $centre]} {
            incr off
            puts $stream "$name $layer_name $centre"
        }
    }
    close $stream
    puts "tracks.tcl: $checked pin shapes checked, $off off their tracks"
    return $off
}
