name,figure,value
msc_slice,bench_accept_to_issue_cycles,5
msc_slice,bench_backlog_fill_wait_cycles,97
msc_slice,bench_backlog_hold_accepts,0
msc_slice,bench_backlog_hold_first_reads,0
msc_slice,bench_backlog_hold_readers,6
msc_slice,bench_backlog_install_bound,492
msc_slice,bench_backlog_install_wait_cycles,97
msc_slice,bench_backlog_reserved_wait_cycles,322
msc_slice,bench_backlog_response_bound,360
msc_slice,bench_dirty_overwrites_checked,276
msc_slice,bench_east_blocked_longest_accept_gap,2
msc_slice,bench_east_blocked_requests_per_cycle,0.9735
msc_slice,bench_east_hold_install_wait_cycles,73
msc_slice,bench_east_pulsed_longest_accept_gap,76
msc_slice,bench_east_pulsed_requests_per_cycle,0.747
msc_slice,bench_fill_to_line_cycles,3
msc_slice,bench_hit_lines_per_cycle,1
msc_slice,bench_hold_accepts,0
msc_slice,bench_hold_first_reads,0
msc_slice,bench_hold_release_accept_to_issue_cycles,5
msc_slice,bench_lone_reader_wait_cycles,322
msc_slice,bench_lone_reserved_wait_bound,460
msc_slice,bench_lone_reserved_wait_cycles,323
msc_slice,bench_mixed_requests_per_cycle,0.9775
msc_slice,bench_order_hold_extra_accepts,0
msc_slice,bench_order_hold_windows,1
msc_slice,bench_order_reserved_wait_cycles,205
msc_slice,bench_order_woken_wait_cycles,219
msc_slice,bench_order_write_wait_cycles,210
msc_slice,bench_read_to_hit_line_cycles,4
msc_slice,bench_read_to_reissue_cycles,4
msc_slice,bench_requests_per_cycle,1
msc_slice,bench_victim_order_install_wait_cycles,40
msc_slice,bench_write_stream_requests_per_cycle,0.14
msc_slice,cell_area_um2,12946.9
msc_slice,core_area_um2,28175.9
msc_slice,die_area_um2,28985.3
msc_slice,die_height_per_width,2.5
msc_slice,excepted_endpoints,206
msc_slice,exceptions,15
msc_slice,hold_slack_ns,0.00186
msc_slice,max_delays_ns,1
msc_slice,period_ns,1
msc_slice,power_mw,130.106
msc_slice,setup_slack_ns,0.003636
msc_slice,synth_cells,69522
msc_slice,timed_endpoints,73173
msc_slice,wire_length_um,1.27405e+06
