// APB3 registers on pclk and their two crossings into the core clock domain.
// CTRL and BIAS are sent to a core-side copy as held data with a toggle, and the core echoes the
// toggle back. Counter reads send a request toggle, the core takes a snapshot and echoes it, and
// the pclk side then reads the held snapshot. A core reset clears the core's config_loaded flag,
// which the pclk side sees and answers with a reload, aborting any counter read on the way.

module msc_apb_regs (
  input         apb_pclk,
  input         apb_reset,
  input         apb_psel,
  // A transfer starts at psel and is answered in the following cycle, the access phase. CTRL
  // and BIAS are written only at the edge that completes it (psel, penable and pready high), so a
  // transfer that is cut off before its access phase has no effect. Byte offsets and unused data
  // bits are ignored.
  input         apb_penable,
  input         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         clk,
  input         core_reset,
  input         scan_en,
  output        cfg_loaded,
  output        cfg_enable,
  output        cfg_predict_en,
  output        cfg_steer_en,
  output [7:0]  cfg_bias,
  output        snapshot_take,
  input  [31:0] snapshot_hits,
  input  [31:0] snapshot_mispredicts
);

  localparam [7:0] BIAS_RESET = 8'd218;

  // Address decode, word offsets
  wire [9:0] word_address = apb_paddr[11:2];
  wire address_ctrl = (word_address == 10'h000);
  wire address_bias = (word_address == 10'h001);
  wire address_status = (word_address == 10'h002);
  wire address_hits = (word_address == 10'h004);
  wire address_mispredicts = (word_address == 10'h005);
  wire address_counter = address_hits | address_mispredicts;

  // Core state seen from pclk
  wire core_reset_synced;
  wire config_loaded_synced;
  wire config_ack_synced;
  wire count_ack_synced;
  reg  config_toggle_seen;
  reg  count_request_seen;
  reg  config_loaded_register;

  msc_sync u_core_reset_level_sync (
    .clk (apb_pclk),
    .d   (core_reset),
    .q   (core_reset_synced)
  );

  msc_sync u_config_loaded_sync (
    .clk (apb_pclk),
    .d   (config_loaded_register),
    .q   (config_loaded_synced)
  );

  msc_sync u_config_ack_sync (
    .clk (apb_pclk),
    .d   (config_toggle_seen),
    .q   (config_ack_synced)
  );

  msc_sync u_count_ack_sync (
    .clk (apb_pclk),
    .d   (count_request_seen),
    .q   (count_ack_synced)
  );

  // Both acknowledges get one flop more than config_loaded. The core changes them at the same
  // edge or later, so pclk always sees a dropped config_loaded no later than the acknowledge.
  reg config_ack_seen;
  reg count_ack_seen;

  always @(posedge apb_pclk) begin
    config_ack_seen <= config_ack_synced;
    count_ack_seen <= count_ack_synced;
  end

  // Transfer control
  reg        pready_register;
  reg        pslverr_register;
  reg [31:0] prdata_register;
  reg        count_request;
  reg        count_waiting;
  reg        count_issued;

  wire transfer_busy = count_waiting | count_issued;
  wire transfer_start = apb_psel & ~pready_register & ~transfer_busy & ~apb_reset;
  // A counter read asks for its snapshot at the setup edge. A read that is cut off there only
  // refreshes the snapshot, which every later counter read takes again before it answers.
  wire count_start = transfer_start & ~apb_pwrite & address_counter;
  wire transfer_complete = apb_psel & apb_penable & pready_register & ~apb_reset;
  wire register_write = transfer_complete & apb_pwrite & (address_ctrl | address_bias);

  wire core_unavailable = core_reset_synced | ~config_loaded_synced;
  wire count_idle = (count_request == count_ack_seen);
  wire count_abort = core_unavailable & (count_start | transfer_busy);
  wire count_issue = ~core_unavailable & (count_start | count_waiting) & count_idle;
  wire count_done = ~core_unavailable & count_issued & count_idle;
  wire respond = (transfer_start & ~count_start) | count_abort | count_done;

  // CTRL and BIAS
  reg       ctrl_enable;
  reg       ctrl_predict_en;
  reg       ctrl_steer_en;
  reg [7:0] bias;
  wire      register_clk;

  msc_clock_gate u_register_gate (
    .clk       (apb_pclk),
    .enable    (register_write | apb_reset),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always @(posedge register_clk) begin
    if (apb_reset) begin
      ctrl_enable <= 1'b0;
      ctrl_predict_en <= 1'b1;
      ctrl_steer_en <= 1'b1;
      bias <= BIAS_RESET;
    end else if (address_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
      ctrl_predict_en <= apb_pwdata[1];
      ctrl_steer_en <= apb_pwdata[2];
    end else begin
      bias <= apb_pwdata[7:0];
    end
  end

  // Configuration send
  reg       config_toggle;
  reg       config_dirty;
  reg       send_enable;
  reg       send_predict_en;
  reg       send_steer_en;
  reg [7:0] send_bias;
  reg       send_reload;
  wire      send_clk;

  wire config_busy = (config_toggle != config_ack_seen);
  wire config_send = ~apb_reset & ~config_busy & (config_dirty | ~config_loaded_synced);
  wire config_current = config_loaded_synced & ~config_dirty & ~config_busy;

  msc_clock_gate u_send_gate (
    .clk       (apb_pclk),
    .enable    (config_send | apb_reset),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  // Held while the toggle is on its way, sampled by the core
  always @(posedge send_clk) begin
    if (apb_reset) begin
      send_enable <= 1'b0;
      send_predict_en <= 1'b1;
      send_steer_en <= 1'b1;
      send_bias <= BIAS_RESET;
      send_reload <= 1'b0;
    end else begin
      send_enable <= ctrl_enable;
      send_predict_en <= ctrl_predict_en;
      send_steer_en <= ctrl_steer_en;
      send_bias <= bias;
      send_reload <= ~config_loaded_synced;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      config_toggle <= 1'b0;
      config_dirty <= 1'b1;
      count_request <= 1'b0;
      count_waiting <= 1'b0;
      count_issued <= 1'b0;
      pready_register <= 1'b0;
      pslverr_register <= 1'b0;
    end else begin
      config_toggle <= config_toggle ^ config_send;
      config_dirty <= register_write | (config_dirty & ~config_send);
      count_request <= count_request ^ count_issue;
      count_waiting <= (count_start | count_waiting) & ~count_issue & ~count_abort;
      count_issued <= (count_issue | count_issued) & ~count_done & ~count_abort;
      pready_register <= respond;
      pslverr_register <= count_abort;
    end
  end

  // Read data
  wire [31:0] register_value =
    address_ctrl   ? {29'd0, ctrl_steer_en, ctrl_predict_en, ctrl_enable} :
    address_bias   ? {24'd0, bias} :
    address_status ? {30'd0, config_current, core_reset_synced} :
                     32'd0;
  wire [31:0] snapshot_value = address_mispredicts ? snapshot_mispredicts : snapshot_hits;
  wire [31:0] response_data = count_done ? snapshot_value : (apb_pwrite ? 32'd0 : register_value);
  wire        prdata_clk;

  msc_clock_gate u_prdata_gate (
    .clk       (apb_pclk),
    .enable    (respond | apb_reset),
    .scan_en   (scan_en),
    .gated_clk (prdata_clk)
  );

  always @(posedge prdata_clk) begin
    if (apb_reset) begin
      prdata_register <= 32'd0;
    end else begin
      prdata_register <= response_data;
    end
  end

  assign apb_prdata = prdata_register;
  assign apb_pready = pready_register;
  assign apb_pslverr = pslverr_register;

  // Core side of the configuration crossing
  wire config_toggle_synced;

  msc_sync u_config_toggle_sync (
    .clk (clk),
    .d   (config_toggle),
    .q   (config_toggle_synced)
  );

  // Follows the synchronizer in reset too, so a toggle that arrives during a core reset is
  // still acknowledged and the pclk side never waits on it
  always @(posedge clk) begin
    config_toggle_seen <= config_toggle_synced;
  end

  wire config_load = (config_toggle_synced != config_toggle_seen) & ~core_reset;

  reg       core_enable;
  reg       core_predict_en;
  reg       core_steer_en;
  reg [7:0] core_bias;
  wire      core_config_clk;

  msc_clock_gate u_core_config_gate (
    .clk       (clk),
    .enable    (config_load | core_reset),
    .scan_en   (scan_en),
    .gated_clk (core_config_clk)
  );

  always @(posedge core_config_clk) begin
    if (core_reset) begin
      core_enable <= 1'b0;
      core_predict_en <= 1'b1;
      core_steer_en <= 1'b1;
      core_bias <= BIAS_RESET;
    end else begin
      core_enable <= send_enable;
      core_predict_en <= send_predict_en;
      core_steer_en <= send_steer_en;
      core_bias <= send_bias;
    end
  end

  // Only a reload, sent after pclk has seen config_loaded low, sets it again. A load that was
  // already on its way when the core reset would otherwise hide a short reset from the pclk side.
  always @(posedge clk) begin
    if (core_reset) begin
      config_loaded_register <= 1'b0;
    end else if (config_load & send_reload) begin
      config_loaded_register <= 1'b1;
    end
  end

  assign cfg_loaded = config_loaded_register;
  assign cfg_enable = core_enable;
  assign cfg_predict_en = core_predict_en;
  assign cfg_steer_en = core_steer_en;
  assign cfg_bias = core_bias;

  // Core side of the counter crossing
  wire count_request_synced;

  msc_sync u_count_request_sync (
    .clk (clk),
    .d   (count_request),
    .q   (count_request_synced)
  );

  // The acknowledge changes at the edge that loads the snapshot
  always @(posedge clk) begin
    count_request_seen <= count_request_synced;
  end

  assign snapshot_take = (count_request_synced != count_request_seen) & ~core_reset;

endmodule
