# ============================================================================
# cts.tcl
# Clock trees, setup repair at SS and hold repair at FF
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set sdc_file [file dirname $flow_dir]/constraints/fsc_slice.sdc

read_db $build_dir/$::env(STAGE_IN).odb
source $flow_dir/slice/corners.tcl
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow_dir/slice/fences.tcl
source $flow_dir/slice/report.tcl
source $flow_dir/slice/scan.tcl
source $flow_dir/common/wire_rc.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The bank views give each bank's clock pin its own tree's insertion delay,
# which the builder balances the top's registers against. The trial views
# have no tree behind that pin (1.5 to 4.5 ns of unbuffered net), so with
# them the delay is ignored and paths into the banks are cut from repair.
set trial_views [expr {[file tail $bank_views] eq "trial_views"}]
set insertion [expr {$trial_views ? "-no_insertion_delay" : ""}]
if {$trial_views} {
    set_false_path -from [get_pins u_bank*/clk]
    set_false_path -to [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"]
}

# One tree over the whole slice clustered sinks across the banks, and their
# leaf buffers were legalized into a fence away from half their flops: the
# arrivals at SS spread over 300 ps and 7,500 functional hold checks failed.
# Each region's clock pins now hang on a buffer of its own in the region's
# middle, so every leaf cluster stays within one region. The banks stay on
# the root.
set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set die [$block getDieArea]
set region_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set group [[$iterm getInst] getGroup]
    dict lappend region_loads [expr {$group eq "NULL" ? "west" : [$group getName]}] $iterm
}
dict for {region iterms} $region_loads {
    set fence [$block findRegion $region]
    set box [lindex [$fence getBoundaries] 0]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clkregion_$region]
    set net [odb::dbNet_create $block clk_$region]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [lindex [$fence getGroups] 0] addInst $buffer
    puts "cts.tcl: $region clock buffer with [llength $iterms] loads"
}
global_connect

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis gives ICGx1 in RVT, which drove its branch with 82 ps of slew at
# SS and scales between corners unlike the tree. The gates become ICGx2 in
# SLVT, as the tree's buffers are, so every branch scales alike.
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    incr swapped
}
puts "cts.tcl: $swapped clock gates swapped to ICGx2 in SLVT"

# Sink clustering spread the register arrivals over 180 ps between the tenth
# and ninetieth percentile at SS, against 130 ps without it.
# Without level balancing the gated branches reached their flops 50 to
# 60 ps before the free ones of their region.
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
    -balance_levels -repair_clock_nets -dont_use_dummy_load {*}$insertion

# Registers far from their leaf
# In the east region, 13.5 um wide and 366 um tall, the builder gave eight
# registers of header station 2 a leaf buffer 115 um away, and the buffered
# leaf wire put those port registers 47 ps after the mean at sign-off
# (full_run). A register more than 20 um from its driver moves to the
# nearest leaf of the same tree in its region, and buffers left without
# loads are removed. Clock gates stay where the builder balanced them.
set units [$block getDbUnitsPerMicron]
set reach [expr {20 * $units}]
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tree_key {inst} {
    while {![regexp {^clkbuf_[0-9]+_[0-9]+(?:_[0-9]+)*_(?:_f_)?(.+)$} [$inst getName] -> key]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
    }
    return $key
}
proc inst_region {inst} {
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "west" : [$group getName]}]
}
set leaves {}
set far_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [inst_center $buffer] bx by
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [inst_center $inst] x y
        if {abs($x - $bx) + abs($y - $by) > $reach} {
            lappend far_loads [list $iterm [tree_key $buffer]]
        }
        if {[string match clkbuf_* [$buffer getName]] && ![dict exists $leaves [$buffer getName]]} {
            dict set leaves [$buffer getName] [list $net $bx $by [inst_region $inst] [tree_key $buffer]]
        }
    }
}
set moved 0
foreach far $far_loads {
    lassign $far iterm source
    set inst [$iterm getInst]
    lassign [inst_center $inst] x y
    set region [inst_region $inst]
    set best ""
    set best_distance $reach
    dict for {name leaf} $leaves {
        lassign $leaf net bx by leaf_region leaf_key
        if {$source eq "" || $leaf_region ne $region || $leaf_key ne $source} continue
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    incr moved
}
set removed 0
set unloaded 1
while {$unloaded} {
    set unloaded 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set unloaded 1
    }
}
puts "cts.tcl: [llength $far_loads] clock loads over 20 um from their driver, $moved moved to a nearer leaf, $removed buffers removed"

# The east region is 13.5 um wide and 366 um tall, and leaf nets there ran
# up to 136 um, which gave the fill distribution's row-0 flops 234 ps of
# clock slew at TT in the sixth run. Clock wires are split at 50 um.
repair_clock_nets -max_wire_length 50
set_propagated_clock [all_clocks]
write_db $build_dir/$::env(STAGE_OUT)_tree.odb

# Port budgets count from the mean register arrival, so the SDC is read
# again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_file
if {$trial_views} {
    set_false_path -from [get_pins u_bank*/clk]
    set_false_path -to [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

source $flow_dir/slice/balance.tcl

set delay_cell BUFx4_ASAP7_75t_SL
set delay_index 0
set bank_tree_delay [bank_insertion $bank_views/fsc_bank_SS.lib]
set groups [tree_arrivals $bank_tree_delay]
report_tree_arrivals "arrivals at SS after the builder (bank insertion $bank_tree_delay ps)" $groups
set target [tcl::mathfunc::max {*}[dict values $groups]]
delay_groups $groups $target 25.0
estimate_parasitics -placement
set previous $groups
set groups [tree_arrivals $bank_tree_delay]
report_tree_arrivals "arrivals at SS after the first delay chains" $groups

# The first round measures what a stage gives, the second corrects.
set gains {}
dict for {group arrival} $groups {
    set gain [expr {$arrival - [dict get $previous $group]}]
    set stages [expr {int(round(($target - [dict get $previous $group]) / 25.0))}]
    if {$stages > 0 && $gain > 0} {
        lappend gains [expr {$gain / $stages}]
    }
}
set stage_delay [expr {[llength $gains] ? [median $gains] : 25.0}]
set target [tcl::mathfunc::max {*}[dict values $groups]]
delay_groups $groups $target $stage_delay
estimate_parasitics -placement
set groups [tree_arrivals $bank_tree_delay]
report_tree_arrivals "arrivals at SS after the second delay chains ($stage_delay ps a stage)" $groups

set tree_report $build_dir/$::env(STAGE_OUT)_clocks.txt
sta::redirect_file_begin $tree_report
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
sta::redirect_file_end

legalize_in_fences
restitch_by_leaf {scan_in[8]} {scan_out[8]}
estimate_parasitics -placement
set unit_report $build_dir/$::env(STAGE_OUT)_units.txt
file delete $unit_report
report_top_units $unit_report "clock tree"

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Setup is repaired against the slow views and hold against the fast ones,
# with 10 ps of hold margin for the routed parasitics.
repair_timing -setup -repair_tns 20
estimate_parasitics -placement

# Every input port is timed from the mean clock arrival, so the 5% early
# and late derates alone ask about 50 ps of hold at each input register.
# Hold repair may take the HB delay cells, which give that in one cell
# where BUFx2 needs two or three (4,718 hold buffers without them).
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
estimate_parasitics -placement

# Shift hold: the scan hops from one flop's QN to the next flop's SI are
# timed with scan_en high and repaired at the same margin. Hold does not
# depend on the period, so the functional clocks serve, and test_mode stays
# low so that the registers behind clock gates keep their clock.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
estimate_parasitics -placement

legalize_in_fences
estimate_parasitics -placement

write_db $build_dir/$::env(STAGE_OUT).odb
report_top_units $unit_report "setup and hold repair, legalized"
source $flow_dir/common/timing_report.tcl
puts [exec cat $tree_report]
puts [exec cat $unit_report]
