# msc_slice functional mode, times in ps, loads in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional use, so the scan muxes select D and the
# reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# north, mesh stop
set mesh_inputs [get_ports {mesh_req_valid mesh_req_opcode* mesh_req_addr* mesh_req_id* mesh_req_wdata*}]
set mesh_outputs [get_ports {mesh_req_ready mesh_rsp_*}]
set_input_delay {*}$clk_outside -max 450 $mesh_inputs
set_input_delay {*}$clk_outside -min 0 $mesh_inputs
set_output_delay {*}$clk_outside -max 450 $mesh_outputs
set_output_delay {*}$clk_outside -min 0 $mesh_outputs

# south, channel controller
set chan_inputs [get_ports {chan_cmd_credit chan_rd_*}]
set chan_outputs [get_ports {chan_cmd_valid chan_cmd_write chan_cmd_unit* chan_cmd_tag* chan_cmd_wdata*}]
set_input_delay {*}$clk_outside -max 350 $chan_inputs
set_input_delay {*}$clk_outside -min 0 $chan_inputs
set_output_delay {*}$clk_outside -max 350 $chan_outputs
set_output_delay {*}$clk_outside -min 0 $chan_outputs

# east, backing memory
set mem_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_tag* mem_fill_data*}]
set mem_outputs [get_ports {mem_req_valid mem_req_victim mem_req_addr* mem_req_tag* mem_req_data* mem_fill_ready}]
set_input_delay {*}$clk_outside -max 550 $mem_inputs
set_input_delay {*}$clk_outside -min 0 $mem_inputs
set_output_delay {*}$clk_outside -max 550 $mem_outputs
set_output_delay {*}$clk_outside -min 0 $mem_outputs

# west, APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# west, scan data
# Scan ports carry no data in this mode, but every port keeps a budget. Chains 0 to
# 15 run on clk and get half its period, chain 16 runs on pclk and gets the APB one.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 500 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 500 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[16]}]

# asynchronous resets
# rst_n and apb_presetn are asynchronous and enter through their reset synchronizers,
# so only the wire delay to the first stage is bounded. The input delays only give
# the paths a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports apb_presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# clk and pclk crossings
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer
# or carries data held stable by a toggle handshake, so only the wire delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
