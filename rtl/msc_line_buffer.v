// Sixty-four 512-bit lines in eight 64x64 macros, one lane of 64 bits each, with a free list.
// Lines below SPLIT form the low pool and the rest the high pool, and each pool can give one
// line a cycle.

module msc_line_buffer #(
  parameter SPLIT = 64
) (
  input          clk,
  input          reset,

  input          write_enable,
  input  [5:0]   write_address,
  input  [511:0] write_data,
  input          read_enable,
  input  [5:0]   read_address,
  output [511:0] read_data,

  // free list
  input          take_low,
  output [5:0]   low_line,
  output reg [6:0] low_free_count,
  input          take_high,
  output [5:0]   high_line,
  output reg [6:0] high_free_count,
  input          release_line,
  input  [5:0]   released_line
);

  localparam [6:0] LOW_COUNT = SPLIT;
  localparam [6:0] HIGH_COUNT = 64 - SPLIT;

  // Lanes
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      msc_sram_64x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[64*lane +: 64]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[64*lane +: 64]),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // Free lines, lowest free line of each pool first
  reg  [63:0] free_lines;
  wire        low_found;
  wire        high_found;

  msc_find_first #(
    .WIDTH       (SPLIT),
    .INDEX_WIDTH (6)
  ) u_low_select (
    .request (free_lines[SPLIT-1:0]),
    .found   (low_found),
    .index   (low_line)
  );

  generate
    if (SPLIT < 64) begin : g_high_pool
      wire [5:0] high_offset;

      msc_find_first #(
        .WIDTH       (64 - SPLIT),
        .INDEX_WIDTH (6)
      ) u_high_select (
        .request (free_lines[63:SPLIT]),
        .found   (high_found),
        .index   (high_offset)
      );

      assign high_line = high_offset + LOW_COUNT[5:0];
    end else begin : g_no_high_pool
      assign high_found = 1'b0;
      assign high_line = 6'd0;
    end
  endgenerate

  wire [63:0] taken_low = {63'd0, take_low} << low_line;
  wire [63:0] taken_high = {63'd0, take_high} << high_line;
  wire [63:0] returned = {63'd0, release_line} << released_line;
  wire        returned_low = release_line & ({1'b0, released_line} < LOW_COUNT);
  wire        returned_high = release_line & ~returned_low;

  always @(posedge clk) begin
    if (reset) begin
      free_lines <= {64{1'b1}};
      low_free_count <= LOW_COUNT;
      high_free_count <= HIGH_COUNT;
    end else begin
      free_lines <= (free_lines & ~taken_low & ~taken_high) | returned;
      low_free_count <= low_free_count + {6'd0, returned_low} - {6'd0, take_low};
      high_free_count <= high_free_count + {6'd0, returned_high} - {6'd0, take_high};
    end
  end

  // A take always finds a free line, and a line is never returned twice
  always @(posedge clk) begin
    if (!reset) begin
      assert (!take_low || low_found);
      assert (!take_high || high_found);
      assert (!release_line || !free_lines[released_line]);
    end
  end

endmodule
