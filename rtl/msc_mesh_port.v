// North port registers: request in, response out and the registered ready

module msc_mesh_port (
  input              clk,
  input              reset,
  input              scan_en,

  // mesh stop
  input              mesh_req_valid,
  output reg         mesh_req_ready,
  input      [1:0]   mesh_req_opcode,
  input      [34:0]  mesh_req_addr,
  input      [9:0]   mesh_req_id,
  input      [511:0] mesh_req_wdata,
  output reg         mesh_rsp_valid,
  output reg         mesh_rsp_write,
  output reg [9:0]   mesh_rsp_id,
  output reg [511:0] mesh_rsp_data,

  // core side
  input              ready_next,
  output reg         request_valid,
  output reg [1:0]   request_opcode,
  output reg [34:0]  request_address,
  output reg [9:0]   request_id,
  output reg [511:0] request_data,
  input              response_valid,
  input              response_write,
  input      [9:0]   response_id,
  input              response_data_load,
  input      [511:0] response_data
);

  wire accept = mesh_req_valid & mesh_req_ready;

  // Request register
  always @(posedge clk) begin
    if (reset) begin
      mesh_req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      mesh_req_ready <= ready_next;
      request_valid <= accept;
    end
  end

  // The fields are taken in every cycle and used only in the one after an accept, so they need
  // no enable and never sample a pin through a gated clock
  always @(posedge clk) begin
    request_opcode <= mesh_req_opcode;
    request_address <= mesh_req_addr;
    request_id <= mesh_req_id;
    request_data <= mesh_req_wdata;
  end

  // Response register
  always @(posedge clk) begin
    if (reset) begin
      mesh_rsp_valid <= 1'b0;
      mesh_rsp_write <= 1'b0;
      mesh_rsp_id <= 10'd0;
    end else begin
      mesh_rsp_valid <= response_valid;
      mesh_rsp_write <= response_write;
      mesh_rsp_id <= response_id;
    end
  end

  wire response_gated_clk;

  msc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_data_load | reset),
    .scan_en   (scan_en),
    .gated_clk (response_gated_clk)
  );

  always @(posedge response_gated_clk) begin
    mesh_rsp_data <= response_data;
  end

endmodule
