// South port registers: command with its credit count, write data, and the read unit in

module msc_chan_port #(
  parameter CREDITS = 32
) (
  input              clk,
  input              reset,
  input              scan_en,

  // channel controller
  output reg         chan_cmd_valid,
  output reg         chan_cmd_write,
  output reg [21:0]  chan_cmd_unit,
  output reg [7:0]   chan_cmd_tag,
  output     [575:0] chan_cmd_wdata,
  input              chan_cmd_credit,
  input              chan_rd_valid,
  input      [7:0]   chan_rd_tag,
  // Bytes 66 to 71 of a unit are always zero, so they are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  input      [575:0] chan_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // core side
  input              command_valid,
  input              command_write,
  input      [21:0]  command_unit,
  input      [7:0]   command_tag,
  input      [15:0]  command_metadata,
  input      [511:0] command_data,
  output             credit_available,
  output reg         read_valid,
  output reg [7:0]   read_tag,
  output reg [527:0] read_data
);

  localparam [6:0] CREDIT_COUNT = CREDITS;

  // Command register
  always @(posedge clk) begin
    if (reset) begin
      chan_cmd_valid <= 1'b0;
      chan_cmd_write <= 1'b0;
      chan_cmd_unit <= 22'd0;
      chan_cmd_tag <= 8'd0;
    end else begin
      chan_cmd_valid <= command_valid;
      chan_cmd_write <= command_write;
      chan_cmd_unit <= command_unit & {22{command_valid}};
      chan_cmd_tag <= command_tag & {8{command_valid}};
    end
  end

  // Write data, loaded only for writes
  reg  [511:0] write_data;
  reg  [15:0]  write_metadata;
  wire         write_gated_clk;

  msc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    ((command_valid & command_write) | reset),
    .scan_en   (scan_en),
    .gated_clk (write_gated_clk)
  );

  always @(posedge write_gated_clk) begin
    write_data <= command_data;
    write_metadata <= command_metadata;
  end

  assign chan_cmd_wdata = {48'd0, write_metadata, write_data};

  // Credits
  reg       credit_return;
  reg [6:0] credit_count;

  always @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credit_count <= CREDIT_COUNT;
    end else begin
      credit_return <= chan_cmd_credit;
      credit_count <= credit_count + {6'd0, credit_return} - {6'd0, command_valid};
    end
  end

  assign credit_available = (credit_count != 7'd0);

  // Read unit register
  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_tag <= 8'd0;
    end else begin
      read_valid <= chan_rd_valid;
      read_tag <= chan_rd_tag;
    end
  end

  // Taken in every cycle and used only in the one after a valid
  always @(posedge clk) begin
    read_data <= chan_rd_data[527:0];
  end

  // Never more commands than credits
  always @(posedge clk) begin
    if (!reset) begin
      assert (!command_valid || credit_available);
    end
  end

endmodule
