# ============================================================================
# route_repair.tcl
# Reroute of the nets that the detailed route left in violation
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_retry.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets in violation
# ----------------------------------------------------------------------------

# The route stops after 16 iterations with a few violations left, each
# between two nets or between a net and a bank's obstruction. Those nets
# lose their wires and are routed again from their guides, with every other
# wire in place.
set report $build_dir/$::env(STAGE_IN)_drc.rpt
set stream [open $report]
set text [read $stream]
close $stream
set names {}
foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
}
set violations [regexp -all {violation type:} $text]
puts "route_repair.tcl: $violations violations in $report on [dict size $names] nets"

set cleared 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "route_repair.tcl: $name from $report is not in the database"
    }
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "route_repair.tcl: $cleared wires cleared"

# With wires to route again, the scan enable nets lose theirs too, since a
# kept scan enable wire stopped the reroute in its first pass in full_run3
# (route_retry.tcl).
if {$cleared} {
    clear_scan_enable_wires
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The reroute can stop at a pin without access point (DRT-1231) on a cell
# that it was to keep. In full_run3 it stopped on a scan enable pin in its
# first pass, and its retry, with the wires of that cell and its neighbours
# cleared too, stood at 115 violations after that pass and 55 well into the
# next, against the route's 3. The route is then passed on as it came,
# since the cleared nets are whole only in the stage's input. The copy keeps
# its input's date, so it is dated anew, or make runs the stage again.
if {$cleared && [catch {route_with_retries \
        -output_drc $build_dir/$::env(STAGE_OUT)_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
    puts "route_repair.tcl: reroute failed ($message), the route is kept with its $violations violations"
    file copy -force $report $build_dir/$::env(STAGE_OUT)_drc.rpt
    file copy -force $build_dir/$::env(STAGE_IN).odb $build_dir/$::env(STAGE_OUT).odb
    file mtime $build_dir/$::env(STAGE_OUT).odb [clock seconds]
    exit
}
if {!$cleared} {
    file copy -force $report $build_dir/$::env(STAGE_OUT)_drc.rpt
}

write_db $build_dir/$::env(STAGE_OUT).odb
