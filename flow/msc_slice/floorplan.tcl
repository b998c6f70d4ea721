source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/pins.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/power.tcl
set_thread_count $threads

# netlist
foreach file [kit_lef {L SL}] {
    read_lef $file
}
read_timing_views SS
read_verilog $build/1_synth.v
link_design $design
set_cell_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
metric synth_cell_area_um2 [format %.1f $cell_area]
metric macro_area_um2 [format %.1f $macro_area]

# ABC's fanout buffers come out: they form long chains of small buffers, and
# repair after global placement buffers those nets by distance instead.
remove_buffers

# Every flop becomes a scan flop now, after the outline has been sized from the
# synthesized area. The chains are stitched after global placement.
metric scan_flops [scan_swap $block scan_en]

# The outline is frozen: W by 2.5 W, with W as sized at RTL freeze from the
# synthesized area at 50% utilization (run place_08). Sizing it again from a
# later netlist moved the die by 0.2 um and every pin with it (run route_14).
set die_width $frozen_die_width
set die_height [expr {$die_width * $die_height_per_width}]
set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
metric die_width_um [format %.3f $die_width]
metric die_height_um [format %.3f $die_height]
metric core_area_um2 [format %.1f [expr {$core_width * ($core_y1 - $core_y0)}]]
metric start_utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * ($core_y1 - $core_y0))}]]

# keep-out for the thermal diode and process monitor
set keepout_x [expr {$die_width / 2.0 + $keepout_east_of_centre}]
set keepout_y [expr {$die_height * $keepout_height_fraction}]
set half [expr {$keepout_size / 2.0}]
set keepout [lmap value [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
    [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows through the keep-out are split round it, which cuts their rails too.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1} continue
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_x0 - $x) / $site_dbu}]
    set east_x [expr {$x + int(ceil(double($keepout_x1 - $x) / $site_dbu)) * $site_dbu}]
    set east_sites [expr {($x_end - $east_x) / $site_dbu}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_dbu
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
    }
}

# Lane i of the line buffers sits in column i, counted from the west, on the site
# grid and inside the column. Columns pair up, and each pair's macros face a shared
# channel: the west one mirrored (MY) so that its pins, on the macro's left edge
# in R0, turn east. The last lane leaves a strip for the east pins.
set column_width [expr {$core_width / $lane_count}]
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
set row_height 0.270
set site_width 0.054
set write_row_y [snap [expr {$core_y0 + $write_row_bottom}] $row_height]
set return_row_y [snap [expr {$core_y1 - $return_row_top_margin - 28.0}] $row_height]
foreach inst [$block getInsts] {
    if {![regexp {^u_(write|return)_lines\.g_lane\\?\[(\d+)\\?\]\.u_sram\.u_macro$} [$inst getName] -> group lane]} continue
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$lane % 2 == 0} {
        set sites [expr {int(ceil($lane * $column_width / $site_width - 1e-6))}]
        set orientation MY
    } else {
        set east_end [expr {($lane + 1) * $column_width - ($lane == $lane_count - 1 ? $east_pin_escape : 0.0)}]
        set sites [expr {int(floor(($east_end - $width) / $site_width + 1e-6))}]
        set orientation R0
    }
    set x [expr {$core_x0 + $sites * $site_width}]
    set y [expr {$group eq "write" ? $write_row_y : $return_row_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# The three 128x64 macros stand against the east edge of the middle band, pins
# facing west into the tracker and sequencer: payload lowest, nearest the read
# units from the south, and the two region tables above it.
set middle_order {u_tracker.u_payload.u_macro u_predictor.u_install_table.u_macro u_predictor.u_lookup_table.u_macro}
set middle_gap 4.05
set middle_height 0.0
foreach name $middle_order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    set middle_height [expr {$middle_height + [[$inst getMaster] getHeight] / double($dbu)}]
}
set middle_height [expr {$middle_height + $middle_gap * ([llength $middle_order] - 1)}]
set band_bottom [expr {$write_row_y + 28.0}]
set band_top $return_row_y
if {$middle_height > $band_top - $band_bottom - 2 * $middle_gap} {
    error "the middle band ($band_bottom to $band_top um) cannot hold the 128x64 macros"
}
set y [snap [expr {($band_bottom + $band_top - $middle_height) / 2.0}] $row_height]
foreach name $middle_order {
    set master [[$block findInst $name] getMaster]
    set x [expr {$core_x0 + [snap [expr {$core_width - [$master getWidth] / double($dbu)}] $site_width]}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set y [snap [expr {$y + [$master getHeight] / double($dbu) + $middle_gap}] $row_height]
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isFixed]} {
            error "macro [$inst getName] was not placed by the floorplan"
        }
        incr macro_count
    }
}
metric macro_count $macro_count

# Taps, with rows cut round the macros. Row pieces under 4 um are dropped: the
# strip east of the last lane is for pins, and its rails would reach no strap.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 4.0

# The east-edge lane macros leave a strip for the east pins' escape. Its row
# segments are cut off by the macro from every via stack of the grid, so cells
# there would have no supply: the strip gets a blockage and loses its rows and taps.
set east_edge [expr {round($core_x1 * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![regexp {^u_(write|return)_lines\.g_lane\\?\[7\\?\]\.u_sram\.u_macro$} [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [$box xMax]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    odb::dbBlockage_create $block $x0 $y0 $east_edge $y1
    set strip_x0 [expr {$x0 - $halo_dbu}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= $strip_x0 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
            odb::dbRow_destroy $row
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] >= $strip_x0 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            odb::dbInst_destroy $cell
        }
    }
}

# North edge: lane i's request data and response data interleaved over column i,
# request and response control over the four central columns.
set lane_pins {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set low [expr {$lane * 64}]
    lappend lane_pins [interleave [bus_bits mesh_req_wdata $low [expr {$low + 63}]] [bus_bits mesh_rsp_data $low [expr {$low + 63}]]]
}
set control [concat mesh_req_valid mesh_req_ready [bus_bits mesh_req_opcode 0 1] [bus_bits mesh_req_addr 0 34] \
    [bus_bits mesh_req_id 0 9] mesh_rsp_valid mesh_rsp_write [bus_bits mesh_rsp_id 0 9]]
place_edge_pins north [lane_edge_placements $lane_pins $control {2 3 4 5} $core_x0 $column_width] $pin_layers_north_south

# South edge: lane i's write and read data over column i, followed by byte i of
# the unit's metadata. Command and read control go over the four central columns,
# nearest the tag compare.
set lane_pins {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set low [expr {$lane * 64}]
    set meta [expr {512 + $lane * 8}]
    lappend lane_pins [concat \
        [interleave [bus_bits chan_cmd_wdata $low [expr {$low + 63}]] [bus_bits chan_rd_data $low [expr {$low + 63}]]] \
        [interleave [bus_bits chan_cmd_wdata $meta [expr {$meta + 7}]] [bus_bits chan_rd_data $meta [expr {$meta + 7}]]]]
}
set control [concat chan_cmd_valid chan_cmd_write [bus_bits chan_cmd_unit 0 21] [bus_bits chan_cmd_tag 0 7] chan_cmd_credit \
    chan_rd_valid [bus_bits chan_rd_tag 0 7]]
place_edge_pins south [lane_edge_placements $lane_pins $control {2 3 4 5} $core_x0 $column_width] $pin_layers_north_south

# East edge: fill pins beside the return lines, miss and victim pins beside the
# write lines, each group centred on its macro row. A group takes at least two
# tracks a pin on each layer.
proc east_group {pins centre} {
    set pitch [expr {[lindex [layer_tracks M6] 2] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set span [expr {max($::pin_group_span_east, [llength $pins] * $pitch + 1.0)}]
    return [spread $pins [expr {$centre - $span / 2.0}] [expr {$centre + $span / 2.0}]]
}
set req_pins [concat mem_req_valid mem_req_ready mem_req_victim [bus_bits mem_req_tag 0 17] [bus_bits mem_req_addr 0 34] \
    [bus_bits mem_req_data 0 511]]
set fill_pins [concat mem_fill_valid mem_fill_ready [bus_bits mem_fill_tag 0 17] [bus_bits mem_fill_data 0 511]]
set east [concat [east_group $req_pins [expr {$write_row_y + 14.0}]] [east_group $fill_pins [expr {$return_row_y + 14.0}]]]
place_edge_pins east $east $pin_layers_east_west

# West edge at mid-height: scan, APB, then the clocks and resets, four tracks a pin.
set west_pins [concat [bus_bits scan_in 0 16] scan_en test_mode apb_presetn apb_psel apb_penable apb_pwrite \
    [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] apb_pready apb_pslverr \
    apb_pclk rst_n clk [bus_bits scan_out 0 16]]
set span [expr {[llength $west_pins] * 0.192}]
set middle [expr {$die_height / 2.0}]
place_edge_pins west [spread $west_pins [expr {$middle - $span / 2.0}] [expr {$middle + $span / 2.0}]] $pin_layers_east_west
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
    error "pins left unplaced: $unplaced"
}

# power grid
source [file join [file dirname [info script]] pdn.tcl]

write_metrics $build/2_floorplan.metrics
write_db $build/2_floorplan.odb
