// Scan shift of msc_slice through all 17 chains at once
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 17;
  localparam CLK_CHAINS = 16;
  localparam DEPTH = 8192;

  // Lengths and trace results per chain, from the netlist trace
  reg [31:0] chain_table [0:2*CHAINS-1];
  integer bits_wanted;
  integer seed;
  reg [8*256-1:0] chain_file;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] chain_done = {CHAINS{1'b0}};

  // clk at 100 MHz as in shift; apb_pclk slower, so that a flop on the wrong
  // clock drops or repeats bits of its chain
  always #5 clk = ~clk;
  always #7 apb_pclk = ~apb_pclk;

  msc_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .mesh_req_valid  (1'b0),
    .mesh_req_ready  (),
    .mesh_req_opcode (2'b00),
    .mesh_req_addr   (35'd0),
    .mesh_req_id     (10'd0),
    .mesh_req_wdata  (512'd0),
    .mesh_rsp_valid  (),
    .mesh_rsp_write  (),
    .mesh_rsp_id     (),
    .mesh_rsp_data   (),
    .chan_cmd_valid  (),
    .chan_cmd_write  (),
    .chan_cmd_unit   (),
    .chan_cmd_tag    (),
    .chan_cmd_wdata  (),
    .chan_cmd_credit (1'b0),
    .chan_rd_valid   (1'b0),
    .chan_rd_tag     (8'd0),
    .chan_rd_data    (576'd0),
    .mem_req_valid   (),
    .mem_req_ready   (1'b0),
    .mem_req_victim  (),
    .mem_req_addr    (),
    .mem_req_tag     (),
    .mem_req_data    (),
    .mem_fill_valid  (1'b0),
    .mem_fill_ready  (),
    .mem_fill_tag    (18'd0),
    .mem_fill_data   (512'd0),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: no +chains file");
      $finish;
    end
    if (!$value$plusargs("bits=%d", bits_wanted)) begin
      bits_wanted = 256;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(chain_file, chain_table);
  end

  integer checked [0:CHAINS-1];
  integer misses [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];

  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
      wire clock = (chain < CLK_CHAINS) ? clk : apb_pclk;
      integer length;
      integer edges = 0;
      reg [31:0] state;
      reg [DEPTH-1:0] sent = {DEPTH{1'b0}};
      reg expected;

      // Bits go in at the falling edge. Bit n is sampled by the first flop at
      // rising edge n and leaves the last flop after rising edge n + length - 1,
      // inverted once per stage.
      initial begin
        checked[chain] = 0;
        misses[chain] = 0;
        unknowns[chain] = 0;

        // after the table is read
        #0.001;
        length = chain_table[2*chain];
        state = 32'h2545f491 ^ (seed * 32'h9e3779b9) ^ (chain * 32'h85ebca6b);
        if (state == 0) begin
          state = 32'h1;
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[0];
        sent = {sent[DEPTH-2:0], state[0]};
        if (length < 1 || length >= DEPTH) begin
          chain_done[chain] = 1'b1;
        end
      end

      always @(posedge clock) begin
        edges = edges + 1;
      end

      always @(negedge clock) begin
        if (!chain_done[chain] && edges >= length) begin
          expected = sent[length-1] ^ length[0];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            misses[chain] = misses[chain] + 1;
          end
          checked[chain] = checked[chain] + 1;
          if (checked[chain] >= bits_wanted) begin
            chain_done[chain] = 1'b1;
          end
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[0];
        sent = {sent[DEPTH-2:0], state[0]};
      end
    end
  endgenerate

  // A chain that never completes its bits shows as short of them.
  event report;
  integer longest;
  integer position;

  initial begin
    #0.002;
    longest = 0;
    for (position = 0; position < CHAINS; position = position + 1) begin
      if (chain_table[2*position] > longest && chain_table[2*position] < DEPTH) begin
        longest = chain_table[2*position];
      end
    end
    #(14 * (longest + bits_wanted + 16));
    $display("scan shift: time-out");
    -> report;
  end

  // results
  integer index;
  integer length_now;
  integer total_bits = 0;
  integer total_flops = 0;
  integer failed = 0;
  reg trace_bad;
  reg chain_bad;

  initial begin
    wait (&chain_done);
    -> report;
  end

  always @(report) begin
    $display("chain  clock      length   bits  misses  unknown  trace  result");
    for (index = 0; index < CHAINS; index = index + 1) begin
      length_now = chain_table[2*index];
      trace_bad = chain_table[2*index+1] != 0;
      chain_bad = trace_bad || checked[index] < bits_wanted || misses[index] != 0 || unknowns[index] != 0;
      if (chain_bad) begin
        failed = failed + 1;
      end
      total_bits = total_bits + checked[index];
      total_flops = total_flops + length_now;
      $display("%5d  %-9s  %6d  %5d  %6d  %7d  %-5s  %s", index, index < CLK_CHAINS ? "clk" : "apb_pclk",
               length_now, checked[index], misses[index], unknowns[index], trace_bad ? "bad" : "ok",
               chain_bad ? "FAIL" : "PASS");
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits checked", CHAINS, total_flops, total_bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d flops, %0d bits checked", failed, CHAINS, total_flops, total_bits);
    end
    $finish;
  end

endmodule
