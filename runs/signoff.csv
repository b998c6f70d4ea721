name,figure,value
msc_slice,bench_accept_to_issue_cycles,5
msc_slice,bench_fill_to_line_cycles,3
msc_slice,bench_hit_lines_per_cycle,1
msc_slice,bench_mixed_requests_per_cycle,0.977
msc_slice,bench_read_to_hit_line_cycles,4
msc_slice,bench_read_to_reissue_cycles,4
msc_slice,bench_requests_per_cycle,1
msc_slice,bench_write_stream_requests_per_cycle,0.14
msc_slice,cell_area_um2,12995
msc_slice,core_area_um2,28175.9
msc_slice,die_area_um2,28985.3
msc_slice,excepted_endpoints,206
msc_slice,exceptions,15
msc_slice,hold_slack_ns,0.003852
msc_slice,max_delays_ns,1
msc_slice,period_ns,1
msc_slice,power_mw,170.609
msc_slice,setup_slack_ns,0.00191
msc_slice,synth_cells,69054
msc_slice,timed_endpoints,73141
msc_slice,wire_length_um,1.23707e+06
