# ============================================================================
# flow_cell_mix.tcl
# SLVT share and utilization of a placed database
# ============================================================================

# CHECK_DB=DATABASE [MAX_SLVT=0.25] [MAX_UTILIZATION=0.70] openroad -exit -no_init scripts/flow_cell_mix.tcl
# Exits with 1 when SLVT cells exceed their share or the core is too full.

set database $::env(CHECK_DB)
set max_slvt [expr {[info exists ::env(MAX_SLVT)] ? $::env(MAX_SLVT) : 0.25}]
set max_utilization [expr {[info exists ::env(MAX_UTILIZATION)] ? $::env(MAX_UTILIZATION) : 0.70}]
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill and macros have no threshold flavour that matters and are left
# out of the share. Utilization counts standard cells and taps, without fill
# and decap, over the core area that macros leave free.
set flavours {L 0 R 0 SL 0}
set cells 0
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set utilization [expr {$used / (double([$core dx]) * [$core dy] - $macro_area)}]
set slvt [expr {double([dict get $flavours SL]) / max(1, $cells)}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f %%)" $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100 * $slvt}]]
puts [format "utilization %.1f %% of the core outside macros" [expr {100 * $utilization}]]
set failed 0
if {$slvt > $max_slvt} {
    puts [format "MISS SLVT share %.1f %% above %.0f %%" [expr {100 * $slvt}] [expr {100 * $max_slvt}]]
    set failed 1
}
if {$utilization > $max_utilization} {
    puts [format "MISS utilization %.1f %% above %.0f %%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
    set failed 1
}
exit $failed
