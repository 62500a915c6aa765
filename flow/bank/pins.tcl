# ============================================================================
# pins.tcl
# Bank pins by edge, on tracks between the supply straps
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_4_grid.odb
source $flow_dir/common/libraries.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [expr {round($value * $::units)}]
}

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------

# Every second track of a layer within a span, clear of the supply straps on
# that layer by the layer's pitch. With a strap pitch given, only the straps
# of each net on that pitch from the net's first strap count.
proc free_tracks {layer_name low high {strap_pitch 0}} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set clearance [$layer getPitch]
    set straps {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set spans {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {$horizontal} {
                    lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } else {
                    lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
        if {$strap_pitch > 0 && [llength $spans] > 0} {
            set spans [lsort -integer -index 0 $spans]
            set first [lindex $spans 0 0]
            set kept {}
            foreach span $spans {
                set step [expr {double([lindex $span 0] - $first) / $strap_pitch}]
                if {abs($step - round($step)) < 0.01} { lappend kept $span }
            }
            set spans $kept
        }
        set straps [concat $straps $spans]
    }
    set free {}
    set skip 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set blocked 0
        foreach strap $straps {
            if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        if {$skip} {
            set skip 0
            continue
        }
        lappend free [list $layer_name $track]
        set skip 1
    }
    return $free
}

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# A slot holds the west pin and the east pin of one wire, at the same height,
# so a feedthrough runs straight and meets the next bank across the channel.
proc bus_slots {west_name east_name width {west_width ""} {east_width ""}} {
    if {$west_width eq ""} { set west_width $width }
    if {$east_width eq ""} { set east_width $width }
    set slots {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set west [expr {$west_name ne "" && $bit < $west_width ? "$west_name\[$bit\]" : ""}]
        set east [expr {$east_name ne "" && $bit < $east_width ? "$east_name\[$bit\]" : ""}]
        lappend slots [list $west $east]
    }
    return $slots
}

proc channel_slots {west_prefix east_prefix data_width} {
    set slots [list [list ${west_prefix}_valid ${east_prefix}_valid]]
    set slots [concat $slots [bus_slots ${west_prefix}_data ${east_prefix}_data $data_width]]
    lappend slots [list ${west_prefix}_ready ${east_prefix}_ready]
    return $slots
}

set pass_groups [concat \
    [bus_slots hd_w hd_e 257] \
    [channel_slots mc_w mc_e 126] \
    [channel_slots ec_w ec_e 188]]

set own_miss  [concat [list [list om_valid ""] [list om_ready ""]] [bus_slots om_data "" 126]]
set own_evict [concat [list [list oe_valid ""] [list oe_ready ""]] [bus_slots oe_data "" 188]]
set logic_groups [concat \
    $own_miss $own_evict \
    [bus_slots ed_w ed_e 4 3 4] \
    [bus_slots fc_w fc_e 4 3 4] \
    [bus_slots rc_w rc_e 8 8 6] \
    [bus_slots rl_w rl_e 400 400 300]]

# The payload, configuration and fill pins take the foot of the band, next
# to the central channel, where the slice's copies of those registers stand
# in channel 2. Higher in the band, the copies' wires climbed about 45 um of
# the 10.5 um channel beside the evict station's, and the slice's global
# route overflowed 4,017 gcell edges there (slice_foot).
set foot_groups [concat \
    [list [list fb_w_valid fb_e_valid]] [bus_slots fb_w_data fb_e_data 71] \
    [bus_slots cf_w cf_e 33] \
    [bus_slots pl_w pl_e 100]]

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# The SRAMs block M1 to M4, so the pure feedthroughs cross over the wall on
# M6. The logic band takes the rest on M4, clear of the context SRAM, and
# on M6, both in one list by height. A shifted bus (rl_e[j] to rl_w[j+100])
# then turns over a few microns. Taken layer by layer, its slots ran from the
# foot of the M4 list to the head of the M6 list, 77 um higher.
set wall_bottom [$die yMax]
set context_top [$die yMin]
set context_bottom [$die yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    # The key SRAMs set the wall's foot. The lower state SRAMs stand one M4
    # pitch below it, which M6 does not see.
    if {[$master getName] eq "fakeregfile_64x64"} {
        set context_bottom [$box yMin]
        set context_top [$box yMax]
    } elseif {[$master getName] eq "fakeram_256x128"} {
        set wall_bottom [expr {min($wall_bottom, [$box yMin])}]
    }
}
set core [$block getCoreArea]
set wall_slots [lreverse [free_tracks M6 $wall_bottom [$core yMax]]]
set band_slots [lsort -integer -decreasing -index 1 [concat \
    [free_tracks M4 [$core yMin] [expr {$context_bottom - [um 1.0]}]] \
    [free_tracks M6 [$core yMin] [expr {$wall_bottom - [um 0.5]}]]]]

# With a crossing on every second M6 track over the whole wall, the global
# router moved a quarter of the wall's crossings into the band, most of them
# from its lower third, where the pin channels' nets turn down into the
# band. The lowest wall slots stay empty, and their crossings take the free
# band slots below the other logic groups, above the foot groups.
set wall_freed 200
set wall_count [llength $wall_slots]
set pass_count [llength $pass_groups]
set logic_count [llength $logic_groups]
set foot_count [llength $foot_groups]
set spill [expr {max(0, $pass_count - $wall_count)}]
if {$spill + $logic_count + $wall_freed + $foot_count > [llength $band_slots]} {
    error "pins.tcl: [expr {$spill + $logic_count + $wall_freed + $foot_count}] band slots wanted,\
        [llength $band_slots] free"
}
set pass_slots [concat \
    [lrange $wall_slots 0 [expr {$wall_count - $wall_freed - 1}]] \
    [lrange $band_slots [expr {$spill + $logic_count}] [expr {$spill + $logic_count + $wall_freed - 1}]] \
    [lrange $band_slots 0 [expr {$spill - 1}]]]
set logic_slots [concat \
    [lrange $band_slots $spill [expr {$spill + $logic_count - 1}]] \
    [lrange $band_slots end-[expr {$foot_count - 1}] end]]
set logic_groups [concat $logic_groups $foot_groups]
set logic_count [llength $logic_groups]
puts "pins.tcl: [expr {$pass_count + $logic_count}] west and east slots of\
    [expr {$wall_count + [llength $band_slots]}] ([expr {$wall_count - $wall_freed}] over the wall,\
    $wall_freed crossings moved into the band)"

proc place_edge_pin {name layer_name x y} {
    set width [expr {double([[$::tech findLayer $layer_name] getWidth]) / $::units}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
        -pin_size [list 0.24 $width] -force_to_die_boundary
}

set west_x [expr {double([$die xMin]) / $units}]
set east_x [expr {double([$die xMax]) / $units}]
foreach pair [concat $pass_groups $logic_groups] slot [concat $pass_slots $logic_slots] {
    lassign $pair west east
    lassign $slot layer_name track
    set y [expr {double($track) / $units}]
    if {$west ne ""} { place_edge_pin $west $layer_name $west_x $y }
    if {$east ne ""} { place_edge_pin $east $layer_name $east_x $y }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The south edge faces the central channel once the row is placed. Lane 0
# takes the west half and lane 1 the east half, with the clock, reset, bank
# number and scan pins between them.
proc lane_pins {lane} {
    set pins [list ${lane}_valid]
    foreach {field width} {bank 3 set 8 key 120} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend pins ${lane}_$field\[$bit\]
        }
    }
    return $pins
}

set south_pins [concat [lane_pins lk0] \
    {rst scan_en test_mode scan_in bank_id[0] bank_id[1] bank_id[2] clk scan_out} \
    [lane_pins lk1]]
# The south pins stand below the core, where no strap reaches. They keep the
# tracks between the straps of the 5.4 um pitch, so the slice's lanes meet
# them where they were. A pin whose track meets a strap of the 2.7 um pitch
# turns on M4 in the margin below the core.
set south_slots [free_tracks M5 [$core xMin] [$core xMax] [um 5.4]]
set stride [expr {[llength $south_slots] / [llength $south_pins]}]
if {$stride < 1} {
    error "pins.tcl: [llength $south_pins] south pins, [llength $south_slots] free tracks"
}
set width [expr {double([[$tech findLayer M5] getWidth]) / $units}]
set south_y [expr {double([$die yMin]) / $units}]
set offset [expr {([llength $south_slots] - $stride * ([llength $south_pins] - 1)) / 2}]
foreach name $south_pins {
    set x [expr {double([lindex $south_slots $offset 1]) / $units}]
    place_pin -pin_name $name -layer M5 -location [list $x $south_y] \
        -pin_size [list $width 0.24] -force_to_die_boundary
    incr offset $stride
}

write_db $build_dir/2_5_pins.odb
