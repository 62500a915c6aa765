# ============================================================================
# report.tcl
# Top's own setup paths by unit
# ============================================================================

# Sourced in a flow session with the SDC read and parasitics estimated.
# Prints the setup misses between the top's own registers by the unit of
# the endpoint, and the worst path of each unit, to the named report file.
proc report_top_units {file_name title} {
    set top_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {![string match u_bank* [get_full_name $pin]]} {
            lappend top_clock_pins $pin
        }
    }
    set top_data_pins {}
    foreach pin [all_registers -data_pins] {
        if {![string match u_bank* [get_full_name $pin]]} {
            lappend top_data_pins $pin
        }
    }

    set units {}
    foreach path_end [find_timing_paths -path_delay max -from $top_clock_pins -to $top_data_pins \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set endpoint [get_full_name [$path_end pin]]
        regsub {/.*$} $endpoint {} unit
        regsub {\[.*$} $unit {} unit
        set slack [sta::time_sta_ui [$path_end slack]]
        set start ""
        foreach pin [[$path_end path] pins] {
            if {[string match */CLK [get_full_name $pin]]} {
                set start [get_full_name $pin]
                break
            }
        }
        if {![dict exists $units $unit]} {
            dict set units $unit [list 0 $slack 0.0 $start $endpoint]
        }
        lassign [dict get $units $unit] count worst total first last
        if {$slack < $worst} {
            set first $start
            set last $endpoint
        }
        dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] $first $last]
    }

    set stream [open $file_name a]
    puts $stream "\n== $title: setup misses between the top's own registers, by endpoint unit"
    puts $stream [format "%-24s %9s %10s %12s   %s" unit endpoints "WNS (ps)" "TNS (ps)" "worst path"]
    foreach entry [lsort -real -index 2 [lmap {unit figures} $units {list $unit {*}$figures}]] {
        lassign $entry unit count worst total first last
        puts $stream [format "%-24s %9d %10.1f %12.1f   %s -> %s" $unit $count $worst $total $first $last]
    }
    close $stream
}
