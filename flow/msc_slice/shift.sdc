# msc_slice scan shift mode, times in ps, loads in fF

# clocks, both from their own ports at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_en and test_mode high: the scan flops take SI, every clock
# gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n deasserted through shift, as the scan shift testbench
# does. Its path into the APB side's synchronizer of the core reset level would
# otherwise be a crossing whose 1 ns bound also counts the tester's 5 ns.
set_case_analysis 1 [get_ports rst_n]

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

# core-side ports: mesh, channel, backing memory, the core reset and scan chains 0 to 15
# The tester drives rst_n like any other input here, because test_mode bypasses
# the reset synchronizer.
set clk_inputs [get_ports {rst_n mesh_req_valid mesh_req_opcode* mesh_req_addr* mesh_req_id* mesh_req_wdata*
    chan_cmd_credit chan_rd_* mem_req_ready mem_fill_valid mem_fill_tag* mem_fill_data*}]
set clk_outputs [get_ports {mesh_req_ready mesh_rsp_* chan_cmd_valid chan_cmd_write chan_cmd_unit* chan_cmd_tag*
    chan_cmd_wdata* mem_req_valid mem_req_victim mem_req_addr* mem_req_tag* mem_req_data* mem_fill_ready}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# APB-side ports: APB, its reset and scan chain 16
set pclk_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$pclk_outside -max 5000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 5000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# clk and pclk crossings
# The two clocks stay asynchronous in shift. No chain crosses between them, and the
# functional crossings keep their synchronizers, so only the wire delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
