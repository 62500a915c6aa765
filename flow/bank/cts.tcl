# ============================================================================
# cts.tcl
# Bank clock tree, SRAM clocks hung on the register tree
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/common/libraries.tcl
set ::env(SIGNOFF_MODE) func
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
source $flow_dir/bank/wires.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them
# well apart from the flops. Their clock pins are taken off the net here and
# joined to the nearest register leaf once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts.tcl: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The clock gates come from synthesis in RVT and the tree is built of SLVT.
# A gated branch balanced at SS then reached its flops 75 ps early at FF,
# where RVT is relatively faster, and hold repair ran out of buffers. The
# gates are swapped to SLVT, so every branch scales alike between corners.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9p]+_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
}
puts "cts.tcl: $swapped clock gates swapped to SLVT"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin is driven by two buffers of its own: one beside a
# node of the ungated tree three levels above the leaves, and one beside
# the pin. The SRAM is then clocked about when the flops are, and the long
# wire to the wall loads neither the node nor any leaf. A pin joined
# straight to a leaf 80 um away was clocked 110 ps after the flops, and
# a shared feed slowed the leaves beside it by 70 ps. A node behind a clock
# gate would stop the SRAM whenever that gate is shut, so only nodes that
# reach the port through buffers alone are taken.
proc tree_depth {inst} {
    set depth 0
    while {1} {
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return -1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        incr depth
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0 ? $depth : -1}]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} { return -1 }
        set inst $driver
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set nodes {}
set leaf_depth 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set depth [tree_depth $inst]
    if {$depth < 0} continue
    foreach load [$net getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
            set leaf_depth [expr {max($leaf_depth, $depth)}]
            break
        }
    }
    lappend nodes [list $inst $depth]
}
set node_depth [expr {$leaf_depth - 3}]
set candidates {}
foreach node $nodes {
    lassign $node inst depth
    if {$depth == $node_depth} { lappend candidates $inst }
}
if {[llength $candidates] == 0} {
    error "cts.tcl: no ungated tree node at depth $node_depth for the SRAM clocks"
}
puts "cts.tcl: leaves at depth $leaf_depth, SRAM clocks from [llength $candidates] nodes at depth $node_depth"

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
proc add_buffer {name input x y} {
    set buffer [odb::dbInst_create $::block $::sram_buffer $name]
    set net [odb::dbNet_create $::block net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set index 0
foreach entry $sram_clocks {
    lassign $entry iterm old_name
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst $candidates {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lassign [$best getLocation] node_x node_y
    set trunk [add_buffer clkbuf_sram_trunk_$index [output_net $best] $node_x $node_y]
    $iterm connect [add_buffer clkbuf_sram_$index $trunk $pin_x $pin_y]
    puts [format "cts.tcl: %s/%s from %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / 1000}]]
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Late clock for the selected state
# ----------------------------------------------------------------------------

# The lookup's selected state registers take the SRAM read, the key compare
# and the way select in one cycle, and their tree reached them 28 ps before
# the read_key registers and 41 ps before the SRAMs, while their own paths
# onward keep more than 150 ps. Each leaf that clocks them therefore feeds
# them through one more buffer, about 15 ps later.
set late_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set late_groups [dict create]
foreach inst [$block getInsts] {
    if {![string match {u_lookup/selected_state*} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend late_groups [[$clock_pin getNet] getName] $clock_pin
}
set index 0
dict for {net_name pins} $late_groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $late_master clkbuf_late_$index]
    set late_net [odb::dbNet_create $block net_clkbuf_late_$index]
    $late_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $late_net
    foreach pin $pins {
        $pin disconnect
        $pin connect $late_net
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
puts "cts.tcl: $index late leaves for the selected state registers"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/$::env(STAGE_OUT).odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/fsc_bank.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period
source $flow_dir/common/timing_report.tcl
