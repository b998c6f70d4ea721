// Data path outputs compared where the slice reads them: a queue slot's line while the slot
// is valid, and the write-line address and data while the write enable is high
module miter (
  input          clk,
  input          reset,
  input          scan_en,
  input          request_load,
  input  [511:0] request_data,
  input  [5:0]   request_line,
  input          capture_valid,
  input  [5:0]   capture_line,
  input          unit_load,
  input  [527:0] unit_data,
  input          upper_load,
  input          upper_from_return,
  input          upper_from_fill,
  input  [511:0] fill_data,
  input          install_load,
  input          install_from_return,
  input  [511:0] return_read_data,
  input  [511:0] write_read_data
);

  wire         station_valid [0:1];
  wire [2:0]   queue_count [0:1];
  wire [2:0]   queue_valid [0:1];
  wire [17:0]  queue_lines [0:1];
  wire         write_line_enable [0:1];
  wire [5:0]   write_line_address [0:1];
  wire [511:0] write_line_data [0:1];
  wire [15:0]  unit_metadata [0:1];
  wire [511:0] install_data [0:1];
  wire [511:0] response_data [0:1];

  original u_original (
    .clk (clk), .reset (reset), .scan_en (scan_en),
    .request_load (request_load), .request_data (request_data), .request_line (request_line),
    .station_valid (station_valid[0]), .queue_count (queue_count[0]),
    .queue_valid (queue_valid[0]), .queue_lines (queue_lines[0]),
    .capture_valid (capture_valid), .capture_line (capture_line),
    .write_line_enable (write_line_enable[0]), .write_line_address (write_line_address[0]),
    .write_line_data (write_line_data[0]),
    .unit_load (unit_load), .unit_data (unit_data), .unit_metadata (unit_metadata[0]),
    .upper_load (upper_load), .upper_from_return (upper_from_return),
    .upper_from_fill (upper_from_fill), .fill_data (fill_data),
    .install_load (install_load), .install_from_return (install_from_return),
    .return_read_data (return_read_data), .write_read_data (write_read_data),
    .install_data (install_data[0]), .response_data (response_data[0])
  );

  mutant u_mutant (
    .clk (clk), .reset (reset), .scan_en (scan_en),
    .request_load (request_load), .request_data (request_data), .request_line (request_line),
    .station_valid (station_valid[1]), .queue_count (queue_count[1]),
    .queue_valid (queue_valid[1]), .queue_lines (queue_lines[1]),
    .capture_valid (capture_valid), .capture_line (capture_line),
    .write_line_enable (write_line_enable[1]), .write_line_address (write_line_address[1]),
    .write_line_data (write_line_data[1]),
    .unit_load (unit_load), .unit_data (unit_data), .unit_metadata (unit_metadata[1]),
    .upper_load (upper_load), .upper_from_return (upper_from_return),
    .upper_from_fill (upper_from_fill), .fill_data (fill_data),
    .install_load (install_load), .install_from_return (install_from_return),
    .return_read_data (return_read_data), .write_read_data (write_read_data),
    .install_data (install_data[1]), .response_data (response_data[1])
  );

  integer slot;

  always @(*) begin
    assert (station_valid[0] == station_valid[1]);
    assert (queue_count[0] == queue_count[1]);
    assert (queue_valid[0] == queue_valid[1]);
    for (slot = 0; slot < 3; slot = slot + 1) begin
      if (queue_valid[0][slot]) begin
        assert (queue_lines[0][6*slot +: 6] == queue_lines[1][6*slot +: 6]);
      end
    end
    assert (write_line_enable[0] == write_line_enable[1]);
    if (write_line_enable[0]) begin
      assert (write_line_address[0] == write_line_address[1]);
      assert (write_line_data[0] == write_line_data[1]);
    end
    assert (unit_metadata[0] == unit_metadata[1]);
    assert (install_data[0] == install_data[1]);
    assert (response_data[0] == response_data[1]);
  end

endmodule
