# ============================================================================
# route_retry.tcl
# Detailed route that survives a pin without access point (DRT-1231)
# ============================================================================

# After an ECO that cleared only its own nets, the router can stop at a pin
# without access point on a cell it was to keep (DRT-1231). The error names
# the pin only in the log, so the route's output is captured, and the wires
# of every net on each named cell and on the cells that abut it in its row
# are cleared before the next attempt. ROUTE_RETRIES attempts follow the
# first; any other error, or a stop that names no pin, ends the stage.

proc clear_stopped_cells {output} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set cells {}
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "route_retry.tcl: DRT-1231 names $pin, which is not in the database"
        }
        lappend cells $inst
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox yMin] == [$box yMin] && [$obox xMax] >= [$box xMin] - $site
                    && [$obox xMin] <= [$box xMax] + $site} {
                lappend cells $other
            }
        }
    }
    set cells [lsort -unique $cells]
    set cleared 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "route_retry.tcl: [llength $cells] cells at pins without access, $cleared wires cleared"
    return $cleared
}

# Wires of the scan enable nets. Every stop at a pin without access point
# (DRT-1231) so far named a scan enable pin: at the first pass of a
# reroute of 2 nets and at the third pass of the ECO's route. That pin has
# a shape on M2 across the scan flop, and at full_run3's stop the kept
# scan enable wire lands a via on that shape, not on the pin's access
# point, 3 nm from the edge of a first-pass routing window. The router
# stops when a kept wire touches a pin inside a window that holds none of
# the pin's access points (its source); which window did so was not
# traced. Before a route that keeps wires, the scan enable nets lose
# theirs and are routed again from their guides (slice_eco_chain).
proc clear_scan_enable_wires {} {
    set cleared 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "route_retry.tcl: $cleared scan enable nets cleared"
    return $cleared
}

# Runs detailed_route with the given arguments and retries as above.
proc route_with_retries {args} {
    set retries [expr {[info exists ::env(ROUTE_RETRIES)] ? $::env(ROUTE_RETRIES) : 0}]
    set attempt 0
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        incr attempt
        if {$attempt > $retries || [clear_stopped_cells $output] == 0} {
            error $message
        }
        puts "route_retry.tcl: route stopped ($message), attempt [expr {$attempt + 1}]"
    }
    puts "route_retry.tcl: [detailed_route_num_drvs] violations left"
}
