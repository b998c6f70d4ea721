// Memory-side DRAM-cache controller slice for one stacked-DRAM channel

module msc_slice #(
  parameter TRACKER_ENTRIES = 139,
  parameter CHAN_CREDITS = 32
) (
  input          clk,
  input          rst_n,

  // north, mesh stop
  input          mesh_req_valid,
  output         mesh_req_ready,
  input  [1:0]   mesh_req_opcode,
  input  [34:0]  mesh_req_addr,
  input  [9:0]   mesh_req_id,
  input  [511:0] mesh_req_wdata,
  output         mesh_rsp_valid,
  output         mesh_rsp_write,
  output [9:0]   mesh_rsp_id,
  output [511:0] mesh_rsp_data,

  // south, channel controller
  output         chan_cmd_valid,
  output         chan_cmd_write,
  output [21:0]  chan_cmd_unit,
  output [7:0]   chan_cmd_tag,
  output [575:0] chan_cmd_wdata,
  input          chan_cmd_credit,
  input          chan_rd_valid,
  input  [7:0]   chan_rd_tag,
  input  [575:0] chan_rd_data,

  // east, backing memory
  output         mem_req_valid,
  input          mem_req_ready,
  output         mem_req_victim,
  output [34:0]  mem_req_addr,
  output [17:0]  mem_req_tag,
  output [511:0] mem_req_data,
  input          mem_fill_valid,
  output         mem_fill_ready,
  input  [17:0]  mem_fill_tag,
  input  [511:0] mem_fill_data,

  // west, APB
  input          apb_pclk,
  input          apb_presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  // scan
  input          scan_en,
  input          test_mode,
  // Scan chains are stitched by the flow, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]  scan_out
);

  localparam QUEUE_DEPTH = 3;

  assign scan_out = 17'd0;

  // Resets
  wire core_reset;
  wire apb_reset;

  msc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  msc_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .reset_n_in (apb_presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  // Registers and counters
  wire        cfg_loaded;
  wire        cfg_enable;
  wire        cfg_predict_en;
  wire        cfg_steer_en;
  wire [7:0]  cfg_bias;
  wire        snapshot_take;
  wire [31:0] snapshot_hits;
  wire [31:0] snapshot_mispredicts;
  wire        hit_pulse;
  wire        mispredict_pulse;

  msc_apb_regs u_apb_regs (
    .apb_pclk             (apb_pclk),
    .apb_reset            (apb_reset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .cfg_loaded           (cfg_loaded),
    .cfg_enable           (cfg_enable),
    .cfg_predict_en       (cfg_predict_en),
    .cfg_steer_en         (cfg_steer_en),
    .cfg_bias             (cfg_bias),
    .snapshot_take        (snapshot_take),
    .snapshot_hits        (snapshot_hits),
    .snapshot_mispredicts (snapshot_mispredicts)
  );

  msc_counters u_counters (
    .clk                  (clk),
    .reset                (core_reset),
    .hit                  (hit_pulse),
    .mispredict           (mispredict_pulse),
    .snapshot_take        (snapshot_take),
    .snapshot_hits        (snapshot_hits),
    .snapshot_mispredicts (snapshot_mispredicts)
  );

  // North port
  wire         ready_next;
  wire         request_valid;
  wire [1:0]   request_opcode;
  wire [34:0]  request_address;
  wire [9:0]   request_id;
  wire [511:0] request_data;
  wire         response_valid;
  wire         response_write;
  wire [9:0]   response_id;
  wire         response_data_load;
  wire [511:0] response_data;

  msc_mesh_port u_mesh_port (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_ready     (mesh_req_ready),
    .mesh_req_opcode    (mesh_req_opcode),
    .mesh_req_addr      (mesh_req_addr),
    .mesh_req_id        (mesh_req_id),
    .mesh_req_wdata     (mesh_req_wdata),
    .mesh_rsp_valid     (mesh_rsp_valid),
    .mesh_rsp_write     (mesh_rsp_write),
    .mesh_rsp_id        (mesh_rsp_id),
    .mesh_rsp_data      (mesh_rsp_data),
    .ready_next         (ready_next),
    .request_valid      (request_valid),
    .request_opcode     (request_opcode),
    .request_address    (request_address),
    .request_id         (request_id),
    .request_data       (request_data),
    .response_valid     (response_valid),
    .response_write     (response_write),
    .response_id        (response_id),
    .response_data_load (response_data_load),
    .response_data      (response_data)
  );

  // South port
  wire         command_valid;
  wire         command_write;
  wire [21:0]  command_unit;
  wire [7:0]   command_tag;
  wire [15:0]  command_metadata;
  wire [511:0] install_data;
  wire         credit_available;
  wire         read_valid;
  wire [7:0]   read_tag;
  wire [527:0] read_data;

  msc_chan_port #(
    .CREDITS (CHAN_CREDITS)
  ) u_chan_port (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .chan_cmd_valid   (chan_cmd_valid),
    .chan_cmd_write   (chan_cmd_write),
    .chan_cmd_unit    (chan_cmd_unit),
    .chan_cmd_tag     (chan_cmd_tag),
    .chan_cmd_wdata   (chan_cmd_wdata),
    .chan_cmd_credit  (chan_cmd_credit),
    .chan_rd_valid    (chan_rd_valid),
    .chan_rd_tag      (chan_rd_tag),
    .chan_rd_data     (chan_rd_data),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_unit     (command_unit),
    .command_tag      (command_tag),
    .command_metadata (command_metadata),
    .command_data     (install_data),
    .credit_available (credit_available),
    .read_valid       (read_valid),
    .read_tag         (read_tag),
    .read_data        (read_data)
  );

  // East port
  wire         east_load;
  wire         east_victim;
  wire [34:0]  east_address;
  wire [17:0]  east_tag;
  wire         east_busy;
  wire         victim_accepted;
  wire [7:0]   victim_entry;
  wire         fill_valid;
  wire [17:0]  fill_tag;
  wire [511:0] fill_data;

  msc_mem_port u_mem_port (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_victim  (mem_req_victim),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_req_data    (mem_req_data),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_tag    (mem_fill_tag),
    .mem_fill_data   (mem_fill_data),
    .request_load    (east_load),
    .request_victim  (east_victim),
    .request_address (east_address),
    .request_tag     (east_tag),
    .request_data    (install_data),
    .request_busy    (east_busy),
    .victim_accepted (victim_accepted),
    .victim_entry    (victim_entry),
    .fill_valid      (fill_valid),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data)
  );

  // Line buffers
  wire         write_line_enable;
  wire [5:0]   write_line_address;
  wire [511:0] write_line_data;
  wire         write_line_read_enable;
  wire [5:0]   write_line_read_address;
  wire [511:0] write_line_read_data;
  wire         write_line_take_low;
  wire [5:0]   write_line_low;
  wire         write_line_take_high;
  // Capture lines are 48 to 63, so the sequencer keeps their low four bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0]   write_line_high;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         write_line_release;
  wire [5:0]   write_line_released;
  wire [6:0]   write_line_low_free_count;
  wire [6:0]   write_line_high_free_count;

  // Lines 48 to 63 are kept for victim capture and never hold request data
  msc_line_buffer #(
    .SPLIT (48)
  ) u_write_lines (
    .clk           (clk),
    .reset         (core_reset),
    .write_enable  (write_line_enable),
    .write_address (write_line_address),
    .write_data    (write_line_data),
    .read_enable   (write_line_read_enable),
    .read_address  (write_line_read_address),
    .read_data     (write_line_read_data),
    .take_low        (write_line_take_low),
    .low_line        (write_line_low),
    .low_free_count  (write_line_low_free_count),
    .take_high       (write_line_take_high),
    .high_line       (write_line_high),
    .high_free_count (write_line_high_free_count),
    .release_line    (write_line_release),
    .released_line   (write_line_released)
  );

  wire         return_write_enable;
  wire [5:0]   fill_line;
  wire         return_read_enable;
  wire [5:0]   return_read_address;
  wire [511:0] return_read_data;
  wire         return_take;
  wire [5:0]   return_line;
  wire         return_release;
  wire [5:0]   return_released;
  wire [6:0]   return_free_count;
  // The return lines form one pool
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0]   return_high_unused;
  wire [6:0]   return_high_count_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  msc_line_buffer #(
    .SPLIT (64)
  ) u_return_lines (
    .clk           (clk),
    .reset         (core_reset),
    .write_enable  (return_write_enable),
    .write_address (fill_line),
    .write_data    (fill_data),
    .read_enable   (return_read_enable),
    .read_address  (return_read_address),
    .read_data     (return_read_data),
    .take_low        (return_take),
    .low_line        (return_line),
    .low_free_count  (return_free_count),
    .take_high       (1'b0),
    .high_line       (return_high_unused),
    .high_free_count (return_high_count_unused),
    .release_line    (return_release),
    .released_line   (return_released)
  );

  // Data path
  wire         station_valid;
  wire [2:0]   queue_count;
  wire [QUEUE_DEPTH-1:0]   queue_valid;
  wire [6*QUEUE_DEPTH-1:0] queue_lines;
  wire         capture_valid;
  wire [5:0]   capture_line;
  wire         unit_load;
  wire [15:0]  unit_metadata;
  wire         upper_load;
  wire         upper_from_return;
  wire         upper_from_fill;
  wire         install_load;
  wire         install_from_return;
  wire         request_write = request_valid & (request_opcode == 2'd1);

  msc_data_path #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_data_path (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .request_load        (request_write),
    .request_data        (request_data),
    .request_line        (write_line_low),
    .station_valid       (station_valid),
    .queue_count         (queue_count),
    .queue_valid         (queue_valid),
    .queue_lines         (queue_lines),
    .capture_valid       (capture_valid),
    .capture_line        (capture_line),
    .write_line_enable   (write_line_enable),
    .write_line_address  (write_line_address),
    .write_line_data     (write_line_data),
    .unit_load           (unit_load),
    .unit_data           (read_data),
    .unit_metadata       (unit_metadata),
    .upper_load          (upper_load),
    .upper_from_return   (upper_from_return),
    .upper_from_fill     (upper_from_fill),
    .fill_data           (fill_data),
    .install_load        (install_load),
    .install_from_return (install_from_return),
    .return_read_data    (return_read_data),
    .write_read_data     (write_line_read_data),
    .install_data        (install_data),
    .response_data       (response_data)
  );

  // Tracker
  wire        s2_valid;
  wire        s3_valid;
  wire        s4_valid;
  wire [28:0] s3_region;
  wire        s3_predicted_way;
  wire        s3_install_known;
  wire        s3_install_way;
  wire        s4_read_request;
  wire [21:0] s4_unit;
  wire [7:0]  s4_index;
  wire        s4_read_issued;
  wire        s4_starts_reader;
  wire        action_go;
  wire [7:0]  grant_index;
  wire [3:0]  grant_phase;
  wire [5:0]  grant_line;
  wire        east_available;
  wire        return_available;
  wire        write_line_available;
  wire        hold_reads;
  wire [6:0]  payload_read_row;
  wire [63:0] payload_row;
  wire [3:0]  p2_phase;
  wire [15:0] p2_hash;
  wire        p2_predicted_way;
  wire        p2_way;
  wire        p2_install_known;
  wire        p2_install_way;
  wire        p2_first_dirty;
  wire [5:0]  p2_line;
  wire        update_valid;
  wire [7:0]  update_index;
  wire [3:0]  update_phase;
  wire        update_way;
  wire        update_first_dirty;
  wire [5:0]  update_line;
  wire        update_release;
  wire        update_free;
  wire [7:0]  fill_index;
  wire        fill_update_valid;
  wire [3:0]  fill_update_phase;
  wire        wake_valid;
  wire [7:0]  entry_free_count;

  msc_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .s1_valid             (request_valid),
    .s1_opcode            (request_opcode),
    .s1_address           (request_address),
    .s1_id                (request_id),
    .s1_line              (write_line_low),
    .s2_valid             (s2_valid),
    .s3_valid             (s3_valid),
    .s4_valid             (s4_valid),
    .s3_region            (s3_region),
    .s3_predicted_way     (s3_predicted_way),
    .s3_install_known     (s3_install_known),
    .s3_install_way       (s3_install_way),
    .s4_read_request      (s4_read_request),
    .s4_unit              (s4_unit),
    .s4_index             (s4_index),
    .s4_read_issued       (s4_read_issued),
    .s4_starts_reader     (s4_starts_reader),
    .unit_next            (chan_rd_valid),
    .action_go            (action_go),
    .grant_index          (grant_index),
    .grant_phase          (grant_phase),
    .grant_line           (grant_line),
    .east_available       (east_available),
    .return_available     (return_available),
    .write_line_available (write_line_available),
    .hold_reads           (hold_reads),
    .unit_valid           (read_valid),
    .unit_tag             (read_tag),
    .payload_read_row     (payload_read_row),
    .payload_row          (payload_row),
    .p2_phase             (p2_phase),
    .p2_hash              (p2_hash),
    .p2_predicted_way     (p2_predicted_way),
    .p2_way               (p2_way),
    .p2_install_known     (p2_install_known),
    .p2_install_way       (p2_install_way),
    .p2_first_dirty       (p2_first_dirty),
    .p2_line              (p2_line),
    .update_valid         (update_valid),
    .update_index         (update_index),
    .update_phase         (update_phase),
    .update_way           (update_way),
    .update_first_dirty   (update_first_dirty),
    .update_line          (update_line),
    .update_release       (update_release),
    .update_free          (update_free),
    .fill_index           (fill_index),
    .fill_line            (fill_line),
    .fill_update_valid    (fill_update_valid),
    .fill_update_phase    (fill_update_phase),
    .victim_accepted      (victim_accepted),
    .victim_entry         (victim_entry),
    .wake_valid           (wake_valid),
    .free_count           (entry_free_count)
  );

  // Predictor
  wire [28:0] compare_region;
  wire        compare_preferred_way;
  wire        compare_install_known;
  wire        compare_install_way;
  wire        hit_update;
  wire        hit_way;
  wire        install_update;
  wire        install_way;
  wire        clear_done;

  msc_predictor u_predictor (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .predict_enable        (cfg_predict_en),
    .steer_enable          (cfg_steer_en),
    .bias                  (cfg_bias),
    .s1_valid              (request_valid),
    .s1_region_index       (request_address[13:6]),
    .s3_region             (s3_region),
    .s3_predicted_way      (s3_predicted_way),
    .s3_install_known      (s3_install_known),
    .s3_install_way        (s3_install_way),
    .compare_region        (compare_region),
    .compare_preferred_way (compare_preferred_way),
    .compare_install_known (compare_install_known),
    .compare_install_way   (compare_install_way),
    .hit_update            (hit_update),
    .hit_way               (hit_way),
    .install_update        (install_update),
    .install_way           (install_way),
    .clear_done            (clear_done)
  );

  // Sequencer
  msc_sequencer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sequencer (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .accept_enable           (cfg_loaded & cfg_enable & clear_done),
    .mesh_ready              (mesh_req_ready),
    .ready_next              (ready_next),
    .s1_valid                (request_valid),
    .s1_opcode               (request_opcode),
    .s2_valid                (s2_valid),
    .s3_valid                (s3_valid),
    .s4_valid                (s4_valid),
    .s4_read_request         (s4_read_request),
    .s4_unit                 (s4_unit),
    .s4_index                (s4_index),
    .s4_read_issued          (s4_read_issued),
    .s4_starts_reader        (s4_starts_reader),
    .entry_free_count        (entry_free_count),
    .wake_valid              (wake_valid),
    .action_go               (action_go),
    .grant_index             (grant_index),
    .grant_phase             (grant_phase),
    .grant_line              (grant_line),
    .east_available          (east_available),
    .return_available        (return_available),
    .write_line_available    (write_line_available),
    .hold_reads              (hold_reads),
    .payload_read_row        (payload_read_row),
    .payload_row             (payload_row),
    .p2_phase                (p2_phase),
    .p2_hash                 (p2_hash),
    .p2_predicted_way        (p2_predicted_way),
    .p2_way                  (p2_way),
    .p2_install_known        (p2_install_known),
    .p2_install_way          (p2_install_way),
    .p2_first_dirty          (p2_first_dirty),
    .p2_line                 (p2_line),
    .update_valid            (update_valid),
    .update_index            (update_index),
    .update_phase            (update_phase),
    .update_way              (update_way),
    .update_first_dirty      (update_first_dirty),
    .update_line             (update_line),
    .update_release          (update_release),
    .update_free             (update_free),
    .fill_index              (fill_index),
    .fill_update_valid       (fill_update_valid),
    .fill_update_phase       (fill_update_phase),
    .station_valid           (station_valid),
    .queue_count             (queue_count),
    .queue_valid             (queue_valid),
    .queue_lines             (queue_lines),
    .capture_valid           (capture_valid),
    .capture_line            (capture_line),
    .unit_load               (unit_load),
    .unit_metadata           (unit_metadata),
    .upper_load              (upper_load),
    .upper_from_return       (upper_from_return),
    .upper_from_fill         (upper_from_fill),
    .install_load            (install_load),
    .install_from_return     (install_from_return),
    .write_line_take_low     (write_line_take_low),
    .write_line_low_free_count  (write_line_low_free_count),
    .write_line_take_high    (write_line_take_high),
    .write_line_high         (write_line_high[3:0]),
    .write_line_high_free_count (write_line_high_free_count),
    .write_line_release      (write_line_release),
    .write_line_released     (write_line_released),
    .write_line_read_enable  (write_line_read_enable),
    .write_line_read_address (write_line_read_address),
    .return_write_enable     (return_write_enable),
    .return_read_enable      (return_read_enable),
    .return_read_address     (return_read_address),
    .return_take             (return_take),
    .return_high             (return_line),
    .return_release          (return_release),
    .return_released         (return_released),
    .return_free_count       (return_free_count),
    .command_valid           (command_valid),
    .command_write           (command_write),
    .command_unit            (command_unit),
    .command_tag             (command_tag),
    .command_metadata        (command_metadata),
    .credit_available        (credit_available),
    .read_valid              (read_valid),
    .read_tag                (read_tag),
    .east_load               (east_load),
    .east_victim             (east_victim),
    .east_address            (east_address),
    .east_tag                (east_tag),
    .east_busy               (east_busy),
    .fill_valid              (fill_valid),
    .fill_tag                (fill_tag),
    .response_valid          (response_valid),
    .response_write          (response_write),
    .response_id             (response_id),
    .response_data_load      (response_data_load),
    .compare_region          (compare_region),
    .compare_preferred_way   (compare_preferred_way),
    .compare_install_known   (compare_install_known),
    .compare_install_way     (compare_install_way),
    .hit_update              (hit_update),
    .hit_way                 (hit_way),
    .install_update          (install_update),
    .install_way             (install_way),
    .hit_pulse               (hit_pulse),
    .mispredict_pulse        (mispredict_pulse)
  );

endmodule
