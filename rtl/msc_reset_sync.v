// Reset synchronizer, active-low input to active-high synchronous reset

module msc_reset_sync (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset
);

  wire reset_synced;
  reg  reset_register;

  msc_sync u_sync (
    .clk (clk),
    .d   (~reset_n_in),
    .q   (reset_synced)
  );

  // Third flop drives the reset tree
  always @(posedge clk) begin
    reset_register <= reset_synced;
  end

  // Test bypass gives the tester direct control of the reset
  assign reset = test_mode ? ~reset_n_in : reset_register;

endmodule
