# ============================================================================
# corners.tcl
# Slow and fast timing views for the back-end stages
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set bank_views $::env(BANK_VIEWS)
set corner SS

source $platform_dir/liberty_suppressions.tcl
define_corners SS FF

set cell_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach view_corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
        dict for {group date} $cell_dates {
            set name $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_${date}.lib
            if {[file exists $name.gz]} {
                set name $name.gz
            }
            read_liberty -corner $view_corner $name
        }
    }
    foreach sram $sram_masters {
        read_liberty -corner $view_corner $platform_dir/lib/NLDM/$sram.lib
    }

    # The trial views have a slow view only, which then serves both corners.
    set bank_lib $bank_views/fsc_bank_$view_corner.lib
    if {![file exists $bank_lib]} {
        puts "corners.tcl: no $bank_lib, the slow view stands in"
        set bank_lib $bank_views/fsc_bank_SS.lib
    }
    read_liberty -corner $view_corner $bank_lib
}

source [file join [file dirname [info script]] .. common settings.tcl]
