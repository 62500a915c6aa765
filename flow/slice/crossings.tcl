# ============================================================================
# crossings.tcl
# Repeaters of nets between channels at the mouths
# ============================================================================

# A net whose cells all stand in one bank row but on both sides of a bank
# can only reach the other side through the central channel. Its buffers
# and inverters move to the mouth of their channel, level with the middle
# of the central channel, so that the wire between them runs along the
# channel and each leg up a channel stays short. Nets that also reach a bank
# pin keep their repeaters, which drive that pin.
proc repeaters_to_mouths {} {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend banks [$inst getBBox]
        }
    }
    set south [[[$block findInst u_bank4] getBBox] yMax]
    set north [[[$block findInst u_bank0] getBBox] yMin]
    set middle [expr {($south + $north) / 2}]
    set crossing 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set insts {}
        set bank_pin 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set bank_pin 1
                continue
            }
            lappend insts [$iterm getInst]
        }
        if {[llength $insts] < 2} continue
        set xs {}
        set ys {}
        foreach inst $insts {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        if {$low < $north && $high > $south} continue
        set left [tcl::mathfunc::min {*}$xs]
        set right [tcl::mathfunc::max {*}$xs]
        set spans 0
        foreach box $banks {
            if {$left < [$box xMin] && $right > [$box xMax] && $low > [$box yMin] && $high < [$box yMax]} {
                set spans 1
                break
            }
        }
        if {!$spans} continue
        incr crossing
        if {$bank_pin} continue
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master] || [$inst isFixed]} continue
            set height [[$inst getMaster] getHeight]
            $inst setLocation [lindex [$inst getLocation] 0] [expr {$middle - $height / 2}]
            incr moved
        }
    }
    puts "crossings.tcl: $crossing nets cross a bank in its row, $moved repeaters moved to the channel mouths"
}

# Corners of the west mouth
# The request lanes from the north half of the west region turn into the
# central channel round bank 0's south-west corner, and those from the south
# half round bank 4's. The route left its last violations against bank 0's
# obstruction there, and sign-off found 13 shorts and 6 rule violations
# between lane nets within 0.6 um of that corner (full_run9). The global
# route keeps half the tracks free over 3 um by 5 um at each corner, so the
# lanes turn over the whole height of the mouth.
proc mouth_corner_adjustment {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set west  [expr {[[[$block findInst u_bank0] getBBox] xMin] / $units}]
    set north [expr {[[[$block findInst u_bank0] getBBox] yMin] / $units}]
    set south [expr {[[[$block findInst u_bank4] getBBox] yMax] / $units}]
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_region_adjustment [list [expr {$west - 3}] [expr {$north - 2}] $west [expr {$north + 3}]] \
            -layer $layer -adjustment 0.5
        set_global_routing_region_adjustment [list [expr {$west - 3}] [expr {$south - 3}] $west [expr {$south + 2}]] \
            -layer $layer -adjustment 0.5
    }
    puts [format "crossings.tcl: half the tracks kept free at the mouth corners, x %.1f to %.1f um" [expr {$west - 3}] $west]
}
