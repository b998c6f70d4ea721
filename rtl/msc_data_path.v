// Line data registers between the ports and the line buffers. Read units go north through a
// middle and an upper station, which also takes a bypassed fill, request data goes south through a station and a short holding
// queue into the write lines, and line buffer reads go south through the install station.
// The holding queue writes a line only in cycles without a south capture.

module msc_data_path #(
  parameter QUEUE_DEPTH = 3
) (
  input          clk,
  input          reset,
  input          scan_en,

  // request data
  input          request_load,
  input  [511:0] request_data,
  input  [5:0]   request_line,
  output reg     station_valid,
  output reg [2:0] queue_count,
  output [QUEUE_DEPTH-1:0]   queue_valid,
  output [6*QUEUE_DEPTH-1:0] queue_lines,

  // write-line write port
  input          capture_valid,
  input  [5:0]   capture_line,
  output         write_line_enable,
  output [5:0]   write_line_address,
  output [511:0] write_line_data,

  // read unit
  input          unit_load,
  input  [527:0] unit_data,
  output [15:0]  unit_metadata,

  // stations fed by line reads and the fill
  input          upper_load,
  input          upper_from_return,
  input          upper_from_fill,
  input  [511:0] fill_data,
  input          install_load,
  input          install_from_return,
  input  [511:0] return_read_data,
  input  [511:0] write_read_data,
  output [511:0] install_data,
  output [511:0] response_data
);

  // Request station
  reg  [511:0] station_data;
  reg  [5:0]   station_line;
  wire         station_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= request_load;
    end
  end

  msc_clock_gate u_station_gate (
    .clk       (clk),
    .enable    (request_load | reset),
    .scan_en   (scan_en),
    .gated_clk (station_gated_clk)
  );

  always @(posedge station_gated_clk) begin
    station_data <= request_data;
    station_line <= request_line;
  end

  // Holding queue
  localparam [1:0] LAST_SLOT = QUEUE_DEPTH - 1;
  reg  [1:0] queue_head;
  reg  [1:0] queue_tail;
  reg  [QUEUE_DEPTH-1:0] slot_valid;
  wire queue_pop = (queue_count != 3'd0) & ~capture_valid;
  wire queue_push = station_valid;
  wire [511:0] slot_data [0:QUEUE_DEPTH-1];
  wire [5:0]   slot_line [0:QUEUE_DEPTH-1];

  always @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      slot_valid <= {QUEUE_DEPTH{1'b0}};
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == LAST_SLOT) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == LAST_SLOT) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      slot_valid <= (slot_valid & ~({{(QUEUE_DEPTH-1){1'b0}}, queue_pop} << queue_head))
                  | ({{(QUEUE_DEPTH-1){1'b0}}, queue_push} << queue_tail);
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_slot
      reg  [511:0] data;
      reg  [5:0]   line;
      wire         slot_gated_clk;

      msc_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    ((queue_push & (queue_tail == slot)) | reset),
        .scan_en   (scan_en),
        .gated_clk (slot_gated_clk)
      );

      always @(posedge slot_gated_clk) begin
        data <= station_data;
        line <= station_line;
      end

      assign slot_data[slot] = data;
      assign slot_line[slot] = line;
      assign queue_lines[6*slot +: 6] = line;
    end
  endgenerate

  assign queue_valid = slot_valid;

  // Middle station
  reg  [527:0] middle_data;
  wire         middle_gated_clk;

  msc_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (unit_load | reset),
    .scan_en   (scan_en),
    .gated_clk (middle_gated_clk)
  );

  always @(posedge middle_gated_clk) begin
    middle_data <= unit_data;
  end

  assign unit_metadata = middle_data[527:512];

  // South units first on the write port
  assign write_line_enable = capture_valid | queue_pop;
  assign write_line_address = capture_valid ? capture_line : slot_line[queue_head];
  assign write_line_data = capture_valid ? middle_data[511:0] : slot_data[queue_head];

  // Upper station
  reg  [511:0] upper_data;
  wire         upper_gated_clk;

  msc_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (upper_load | reset),
    .scan_en   (scan_en),
    .gated_clk (upper_gated_clk)
  );

  // A fill passes here on its way north only in cycles that no read unit or step needs
  always @(posedge upper_gated_clk) begin
    if (upper_from_fill) begin
      upper_data <= fill_data;
    end else if (upper_from_return) begin
      upper_data <= return_read_data;
    end else begin
      upper_data <= middle_data[511:0];
    end
  end

  assign response_data = upper_data;

  // Install station
  reg  [511:0] install_station;
  wire         install_gated_clk;

  msc_clock_gate u_install_gate (
    .clk       (clk),
    .enable    (install_load | reset),
    .scan_en   (scan_en),
    .gated_clk (install_gated_clk)
  );

  always @(posedge install_gated_clk) begin
    install_station <= install_from_return ? return_read_data : write_read_data;
  end

  assign install_data = install_station;

  // The queue never overflows, because the ready count holds room for it
  always @(posedge clk) begin
    if (!reset) begin
      assert (!queue_push || (queue_count != QUEUE_DEPTH) || queue_pop);
    end
  end

endmodule
