// Hit and mispredict counters with a snapshot for the APB side

module msc_counters (
  input         clk,
  input         reset,
  input         hit,
  input         mispredict,
  input         snapshot_take,
  output [31:0] snapshot_hits,
  output [31:0] snapshot_mispredicts
);

  reg [31:0] hit_count;
  reg [31:0] mispredict_count;
  reg [31:0] hit_snapshot;
  reg [31:0] mispredict_snapshot;

  // Running counts, wrapping
  always @(posedge clk) begin
    if (reset) begin
      hit_count <= 32'd0;
      mispredict_count <= 32'd0;
    end else begin
      if (hit) begin
        hit_count <= hit_count + 32'd1;
      end
      if (mispredict) begin
        mispredict_count <= mispredict_count + 32'd1;
      end
    end
  end

  // The snapshot is not reset, so that the APB side never samples it while a core reset clears it
  always @(posedge clk) begin
    if (snapshot_take) begin
      hit_snapshot <= hit_count;
      mispredict_snapshot <= mispredict_count;
    end
  end

  assign snapshot_hits = hit_snapshot;
  assign snapshot_mispredicts = mispredict_snapshot;

endmodule
