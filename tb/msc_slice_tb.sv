`timescale 1ns/1ps

`include "msc_model.sv"
`include "msc_environment.svh"

module msc_slice_tb;
  import msc_model::*;
  import msc_bench::*;

  // Clocks
  real period_ns = 1.0;
  real pclk_period_ns = 10.07;
  logic clk = 0;
  logic apb_pclk = 0;

  // Ports
  logic rst_n = 0;
  logic mesh_req_valid = 0;
  wire mesh_req_ready;
  logic [1:0] mesh_req_opcode = 0;
  logic [34:0] mesh_req_addr = 0;
  logic [9:0] mesh_req_id = 0;
  logic [511:0] mesh_req_wdata = 0;
  wire mesh_rsp_valid;
  wire mesh_rsp_write;
  wire [9:0] mesh_rsp_id;
  wire [511:0] mesh_rsp_data;
  wire chan_cmd_valid;
  wire chan_cmd_write;
  wire [21:0] chan_cmd_unit;
  wire [7:0] chan_cmd_tag;
  wire [575:0] chan_cmd_wdata;
  logic chan_cmd_credit = 0;
  logic chan_rd_valid = 0;
  logic [7:0] chan_rd_tag = 0;
  logic [575:0] chan_rd_data = 0;
  wire mem_req_valid;
  logic mem_req_ready = 0;
  wire mem_req_victim;
  wire [34:0] mem_req_addr;
  wire [17:0] mem_req_tag;
  wire [511:0] mem_req_data;
  logic mem_fill_valid = 0;
  wire mem_fill_ready;
  logic [17:0] mem_fill_tag = 0;
  logic [511:0] mem_fill_data = 0;
  logic apb_presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = 0;
  wire [16:0] scan_out;

  msc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_ready(mesh_req_ready),
    .mesh_req_opcode(mesh_req_opcode),
    .mesh_req_addr(mesh_req_addr),
    .mesh_req_id(mesh_req_id),
    .mesh_req_wdata(mesh_req_wdata),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_write(mesh_rsp_write),
    .mesh_rsp_id(mesh_rsp_id),
    .mesh_rsp_data(mesh_rsp_data),
    .chan_cmd_valid(chan_cmd_valid),
    .chan_cmd_write(chan_cmd_write),
    .chan_cmd_unit(chan_cmd_unit),
    .chan_cmd_tag(chan_cmd_tag),
    .chan_cmd_wdata(chan_cmd_wdata),
    .chan_cmd_credit(chan_cmd_credit),
    .chan_rd_valid(chan_rd_valid),
    .chan_rd_tag(chan_rd_tag),
    .chan_rd_data(chan_rd_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_victim(mem_req_victim),
    .mem_req_addr(mem_req_addr),
    .mem_req_tag(mem_req_tag),
    .mem_req_data(mem_req_data),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_tag(mem_fill_tag),
    .mem_fill_data(mem_fill_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The APB clock runs 0.7% slow of 10 ns, so its phase against clk drifts
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    real core_period;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    pclk_period_ns = 10.07 * core_period;
    #(3.331 * core_period);
    forever begin
      #(pclk_period_ns / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  bit environment_running = 0;
  string test_name;
  bit [63:0] run_seed;
  int watchdog_cycles;
  slice_environment env;

  // Neighbours and checks, on the falling clk edge
  always @(negedge clk)
    if (environment_running) begin
      env.rst_n = rst_n;
      env.mesh_req_ready = mesh_req_ready;
      env.mesh_rsp_valid = mesh_rsp_valid;
      env.mesh_rsp_write = mesh_rsp_write;
      env.mesh_rsp_id = mesh_rsp_id;
      env.mesh_rsp_data = mesh_rsp_data;
      env.chan_cmd_valid = chan_cmd_valid;
      env.chan_cmd_write = chan_cmd_write;
      env.chan_cmd_unit = chan_cmd_unit;
      env.chan_cmd_tag = chan_cmd_tag;
      env.chan_cmd_wdata = chan_cmd_wdata;
      env.mem_req_valid = mem_req_valid;
      env.mem_req_victim = mem_req_victim;
      env.mem_req_addr = mem_req_addr;
      env.mem_req_tag = mem_req_tag;
      env.mem_req_data = mem_req_data;
      env.mem_fill_ready = mem_fill_ready;
      env.outputs_unknown = $isunknown({mesh_req_ready, mesh_rsp_valid, chan_cmd_valid, mem_req_valid,
                                        mem_fill_ready, apb_pready});
      env.environment_step();
      mesh_req_valid = env.mesh_req_valid;
      mesh_req_opcode = env.mesh_req_opcode;
      mesh_req_addr = env.mesh_req_addr;
      mesh_req_id = env.mesh_req_id;
      mesh_req_wdata = env.mesh_req_wdata;
      chan_cmd_credit = env.chan_cmd_credit;
      chan_rd_valid = env.chan_rd_valid;
      chan_rd_tag = env.chan_rd_tag;
      chan_rd_data = env.chan_rd_data;
      mem_req_ready = env.mem_req_ready;
      mem_fill_valid = env.mem_fill_valid;
      mem_fill_tag = env.mem_fill_tag;
      mem_fill_data = env.mem_fill_data;
    end

  `include "msc_apb.svh"
  `include "msc_tests.svh"
  `include "msc_review_tests.svh"

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    #(watchdog_cycles * 1.0);
    env.fatal("watchdog: the run did not end");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    env = new(run_seed, test_name);
    env.trace = $test$plusargs("trace");
    reset_shadows();
    environment_running = 1;
    start_run();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mixed": test_mixed();
      "ordering": test_ordering();
      "stress": test_stress();
      "hitstream": test_hit_stream();
      "steering": test_steering();
      "core_reset": test_core_reset();
      "apb": test_apb();
      "findings": test_findings();
      "wait_bounds": test_wait_bounds();
      "east_hold_write": test_east_hold_write();
      "queue_lone_reader": test_queue_lone_reader();
      "victim_order": test_victim_order();
      "victim_reset": test_victim_reset();
      "hold_release": test_hold_release();
      "mispredict_backlog": test_mispredict_backlog();
      "east_hold_rate": test_east_hold_rate();
      "reader_order": test_reader_order();
      default: env.fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
