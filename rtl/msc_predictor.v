// Way predictor and install steering. The lookup table holds the last hit way of a 4 KB region
// and the install table its last install way, two entries a row in one macro each. Both are read
// as a request arrives and compared two cycles later. A buffer of the last eight install
// decisions covers the time before a table write can be read back, and a biased LFSR draw picks
// the way of a region with no install way yet.

module msc_predictor (
  input         clk,
  input         reset,
  input         scan_en,
  input         predict_enable,
  input         steer_enable,
  input  [7:0]  bias,

  // lookup as a request arrives
  input         s1_valid,
  input  [7:0]  s1_region_index,
  input  [28:0] s3_region,
  output        s3_predicted_way,
  output        s3_install_known,
  output        s3_install_way,

  // hit update and install decision at the tag compare
  input  [28:0] compare_region,
  input         compare_preferred_way,
  input         compare_install_known,
  input         compare_install_way,
  input         hit_update,
  input         hit_way,
  input         install_update,
  output        install_way,

  output reg    clear_done
);

  // Table read, row of two entries with nine spare bits each
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] lookup_row;
  wire [63:0] install_row;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         stage2_valid;
  reg         stage2_half;
  reg [22:0]  stage3_lookup_entry;
  reg [22:0]  stage3_install_entry;
  wire        stage3_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_half <= 1'b0;
    end else begin
      stage2_valid <= s1_valid;
      stage2_half <= s1_region_index[0];
    end
  end

  msc_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (stage3_gated_clk)
  );

  always @(posedge stage3_gated_clk) begin
    stage3_lookup_entry <= stage2_half ? lookup_row[54:32] : lookup_row[22:0];
    stage3_install_entry <= stage2_half ? install_row[54:32] : install_row[22:0];
  end

  // Recent-install buffer, newest in slot 0
  reg  [7:0]  recent_valid;
  reg  [28:0] recent_region [0:7];
  reg  [7:0]  recent_way;
  integer     slot;

  reg  stage3_recent_hit;
  reg  stage3_recent_way;
  reg  compare_recent_hit;
  reg  compare_recent_way;

  always @(*) begin
    stage3_recent_hit = 1'b0;
    stage3_recent_way = 1'b0;
    compare_recent_hit = 1'b0;
    compare_recent_way = 1'b0;
    for (slot = 7; slot >= 0; slot = slot - 1) begin
      if (recent_valid[slot] && (recent_region[slot] == s3_region)) begin
        stage3_recent_hit = 1'b1;
        stage3_recent_way = recent_way[slot];
      end
      if (recent_valid[slot] && (recent_region[slot] == compare_region)) begin
        compare_recent_hit = 1'b1;
        compare_recent_way = recent_way[slot];
      end
    end
  end

  // Prediction for the request in S3
  wire lookup_hit = stage3_lookup_entry[22] & (stage3_lookup_entry[20:0] == s3_region[28:8]);
  wire install_hit = stage3_install_entry[22] & (stage3_install_entry[20:0] == s3_region[28:8]);
  wire preferred_way = ^s3_region[28:15];
  reg  predicted;

  always @(*) begin
    if (!predict_enable) begin
      predicted = preferred_way;
    end else if (lookup_hit) begin
      predicted = stage3_lookup_entry[21];
    end else if (stage3_recent_hit) begin
      predicted = stage3_recent_way;
    end else if (install_hit) begin
      predicted = stage3_install_entry[21];
    end else begin
      predicted = preferred_way;
    end
  end

  assign s3_predicted_way = predicted;
  assign s3_install_known = install_hit;
  assign s3_install_way = stage3_install_entry[21];

  // LFSR, x^16 + x^14 + x^13 + x^11 + 1
  reg [15:0] lfsr;

  always @(posedge clk) begin
    if (reset) begin
      lfsr <= 16'hace1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  wire draw_preferred = (lfsr[7:0] < bias);
  reg  decided_way;

  always @(*) begin
    if (steer_enable && compare_recent_hit) begin
      decided_way = compare_recent_way;
    end else if (steer_enable && compare_install_known) begin
      decided_way = compare_install_way;
    end else begin
      decided_way = draw_preferred ? compare_preferred_way : ~compare_preferred_way;
    end
  end

  assign install_way = decided_way;

  // Recent-install update: every install decision goes in front, so the buffer holds the last
  // eight decisions, and the newest entry of a region (searched last above) is the one that counts
  always @(posedge clk) begin
    if (reset) begin
      recent_valid <= 8'd0;
      recent_way <= 8'd0;
    end else if (install_update) begin
      recent_valid <= {recent_valid[6:0], 1'b1};
      recent_way <= {recent_way[6:0], decided_way};
    end
  end

  wire recent_gated_clk;

  msc_clock_gate u_recent_gate (
    .clk       (clk),
    .enable    (install_update | reset),
    .scan_en   (scan_en),
    .gated_clk (recent_gated_clk)
  );

  always @(posedge recent_gated_clk) begin
    recent_region[0] <= compare_region;
  end

  genvar shift;
  generate
    for (shift = 1; shift < 8; shift = shift + 1) begin : g_recent_shift
      always @(posedge recent_gated_clk) begin
        recent_region[shift] <= recent_region[shift-1];
      end
    end
  endgenerate

  // Table clear after reset, one row of each table a cycle
  reg  [6:0] clear_row;

  always @(posedge clk) begin
    if (reset) begin
      clear_row <= 7'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_done <= 1'b1;
      end
    end
  end

  // Table writes, registered so that the compare stage does not reach the macro pins
  reg        lookup_write;
  reg        install_write;
  reg        table_clear;
  reg [6:0]  table_row;
  reg        table_half;
  reg [22:0] lookup_entry;
  reg [22:0] install_entry;
  wire       table_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      lookup_write <= 1'b0;
      install_write <= 1'b0;
      table_clear <= 1'b0;
    end else begin
      lookup_write <= ~clear_done | hit_update;
      install_write <= ~clear_done | install_update;
      table_clear <= ~clear_done;
    end
  end

  msc_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (~clear_done | hit_update | install_update | reset),
    .scan_en   (scan_en),
    .gated_clk (table_gated_clk)
  );

  always @(posedge table_gated_clk) begin
    table_row <= clear_done ? compare_region[7:1] : clear_row;
    table_half <= compare_region[0];
    lookup_entry <= {1'b1, hit_way, compare_region[28:8]};
    install_entry <= {1'b1, decided_way, compare_region[28:8]};
  end

  wire [63:0] write_mask = table_clear ? {64{1'b1}} : {{32{table_half}}, {32{~table_half}}};
  wire [31:0] lookup_word = {9'd0, lookup_entry};
  wire [31:0] install_word = {9'd0, install_entry};

  msc_sram_128x64 u_lookup_table (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_region_index[7:1]),
    .read_data     (lookup_row),
    .write_enable  (lookup_write),
    .write_address (table_row),
    .write_data    (table_clear ? 64'd0 : {lookup_word, lookup_word}),
    .write_mask    (write_mask)
  );

  msc_sram_128x64 u_install_table (
    .clk           (clk),
    .read_enable   (s1_valid),
    .read_address  (s1_region_index[7:1]),
    .read_data     (install_row),
    .write_enable  (install_write),
    .write_address (table_row),
    .write_data    (table_clear ? 64'd0 : {install_word, install_word}),
    .write_mask    (write_mask)
  );

endmodule
