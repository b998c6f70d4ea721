// East port registers: miss and victim request held until taken, and the fill in

module msc_mem_port (
  input              clk,
  input              reset,
  input              scan_en,

  // backing-memory path
  output reg         mem_req_valid,
  input              mem_req_ready,
  output reg         mem_req_victim,
  output reg [34:0]  mem_req_addr,
  output reg [17:0]  mem_req_tag,
  output reg [511:0] mem_req_data,
  input              mem_fill_valid,
  output reg         mem_fill_ready,
  input      [17:0]  mem_fill_tag,
  input      [511:0] mem_fill_data,

  // core side
  input              request_load,
  input              request_victim,
  input      [34:0]  request_address,
  input      [17:0]  request_tag,
  input      [511:0] request_data,
  output             request_busy,
  output reg         victim_accepted,
  output reg [7:0]   victim_entry,
  output reg         fill_valid,
  output reg [17:0]  fill_tag,
  output reg [511:0] fill_data
);

  // Request register, loaded only when idle
  always @(posedge clk) begin
    if (reset) begin
      mem_req_valid <= 1'b0;
      mem_req_victim <= 1'b0;
      mem_req_addr <= 35'd0;
      mem_req_tag <= 18'd0;
    end else if (request_load) begin
      mem_req_valid <= 1'b1;
      mem_req_victim <= request_victim;
      mem_req_addr <= request_address;
      mem_req_tag <= request_tag;
    end else if (mem_req_ready) begin
      mem_req_valid <= 1'b0;
    end
  end

  wire data_gated_clk;

  msc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    ((request_load & request_victim) | reset),
    .scan_en   (scan_en),
    .gated_clk (data_gated_clk)
  );

  always @(posedge data_gated_clk) begin
    mem_req_data <= request_data;
    victim_entry <= request_tag[17:10];
  end

  assign request_busy = mem_req_valid;

  // Victim acceptance, one cycle late to keep mem_req_ready off the tracker's entries
  always @(posedge clk) begin
    if (reset) begin
      victim_accepted <= 1'b0;
    end else begin
      victim_accepted <= mem_req_valid & mem_req_ready & mem_req_victim;
    end
  end

  // Fill register, ready whenever out of reset
  wire fill_accept = mem_fill_valid & mem_fill_ready;

  always @(posedge clk) begin
    if (reset) begin
      mem_fill_ready <= 1'b0;
      fill_valid <= 1'b0;
      fill_tag <= 18'd0;
    end else begin
      mem_fill_ready <= 1'b1;
      fill_valid <= fill_accept;
      fill_tag <= mem_fill_tag;
    end
  end

  // Taken in every cycle and used only in the one after an accept
  always @(posedge clk) begin
    fill_data <= mem_fill_data;
  end

  // A new request only replaces one that has gone
  always @(posedge clk) begin
    if (!reset) begin
      assert (!request_load || !mem_req_valid);
    end
  end

endmodule
