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
