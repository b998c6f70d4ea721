// Four-state reset check: no control output of msc_slice is unknown once reset has acted
`timescale 1ns/1ps

module msc_reset_xcheck_tb;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_presetn = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'h000;
  reg [31:0] apb_pwdata = 32'h0;

  wire mesh_req_ready;
  wire mesh_rsp_valid;
  wire mesh_rsp_write;
  wire [9:0] mesh_rsp_id;
  wire [511:0] mesh_rsp_data;
  wire chan_cmd_valid;
  wire chan_cmd_write;
  wire [21:0] chan_cmd_unit;
  wire [7:0] chan_cmd_tag;
  wire [575:0] chan_cmd_wdata;
  wire mem_req_valid;
  wire mem_req_victim;
  wire [34:0] mem_req_addr;
  wire [17:0] mem_req_tag;
  wire [511:0] mem_req_data;
  wire mem_fill_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [16:0] scan_out;

  always #0.5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Data and address inputs stay unknown while their valid is low, so that an
  // unknown can only stay out of the controls if the design keeps it out.
  msc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mesh_req_valid  (1'b0),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_opcode (2'bxx),
    .mesh_req_addr   ({35{1'bx}}),
    .mesh_req_id     ({10{1'bx}}),
    .mesh_req_wdata  ({512{1'bx}}),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_write  (mesh_rsp_write),
    .mesh_rsp_id     (mesh_rsp_id),
    .mesh_rsp_data   (mesh_rsp_data),
    .chan_cmd_valid  (chan_cmd_valid),
    .chan_cmd_write  (chan_cmd_write),
    .chan_cmd_unit   (chan_cmd_unit),
    .chan_cmd_tag    (chan_cmd_tag),
    .chan_cmd_wdata  (chan_cmd_wdata),
    .chan_cmd_credit (1'b0),
    .chan_rd_valid   (1'b0),
    .chan_rd_tag     (8'bxxxxxxxx),
    .chan_rd_data    ({576{1'bx}}),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (1'b1),
    .mem_req_victim  (mem_req_victim),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_req_data    (mem_req_data),
    .mem_fill_valid  (1'b0),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_tag    ({18{1'bx}}),
    .mem_fill_data   ({512{1'bx}}),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (17'b0),
    .scan_out        (scan_out)
  );

  // Control outputs of each domain
  wire [4:0] core_controls = {mesh_req_ready, mesh_rsp_valid, chan_cmd_valid, mem_req_valid, mem_fill_ready};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};

  integer checked = 0;
  integer unknown = 0;
  reg checking = 1'b0;
  reg checking_apb = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^core_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("xcheck: unknown core control %b at %0t ns", core_controls, $time);
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (checking_apb) begin
      checked = checked + 1;
      if (^apb_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("xcheck: unknown APB control %b at %0t ns", apb_controls, $time);
      end
    end
  end

  // One APB write, with setup and access phases
  integer wait_cycles;

  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      @(posedge apb_pclk);
      wait_cycles = 0;
      while (apb_pready !== 1'b1 && wait_cycles < 64) begin
        @(posedge apb_pclk);
        wait_cycles = wait_cycles + 1;
      end
      if (apb_pready !== 1'b1)
        $display("xcheck: APB write to %h got no pready", address);
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  integer cycle;
  reg ready_seen;

  initial begin
    // +no_reset is the bad input that this check must reject
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      apb_presetn = 1'b1;
    end

    // Both resets for six pclk periods; each domain is checked once its synchronizer has passed the reset
    #12;
    checking = 1'b1;
    #33;
    checking_apb = 1'b1;
    #15;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // Idle, then enable and wait for the slice to accept requests
    repeat (300) @(posedge clk);
    apb_write(12'h000, 32'h7);
    ready_seen = 1'b0;
    for (cycle = 0; cycle < 1000; cycle = cycle + 1) begin
      @(posedge clk);
      if (mesh_req_ready === 1'b1)
        ready_seen = 1'b1;
    end

    // A core reset alone, then an APB reset alone
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (1000) @(posedge clk);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (1000) @(posedge clk);

    $display("xcheck: %0d samples, %0d unknown", checked, unknown);
    if (!ready_seen)
      $display("xcheck: mesh_req_ready never rose after enable");
    if (unknown == 0 && ready_seen)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
