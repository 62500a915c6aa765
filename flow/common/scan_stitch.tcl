# ============================================================================
# scan_stitch.tcl
# One scan chain through the placed scan flops, by location
# ============================================================================

# Sourced in a placement session. The chain runs in bands of 5.4 um from the
# south edge up, alternating direction, so each hop stays short. SDFH has
# only QN, so the chain inverts at every flop.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_height [expr {round(5.4 * $units)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# Synthesis ties scan_out low, at times through a buffer. That tie logic
# is removed back to the tie cell, since a net left behind keeps the name
# scan_out and the written netlist then drives the port twice.
set chain_in [[$block findBTerm scan_in] getNet]
set chain_out [$block findBTerm scan_out]
set old_out [$chain_out getNet]
$chain_out disconnect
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

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

set previous $chain_in
foreach flop $flops {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getName]]
        $output connect $net
    }
    set previous [$output getNet]
}
$chain_out connect $previous
puts "scan_stitch.tcl: [llength $flops] flops in one chain"
