# ============================================================================
# floorplan.tcl
# Slice outline, bank rows, channels, end regions and pins
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set bank_views $::env(BANK_VIEWS)

source $flow_dir/common/lefs.tcl
read_lef $bank_views/fsc_bank.lef
source $flow_dir/common/libraries.tcl
read_liberty $bank_views/fsc_bank_$corner.lib
read_verilog $::env(SYNTH_NETLIST)
link_design fsc_slice
source $flow_dir/common/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set bank_master [$db findMaster fsc_bank]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

source $flow_dir/slice/regions.tcl
set region_area {west 0.0 east 0.0 channel1 0.0 channel2 0.0 channel3 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set region [unit_region [$inst getName]]
        dict set region_area $region [expr {[dict get $region_area $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set cell_area [tcl::mathop::+ {*}[dict values $region_area]]

# The rows stand one central channel apart, and the outline is twice as
# long as it is tall. The bank pins lie on the bank's own tracks (M4 at
# 12 nm, M5 at 12 nm, M6 at 16 nm offset), so every bank origin must put
# them on the slice's tracks. In x the origins are multiples of 1.728 um,
# the least common multiple of the M5 and M7 pitches and the site. No
# channel may be wider than 12 um, so the vertical channels narrow to
# 10.53 um, and the west region, whose vertical wires overflowed, takes the
# difference. In y the north row (R0) stands
# on a row boundary whose M4 pins fall on the same grid as the mirrored
# south row's (MX, at the die's foot), within 12 um of central channel.
# The bank height is an odd multiple of half the M6 pitch, so no origin
# puts both rows' M6 pins on one grid, and M6 gets a track pattern of its
# own over each row (slice_tracks below). The east region takes what its
# cells need (regions.tcl) and one micron more for the chains and the fill
# broadcast that change rows there, and the west region the rest.
set central_limit 12.0
set bank_grid  1.728
set row_height 0.27
set east_margin 1.0
set bank_height_nm [expr {round($bank_height * 1000)}]
set m4_offset_nm [expr {($bank_height_nm - 12) % 48}]
set north_nm [expr {int(($bank_height_nm + round($central_limit * 1000)) / 270) * 270}]
while {($north_nm + 12) % 48 != $m4_offset_nm} {
    incr north_nm -270
}
set north_y [expr {$north_nm / 1000.0}]
set height [expr {ceil(($north_y + $bank_height) / $row_height - 1e-6) * $row_height}]
set central_channel [expr {$north_y - $bank_height}]
set width  [expr {2 * $height}]
set column_pitch [expr {floor(($bank_width + $channel_width) / $bank_grid + 1e-6) * $bank_grid}]
set channel [expr {$column_pitch - $bank_width}]
lassign [end_region_widths $region_area $height] - east_region
set east_region [expr {$east_region + $east_margin}]
set west_region [expr {floor(($width - 4 * $bank_width - 3 * $channel - $east_region) / $bank_grid) * $bank_grid}]
set east_region [expr {$width - 4 * $bank_width - 3 * $channel - $west_region}]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/slice/tracks.tcl
slice_tracks $north_nm $bank_height_nm $m4_offset_nm

# The rails of the lowest and highest rows lie on the die edge. pdngen drops
# the vias of the lowest, and the legalizer's fence check fails the cells of
# the highest, so both rows are removed.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin] || [$box yMax] == [[$block getDieArea] yMax]} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank b stands in column b mod 4 and row b div 4. The north row is R0 and the
# south row MX, so every bank's lane edge faces the central channel.
for {set bank 0} {$bank < 8} {incr bank} {
    set column [expr {$bank % 4}]
    set row [expr {$bank / 4}]
    set x [expr {$west_region + $column * $column_pitch}]
    set y [expr {$row == 0 ? $north_y : 0.0}]
    place_macro -macro_name u_bank$bank -location [list $x $y] \
        -orientation [expr {$row == 0 ? "R0" : "MX"}] -exact
    [$block findInst u_bank$bank] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each end region and vertical channel is a fence for its own units, over
# the full height. The central channel has none, so it is left to the
# repeaters that placement adds on the lookup lanes.
proc bank_box {bank} {
    return [[$::block findInst u_bank$bank] getBBox]
}
set die_box [$block getDieArea]
set region_boxes [list \
    west     [list [$die_box xMin] [[bank_box 0] xMin]] \
    channel1 [list [[bank_box 0] xMax] [[bank_box 1] xMin]] \
    channel2 [list [[bank_box 1] xMax] [[bank_box 2] xMin]] \
    channel3 [list [[bank_box 2] xMax] [[bank_box 3] xMin]] \
    east     [list [[bank_box 3] xMax] [$die_box xMax]]]

# A fence edge inside a site fails the legalizer's region check, so each
# fence shrinks to whole sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set groups {}
dict for {name span} $region_boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set left [expr {(([lindex $span 0] + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {([lindex $span 1] / $site_width) * $site_width}]
    odb::dbBox_create $region $left [$die_box yMin] $right [$die_box yMax]
    dict set groups $name [odb::dbGroup_create $region $name]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [dict get $groups [unit_region [$inst getName]]] addInst $inst
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Each header bit enters and leaves level with the bank feedthrough pin that
# carries it, so both halves of the bus run straight along their row: bits
# 255 to 0 and the valid bit in the north row (banks 0 and 3), bits 511 to
# 256 in the south row (banks 4 and 7).
proc place_level_with {port bank bank_pin x} {
    set iterm [[$::block findInst u_bank$bank] findITerm $bank_pin]
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer_name [[$shape getTechLayer] getName]
    set width [um [[$::tech findLayer $layer_name] getWidth]]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    place_pin -pin_name $port -layer $layer_name -location [list $x [um $centre]] \
        -pin_size [list 0.24 $width] -force_to_die_boundary

    # place_pin snaps to the first M6 track pattern, which is the south
    # row's, so the shape is put back level with the bank pin.
    set bpin [lindex [[$::block findBTerm $port] getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    set offset [expr {$centre - ([$shape yMin] + [$shape yMax]) / 2}]
    if {$offset != 0} {
        set layer [$shape getTechLayer]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        odb::dbBox_destroy $shape
        odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]
    }
}

for {set bit 0} {$bit < 256} {incr bit} {
    place_level_with hdr_in_data\[$bit\] 0 hd_w\[$bit\] 0
    place_level_with hdr_in_data\[[expr {$bit + 256}]\] 4 hd_w\[$bit\] 0
    place_level_with hdr_out_data\[$bit\] 3 hd_e\[$bit\] $width
    place_level_with hdr_out_data\[[expr {$bit + 256}]\] 7 hd_e\[$bit\] $width
}
place_level_with hdr_in_valid 0 hd_w\[256\] 0
place_level_with hdr_out_valid 3 hd_e\[256\] $width

# Port 0 of the request and response interfaces takes the north half of the
# west edge and port 1 the south half. The miss channel leaves the north half
# of the east edge, fill and evict the south half.
set north_half "[expr {$height / 2}]-$height"
set south_half "0-[expr {$height / 2}]"
set_io_pin_constraint -region left:$north_half -pin_names [port_names {req0_* rsp0_*}]
set_io_pin_constraint -region left:$south_half -pin_names [port_names {req1_* rsp1_*}]
set_io_pin_constraint -region right:$north_half -pin_names [port_names {miss_*}]
set_io_pin_constraint -region right:$south_half -pin_names [port_names {fill_* evict_*}]

# The AHB and time-base pins sit at the west end of the north edge, over the
# west region that holds their units. Spread along the north row, the time
# base's synchronizer was pulled against the fence and failed legalization.
set_io_pin_constraint -region top:0-$west_region \
    -pin_names [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*]
        hprot[*] hwdata[*] hready hreadyout hresp hrdata[*] time_gray[*]}]

# The bank pins of scan, reset and test face the central channel, and the
# abstract leaves no M5 over a bank, so a port above a bank drew its net
# down the bank on M5 in the global route. Each bank's chain ports stand
# above a vertical channel next to its column (channels 1, 2, 3 and 3 for
# columns 0 to 3), and the shared controls above the west region.
for {set bank 0} {$bank < 8} {incr bank} {
    set channel_name channel[expr {min($bank % 4 + 1, 3)}]
    lassign [dict get $region_boxes $channel_name] left right
    set_io_pin_constraint -region top:[um $left]-[um $right] \
        -pin_names [list scan_in\[$bank\] scan_out\[$bank\]]
}
set_io_pin_constraint -region top:0-$west_region -pin_names {rst_n scan_en test_mode}

# The top's two chains start over the west region, where most of their flops
# are. The hclk chain stays there, and the clk chain ends over the east
# region.
set_io_pin_constraint -region top:0-$west_region -pin_names [port_names {scan_in[8] scan_in[9] scan_out[9]}]
set_io_pin_constraint -region top:[expr {$width - $east_region}]-$width -pin_names [port_names {scan_out[8]}]

# The clock enters at mid-length, in the middle vertical channel.
set middle [expr {([[bank_box 1] xMax] + [[bank_box 2] xMin]) / 2}]
place_pin -pin_name clk -layer M5 -location [list [um $middle] $height] \
    -pin_size {0.032 0.24} -force_to_die_boundary

# The pin placer reads one track pattern a layer, so the free pins stay off
# M6 with its two patterns.
place_pins -hor_layers {M4} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set region_width [list west $west_region channel1 $channel channel2 $channel channel3 $channel east $east_region]
set report [open $build_dir/floorplan.txt w]
puts $report [format "%-24s %10.2f x %.2f um" "bank" $bank_width $bank_height]
puts $report [format "%-24s %10.2f x %.2f um" "slice" $width $height]
puts $report [format "%-24s %10.2f um" "central channel" $central_channel]
puts $report [format "%-24s %10.1f um2" "top cell area" $cell_area]
puts $report [format "\n%-24s %10s %12s %12s" "region" "width (um)" "cells (um2)" "synthesized"]
dict for {name span} $region_width {
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set left [expr {max([$row_box xMin], [lindex [dict get $region_boxes $name] 0])}]
        set right [expr {min([$row_box xMax], [lindex [dict get $region_boxes $name] 1])}]
        if {$right > $left} {
            set rows [expr {$rows + [um [expr {$right - $left}]] * [um [$row_box dy]]}]
        }
    }
    puts $report [format "%-24s %10.2f %12.1f %11.1f %%" $name $span [dict get $region_area $name] \
        [expr {100 * [dict get $region_area $name] / $rows}]]
}
close $report
puts [exec cat $build_dir/floorplan.txt]

# Every bank pin and port on its layer's tracks, or the router finds no
# access point (DRT-0073).
set off_track [check_pin_tracks $build_dir/floorplan_pins.txt]
if {$off_track > 0} {
    error "floorplan.tcl: $off_track pins off their tracks, see floorplan_pins.txt"
}

write_db $build_dir/2_1_floorplan.odb
