# ============================================================================
# route_cuts.tcl
# Track use of the routed slice across its cuts
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# Routed wires
set shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set box [$path_shape cget -shape]
            if {[$box isVia]} continue
            dict lappend shapes [[$path_shape cget -layer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[dict size $shapes] == 0} {
    puts "route_cuts.tcl: no routed wires in $build_dir/6_final.odb"
    exit 1
}

set cut_file $build_dir/6_final_cuts.txt
source $flow_dir/slice/cuts.tcl
