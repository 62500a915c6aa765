# ============================================================================
# flat_timing.tcl
# Flat timing of the slice across its eight banks
# ============================================================================

# FLAT_MODE=func|shift FLAT_CORNER=SS|FF sta -exit -threads 2 scripts/flat_timing.tcl
# Prints FLAT TIMING PASS or FAIL last. A missing file, an unread input, a
# path group without paths or any endpoint of the slice with negative setup
# or hold slack is a failure.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "flat_timing.tcl: $message"
    puts "FLAT TIMING FAIL"
    exit 1
}

# Kind of a path's start or end
proc pin_kind {pin port_kind} {
    if {[$pin is_top_level_port]} {
        return $port_kind
    }
    set name [get_full_name [$pin instance]]
    if {[info exists ::kind_of($name)]} {
        return $::kind_of($name)
    }
    return other
}

# Counts at the class limit
proc bounded {count} {
    if {$count >= $::class_limit} {
        return "$count+"
    }
    return $count
}

# Path ends do not outlive the next search, so a worst path is found again
# by the names of its pins.
proc report_path {check start end slack} {
    set objects {}
    foreach name [list $start $end] {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        lappend objects $object
    }
    lassign $objects start_object end_object
    if {$start_object eq "" || $end_object eq ""} {
        puts "$start to $end, [format %.1f [expr {$slack / 1e-12}]] ps (pins not found again for the report)"
        return
    }
    report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
        -from $start_object -to $end_object -digits 1
}

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func shift} || $corner ni {SS FF}} {
    stop "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF"
}

set slice_netlist [setting FLAT_SLICE_NETLIST build/slice/6_final.v]
set slice_spef    [setting FLAT_SLICE_SPEF build/slice/6_final.spef]
set bank_netlist  [setting FLAT_BANK_NETLIST build/bank/views/fsc_bank.v]
set bank_spef     [setting FLAT_BANK_SPEF build/bank/views/fsc_bank.spef]
set sdc_file      constraints/fsc_slice.sdc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Kit libraries
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
    dict for {group date} $cell_dates {
        set name $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        if {[file exists $name.gz]} {
            set name $name.gz
        }
        lappend libraries $name
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries $library_dir/$sram.lib
}

# Missing files
set missing {}
foreach file [concat $libraries [list $slice_netlist $slice_spef $bank_netlist $bank_spef $sdc_file]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    foreach file $missing {
        puts "MISS $file is missing"
    }
    stop "[llength $missing] input files are missing"
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}

# The bank's module comes from its netlist, never from its Liberty view.
read_verilog $bank_netlist
read_verilog $slice_netlist
if {![link_design fsc_slice]} {
    stop "fsc_slice does not link"
}

# Bank instances
set banks {}
for {set index 0} {$index < 8} {incr index} {
    set bank [get_cells -quiet u_bank$index]
    if {[llength $bank] != 1 || [get_property $bank ref_name] ne "fsc_bank"
            || ![get_property $bank is_hierarchical]} {
        stop "u_bank$index is not a hierarchical fsc_bank"
    }
    lappend banks u_bank$index
}

# A SPEF net or pin that the netlist lacks only warns, so the warnings are
# caught and each one fails the run.
sta::redirect_string_begin
read_spef $slice_spef
foreach bank $banks {
    read_spef -path $bank $bank_spef
}
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
if {[llength $spef_warnings]} {
    puts [join [lrange $spef_warnings 0 19] "\n"]
    stop "[llength $spef_warnings] warnings while reading the parasitics"
}

# Annotation check
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "unread parasitic annotation report:\n$annotation"
}

# Drivers of nets without loads (unused inputs) carry no parasitics and are
# left out. An unannotated driver that cannot be found counts as loaded.
set loaded {}
if {$unannotated > 0} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    foreach line [split $listing "\n"] {
        if {![regexp {^ (\S.*)$} $line -> name]} continue
        if {[get_ports -quiet $name] ne ""} {
            set driver [get_ports $name]
            set net [get_nets -quiet $name]
        } else {
            set driver [get_pins -quiet $name]
            set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
        }
        if {$driver ne "" && $net eq ""} continue
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {[llength $loads] + [llength $ports] == 0} continue
        }
        lappend loaded $name
    }
}
puts "parasitics: [expr {$unannotated - [llength $loaded]}] unannotated drivers without loads left out"
if {[llength $loaded]} {
    foreach name [lrange $loaded 0 19] {
        puts "MISS $name drives loads and has no parasitics"
    }
    stop "[llength $loaded] loaded drivers have no parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The SRAM views are typical only, so they carry twice the standard derate,
# as in the bank's own constraints.
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

set top_registers {}
foreach bank $banks {
    set bank_registers($bank) {}
}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[regexp {^(u_bank[0-7])/} $name -> bank]} {
        lappend bank_registers($bank) $register
        set kind_of($name) $bank
    } else {
        lappend top_registers $register
        set kind_of($name) top
    }
}
puts [format "registers: top %d, banks %s" [llength $top_registers] \
    [join [lmap bank $banks {llength $bank_registers($bank)}] " "]]

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# A path's class is the kind of its start and of its end, whatever bank
# feedthroughs lie between. Each class is a path group of its own, so one
# search times them all and no class crowds another out of a bounded report.

# Members of each kind
set members(input) [all_inputs -no_clocks]
set members(output) [all_outputs]
set members(top) $top_registers
foreach bank $banks {
    set members($bank) $bank_registers($bank)
}

# Every kind has members
foreach kind [concat input top $banks output] {
    if {![llength $members($kind)]} {
        stop "no path starts or ends of kind $kind"
    }
}

# One group per class
set start_kinds [concat input top $banks]
set end_kinds [concat top $banks output]
foreach start $start_kinds {
    foreach end $end_kinds {
        group_path -name ${start}_to_$end -from $members($start) -to $members($end)
    }
}

# ----------------------------------------------------------------------------
# Paths between the top and each bank
# ----------------------------------------------------------------------------

# The classes of one direction are read together for each check, then each
# path goes to the bank at its bank end. A class without paths is a miss,
# because every bank both takes lookups from the top and sends responses to it.
set directions {to_bank to_top}
set searches {
    to_bank setup max
    to_bank hold  min
    to_top  setup max
    to_top  hold  min
}
foreach {direction check delay} $searches {
    if {$direction eq "to_bank"} {
        set groups [lmap bank $banks {string cat top_to_ $bank}]
    } else {
        set groups [lmap bank $banks {string cat $bank _to_top}]
    }
    foreach bank $banks {
        set paths_of($bank,$direction,$check) {}
    }
    foreach path_end [find_timing_paths -path_delay $delay -path_group $groups \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set start [[$path_end path] start_path]
        set bank_end [expr {$direction eq "to_bank" ? [$path_end pin] : [$start pin]}]
        regexp {^(u_bank[0-7])/} [get_full_name $bank_end] -> bank
        # clk_skew is the launch latency less the capture latency
        set capture [$path_end target_clk_delay]
        set launch [expr {$capture + [$path_end clk_skew]}]
        lappend paths_of($bank,$direction,$check) [list [$path_end slack] $launch $capture \
            [expr {$capture - $launch}] [get_full_name [$start pin]] [get_full_name [$path_end pin]]]
    }
}

# Per-bank rows
set misses 0
set rows {}
set worst_ends {}
foreach bank $banks {
    foreach direction $directions {
        foreach check {setup hold} {
            set paths $paths_of($bank,$direction,$check)
            set count [llength $paths]
            if {$count == 0} {
                lappend rows [format "%-8s %-8s %-5s %6d  no paths  MISS" $bank $direction $check 0]
                incr misses
                continue
            }
            set worst [lindex [lsort -real -index 0 $paths] 0]
            dict lappend worst_ends $check [list [lindex $worst 0] [lindex $worst 4] [lindex $worst 5]]
            set launch 0.0
            set capture 0.0
            set skews {}
            foreach path $paths {
                lassign $path slack launch_latency capture_latency skew
                set launch [expr {$launch + $launch_latency}]
                set capture [expr {$capture + $capture_latency}]
                lappend skews $skew
            }
            set skews [lsort -real $skews]
            set row [format "%-8s %-8s %-5s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $bank $direction $check $count \
                [expr {[lindex $worst 0] / 1e-12}] [expr {$launch / $count / 1e-12}] \
                [expr {$capture / $count / 1e-12}] [expr {[lindex $skews 0] / 1e-12}] \
                [expr {[lindex $skews end] / 1e-12}]]
            if {[lindex $worst 0] < 0} {
                append row "  MISS"
                incr misses
            }
            lappend rows $row
        }
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

# The port budgets assume that a bank's port registers and the top's port
# registers at the other end of its crossings are clocked within the skew
# of the bus plan. The latencies come from the setup paths of both
# directions, the bank's ends against the top's ends.
set skew_limit [setting FLAT_SKEW_LIMIT 30]
set clock_rows {}
foreach bank $banks {
    set bank_sum 0.0
    set top_sum 0.0
    set count 0
    foreach direction $directions {
        foreach path $paths_of($bank,$direction,setup) {
            lassign $path slack launch capture
            if {$direction eq "to_bank"} {
                set bank_sum [expr {$bank_sum + $capture}]
                set top_sum [expr {$top_sum + $launch}]
            } else {
                set bank_sum [expr {$bank_sum + $launch}]
                set top_sum [expr {$top_sum + $capture}]
            }
            incr count
        }
    }
    if {$count == 0} {
        lappend clock_rows [format "%-8s %9s %9s %9s  no paths  MISS" $bank - - -]
        incr misses
        continue
    }
    set bank_latency [expr {$bank_sum / $count / 1e-12}]
    set top_latency [expr {$top_sum / $count / 1e-12}]
    set difference [expr {$bank_latency - $top_latency}]
    set row [format "%-8s %9.1f %9.1f %9.1f" $bank $bank_latency $top_latency $difference]
    if {abs($difference) > $skew_limit} {
        append row "  MISS"
        incr misses
    }
    lappend clock_rows $row
}

# ----------------------------------------------------------------------------
# Paths of every class
# ----------------------------------------------------------------------------

# The timer keeps the paths outside the classes in its own groups, so the
# search reads every group, each up to its worst class_limit endpoints.
set class_limit [setting FLAT_CLASS_PATHS 5000]
foreach {check delay} {setup max hold min} {
    set failing_ends($check) {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $class_limit \
            -endpoint_path_count 1] {
        set start_pin [[[$path_end path] start_path] pin]
        set end_pin [$path_end pin]
        set key [pin_kind $start_pin input],[pin_kind $end_pin output],$check
        set slack [$path_end slack]
        incr class_paths($key)
        if {![info exists class_worst($key)] || $slack < $class_worst($key)} {
            set class_worst($key) $slack
            set class_worst_path($key) [list [get_full_name $start_pin] [get_full_name $end_pin]]
        }
        if {$slack < 0} {
            incr class_failing($key)
            dict set failing_ends($check) [get_full_name $end_pin] 1
        }
    }
}

# Class rows
set class_rows {}
set class_misses {}
set empty_classes 0
foreach start [concat $start_kinds other] {
    foreach end [concat $end_kinds other] {
        # The top's own paths and each bank's internal paths always exist.
        set required [expr {$start eq $end && $start ne "other"}]
        set row [format "%-8s %-8s" $start $end]
        set found 0
        set miss 0
        foreach check {setup hold} {
            set key $start,$end,$check
            if {![info exists class_paths($key)]} {
                append row [format " %7d %9s %7s" 0 - -]
                if {$required} {
                    set miss 1
                    incr misses
                    lappend class_misses "$start to $end $check has no paths"
                }
                continue
            }
            set found 1
            set fails [expr {[info exists class_failing($key)] ? $class_failing($key) : 0}]
            append row [format " %7s %9.1f %7s" [bounded $class_paths($key)] \
                [expr {$class_worst($key) / 1e-12}] [bounded $fails]]
            if {$fails} {
                set miss 1
                incr misses
                set noun [expr {$fails == 1 ? "endpoint" : "endpoints"}]
                lappend class_misses [format "%s to %s %s fails at %s %s, worst %.1f ps at %s" \
                    $start $end $check [bounded $fails] $noun [expr {$class_worst($key) / 1e-12}] \
                    [lindex $class_worst_path($key) 1]]
            }
        }
        if {!$found && !$required} {
            incr empty_classes
            continue
        }
        if {$miss} {
            append row "  MISS"
        }
        lappend class_rows $row
    }
}

# ----------------------------------------------------------------------------
# Whole slice
# ----------------------------------------------------------------------------

# The verdict rests on the timer's worst slack and count of failing
# endpoints, which cover every endpoint whether or not a class reached it.
set endpoint_count [sta::endpoint_count]
if {$endpoint_count == 0} {
    stop "the slice has no timing endpoints"
}
set slice_rows {}
foreach {check delay} {setup max hold min} {
    set slice_worst [sta::worst_slack_cmd $delay]
    set slice_failing [sta::endpoint_violation_count $delay]
    set found [dict size $failing_ends($check)]
    if {$slice_worst > 1e20} {
        lappend slice_rows [format "%-6s %9d  no paths  MISS" $check $endpoint_count]
        incr misses
        continue
    }
    set row [format "%-6s %9d %9.1f %9d %9d" $check $endpoint_count \
        [expr {$slice_worst / 1e-12}] $slice_failing $found]
    if {$slice_worst < 0 || $slice_failing > 0} {
        append row "  MISS"
        incr misses
    }
    lappend slice_rows $row
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Per-bank table
puts "\n== Paths between the top and the banks, $mode at $corner (ps)"
puts "Launch and capture are the mean clock latencies of the registers at each end, and skew is capture less launch."
puts [format "%-8s %-8s %-5s %6s %9s %9s %9s %9s %9s" \
    bank direction check paths slack launch capture "skew min" "skew max"]
foreach row $rows {
    puts $row
}

# Clock table
puts "\n== Clock arrival at the port registers, $mode at $corner (ps)"
puts "Mean latency of the bank's port registers and of the top's registers at the other end, over the setup paths of both directions. At most $skew_limit ps apart."
puts [format "%-8s %9s %9s %9s" bank bank top difference]
foreach row $clock_rows {
    puts $row
}

# Class table
puts "\n== Path classes, $mode at $corner (ps)"
puts "A class is the kind of a path's start and end, whatever bank pins lie between. Paths and failing are counts of endpoints, at most $class_limit for each class and check."
puts [format "%-8s %-8s %7s %9s %7s %7s %9s %7s" start end paths setup failing paths hold failing]
foreach row $class_rows {
    puts $row
}
puts "$empty_classes other classes have no paths."
foreach line $class_misses {
    puts "MISS $line"
}

# Whole slice table
puts "\n== Whole slice, $mode at $corner (ps)"
puts "Worst slack and failing endpoints over every endpoint, and the failing endpoints that the class search found."
puts [format "%-6s %9s %9s %9s %9s" check endpoints worst failing found]
foreach row $slice_rows {
    puts $row
}

# Worst path of each failing class
foreach start [concat $start_kinds other] {
    foreach end [concat $end_kinds other] {
        foreach check {setup hold} {
            set key $start,$end,$check
            if {![info exists class_failing($key)]} continue
            puts "\n== Worst $check path from $start to $end"
            report_path $check {*}$class_worst_path($key) $class_worst($key)
        }
    }
}

# Worst paths between the top and the banks
foreach check {setup hold} {
    if {![dict exists $worst_ends $check]} continue
    lassign [lindex [lsort -real -index 0 [dict get $worst_ends $check]] 0] slack start end
    puts "\n== Worst $check path between the top and the banks"
    report_path $check $start $end $slack
}

# Verdict
if {$misses} {
    puts "FLAT TIMING FAIL $mode $corner: $misses misses"
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
exit 0
