# msc_slice block settings, by stage

set design msc_slice
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build [expr {[info exists ::env(BLOCK_BUILD)] ? [file normalize $::env(BLOCK_BUILD)] : "$root/build/msc_slice"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set kit $::env(FLOW_HOME)/platforms/asap7

# synthesis
set clock_period_ps 1000
set synth_vts {L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}

# floorplan
set core_utilization 0.50
set die_height_per_width 2.5
set frozen_die_width 107.676
set core_margin_x 1.080
set core_margin_y 1.080
set keepout_size 15.0
set keepout_east_of_centre 10.0
set keepout_height_fraction [expr {1.0 / 3.0}]
set keepout_layers {M1 M2 M3 M4 M5}
set lane_count 8
set write_row_bottom 22.68
set return_row_top_margin 22.68
set macro_halo 1.0
set tap_distance 25
set pin_layers_north_south {M5 M7}
set pin_layers_east_west {M4 M6}
# The east pin groups spread over 50 um rather than 35, and the last lane's macros
# keep clear of the east edge, so that the pins can leave on M4 and M6 around and
# over the macro row (global route overflow 1,790 with 35 um and the macros flush
# with the edge, 512 with these settings).
set pin_group_span_east 50.0
set east_pin_escape 3.24
set scan_chains_clk 16
set scan_chains_pclk 1

# power grid
set supply_volts 0.70
set strap_layers {M8 M9}
set strap_width 1.6
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# routing
set signal_routing_layers M2-M7
set clock_routing_layers M4-M7
# The layer adjustments keep M2 and M3 lighter than the layers above: at 0.10 on
# every layer the detailed router's first iteration left 59,293 violations,
# 25,000 of them on M2 and 18,000 on M3 (run route_01), where the cells' pins and
# the via stacks to the upper layers already crowd the tracks. M4 to M7 carry
# what is taken off them.
set grt_adjustments {M2 0.45 M3 0.30 M4 0.15 M5 0.10 M6 0.10 M7 0.10}

# placement
set place_density 0.60
set slvt_share_limit 0.28
set place_repair_iterations 1000
