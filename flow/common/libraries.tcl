# ============================================================================
# libraries.tcl
# Timing views and wire estimates for one corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
if {![info exists corner]} {
    set corner SS
}

# A caller that sets corners (for example {SS FF}) gets one scene each, and
# corner names the first of them.
if {[info exists corners]} {
    define_corners {*}$corners
    set corner [lindex $corners 0]
    set liberty_corners $corners
} else {
    set liberty_corners [list $corner]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

set cell_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach lib_corner $liberty_corners {
    set scene [expr {[info exists corners] ? [list -corner $lib_corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        dict for {group date} $cell_dates {
            set name $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${date}.lib
            if {[file exists $name.gz]} {
                set name $name.gz
            }
            read_liberty {*}$scene $name
        }
    }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM views are typical only and serve every corner.
foreach lib_corner $liberty_corners {
    set scene [expr {[info exists corners] ? [list -corner $lib_corner] : {}}]
    foreach sram $sram_masters {
        read_liberty {*}$scene $platform_dir/lib/NLDM/$sram.lib
    }
}

# ----------------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------------

if {[ord::get_db_block] ne "NULL"} {
    source [file join [file dirname [info script]] settings.tcl]
}
