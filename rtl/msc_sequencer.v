// Sequencer. Read units from the channel and tracker entries picked for their next step share
// one three-stage pipeline that reads the payload and then compares or acts. The compare answers a
// hit north at once and sends a mispredict to the other way, and the steps carry a double miss
// through victim capture, write-back, the miss east and the install. The command, north and
// payload slots are shared out here, with one gap in the first-read stream per extra command or
// waiting entry.

module msc_sequencer #(
  parameter QUEUE_DEPTH = 3
) (
  input         clk,
  input         reset,
  input         scan_en,

  // configuration and ready
  input         accept_enable,
  input         mesh_ready,
  output        ready_next,

  // north register
  input         s1_valid,
  input  [1:0]  s1_opcode,

  // tracker front
  input         s2_valid,
  input         s3_valid,
  input         s4_valid,
  input         s4_read_request,
  input  [21:0] s4_unit,
  input  [7:0]  s4_index,
  output        s4_read_issued,
  input         s4_starts_reader,
  input  [7:0]  entry_free_count,
  input         wake_valid,

  // tracker grant and entry fields
  input         action_go,
  input  [7:0]  grant_index,
  input  [3:0]  grant_phase,
  input  [5:0]  grant_line,
  output        east_available,
  output        return_available,
  output        write_line_available,
  input         hold_reads,
  output [6:0]  payload_read_row,
  // Bit 31 of each half is a spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0] payload_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [3:0]  p2_phase,
  input  [15:0] p2_hash,
  input         p2_predicted_way,
  input         p2_way,
  input         p2_install_known,
  input         p2_install_way,
  input         p2_first_dirty,
  input  [5:0]  p2_line,

  // tracker update, one cycle after the compare stage
  output reg       update_valid,
  output reg [7:0] update_index,
  output reg [3:0] update_phase,
  output reg       update_way,
  output reg       update_first_dirty,
  output reg [5:0] update_line,
  output reg       update_release,
  output reg       update_free,
  output [7:0]  fill_index,
  output        fill_update_valid,
  output [3:0]  fill_update_phase,

  // data path
  input         station_valid,
  input  [2:0]  queue_count,
  input  [QUEUE_DEPTH-1:0]   queue_valid,
  input  [6*QUEUE_DEPTH-1:0] queue_lines,
  output        capture_valid,
  output [5:0]  capture_line,
  output        unit_load,
  input  [15:0] unit_metadata,
  output        upper_load,
  output        upper_from_return,
  output        upper_from_fill,
  output        install_load,
  output        install_from_return,

  // write lines
  output        write_line_take_low,
  input  [6:0]  write_line_low_free_count,
  output reg    write_line_take_high,
  input  [3:0]  write_line_high,
  input  [6:0]  write_line_high_free_count,
  output reg    write_line_release,
  output reg [5:0] write_line_released,
  output        write_line_read_enable,
  output [5:0]  write_line_read_address,

  // return lines
  output        return_write_enable,
  output        return_read_enable,
  output [5:0]  return_read_address,
  output reg    return_take,
  input  [5:0]  return_high,
  output reg    return_release,
  output reg [5:0] return_released,
  input  [6:0]  return_free_count,

  // south port
  output        command_valid,
  output        command_write,
  output [21:0] command_unit,
  output [7:0]  command_tag,
  output [15:0] command_metadata,
  input         credit_available,
  input         read_valid,
  input  [7:0]  read_tag,

  // east port
  output reg    east_load,
  output reg    east_victim,
  output reg [34:0] east_address,
  output [17:0] east_tag,
  input         east_busy,
  input         fill_valid,
  input  [17:0] fill_tag,

  // north response
  output        response_valid,
  output        response_write,
  output [9:0]  response_id,
  output        response_data_load,

  // predictor
  output [28:0] compare_region,
  output        compare_preferred_way,
  output        compare_install_known,
  output        compare_install_way,
  output reg    hit_update,
  output reg    hit_way,
  output reg    install_update,
  input         install_way,

  // counters
  output reg    hit_pulse,
  output reg    mispredict_pulse
);

  localparam [3:0] PH_BLOCKED      = 4'd0;
  localparam [3:0] PH_FIRST        = 4'd1;
  localparam [3:0] PH_WAIT_FIRST   = 4'd2;
  localparam [3:0] PH_REISSUE      = 4'd3;
  localparam [3:0] PH_WAIT_REISSUE = 4'd4;
  localparam [3:0] PH_VICTIM_READ  = 4'd5;
  localparam [3:0] PH_WAIT_VICTIM  = 4'd6;
  localparam [3:0] PH_VICTIM_SEND  = 4'd7;
  localparam [3:0] PH_MISS         = 4'd8;
  localparam [3:0] PH_WAIT_FILL    = 4'd9;
  localparam [3:0] PH_FILL_RESPOND = 4'd10;
  localparam [3:0] PH_INSTALL      = 4'd11;
  localparam [3:0] PH_WRITE        = 4'd12;
  localparam [3:0] PH_COMPLETE     = 4'd13;

  function is_reader;
    input [3:0] phase;
    begin
      is_reader = (phase == PH_FIRST) | (phase == PH_REISSUE) | (phase == PH_VICTIM_READ)
                | (phase == PH_VICTIM_SEND) | (phase == PH_MISS) | (phase == PH_FILL_RESPOND)
                | (phase == PH_INSTALL) | (phase == PH_WRITE) | (phase == PH_COMPLETE);
    end
  endfunction

  function is_east;
    input [3:0] phase;
    begin
      is_east = (phase == PH_VICTIM_SEND) | (phase == PH_MISS);
    end
  endfunction

  // Capture lines and the entries that own them. An entry owns at most one, from its reissue to
  // its hit, its clean victim or its victim write-back.
  wire [15:0]     capture_owned;
  wire [8*16-1:0] capture_owner;

  // P1: payload read, by a read unit or else by the granted entry
  wire       p1_unit = read_valid;
  wire       p1_valid = p1_unit | action_go;
  wire [7:0] p1_index = p1_unit ? read_tag : grant_index;
  reg  [15:0] capture_match;
  reg  [3:0]  capture_index;
  integer     owner;

  always @(*) begin
    capture_index = 4'd0;
    for (owner = 0; owner < 16; owner = owner + 1) begin
      capture_match[owner] = capture_owned[owner] & (capture_owner[8*owner +: 8] == p1_index);
      capture_index = capture_index | ({4{capture_match[owner]}} & owner[3:0]);
    end
  end

  // A write whose data still waits in the holding queue reads a stale line, and is turned back in P3
  wire [5:0] queue_line [0:QUEUE_DEPTH-1];
  reg        queue_hit;
  integer    slot;

  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < QUEUE_DEPTH; slot_index = slot_index + 1) begin : g_queue_line
      assign queue_line[slot_index] = queue_lines[6*slot_index +: 6];
    end
  endgenerate

  always @(*) begin
    queue_hit = 1'b0;
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
      queue_hit = queue_hit | (queue_valid[slot] & (queue_line[slot] == grant_line));
    end
  end

  assign payload_read_row = p1_index[7:1];
  assign unit_load = p1_unit;

  assign return_read_enable = action_go & ((grant_phase == PH_FILL_RESPOND) | (grant_phase == PH_INSTALL));
  assign return_read_address = grant_line;
  assign write_line_read_enable = action_go & ((grant_phase == PH_WRITE) | (grant_phase == PH_VICTIM_SEND));
  assign write_line_read_address = (grant_phase == PH_VICTIM_SEND) ? {2'b11, capture_index} : grant_line;

  // P2 registers
  reg        p2_valid;
  reg        p2_unit;
  reg [3:0]  p2_step;
  reg [7:0]  p2_index;
  reg        p2_capture_valid;
  reg [3:0]  p2_capture_line;
  reg        p2_stale;
  reg        p2_east;
  wire       p2_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_unit <= 1'b0;
      p2_step <= PH_BLOCKED;
      p2_east <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_unit <= p1_unit;
      p2_step <= p1_unit ? PH_BLOCKED : grant_phase;
      p2_east <= action_go & ~p1_unit & is_east(grant_phase);
    end
  end

  msc_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (p1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (p2_gated_clk)
  );

  always @(posedge p2_gated_clk) begin
    p2_index <= p1_index;
    p2_capture_valid <= |capture_match;
    p2_capture_line <= capture_index;
    p2_stale <= queue_hit;
  end

  // P2: payload out, capture into a write line, stations loaded from the line reads
  wire p2_action = p2_valid & ~p2_unit;
  wire p2_fill_respond = p2_action & (p2_step == PH_FILL_RESPOND);
  wire p2_return_read = p2_action & ((p2_step == PH_FILL_RESPOND) | (p2_step == PH_INSTALL));
  wire p2_write_read = p2_action & ((p2_step == PH_WRITE) | (p2_step == PH_VICTIM_SEND));
  wire p2_response_slot = p2_valid & (p2_unit | (p2_step == PH_FILL_RESPOND) | (p2_step == PH_COMPLETE));

  // A fill takes the upper station when the P2 item cannot answer north
  wire bypass_ok = ~p2_response_slot;
  wire bypass_load = fill_valid & bypass_ok;

  assign capture_valid = p2_valid & p2_unit & p2_capture_valid;
  assign capture_line = {2'b11, p2_capture_line};
  assign upper_load = (p2_valid & p2_unit) | p2_fill_respond | bypass_load;
  assign upper_from_return = ~p2_unit;
  assign upper_from_fill = bypass_load;
  assign install_load = p2_return_read | p2_write_read;
  assign install_from_return = p2_return_read;

  wire [30:0] p2_payload = p2_index[0] ? payload_row[62:32] : payload_row[30:0];

  // P3 registers
  reg        p3_valid;
  reg        p3_unit;
  reg [3:0]  p3_phase;
  reg [7:0]  p3_index;
  reg [15:0] p3_hash;
  reg        p3_predicted_way;
  reg        p3_way;
  reg        p3_install_known;
  reg        p3_install_way;
  reg        p3_first_dirty;
  reg [3:0]  p3_capture_line;
  reg [5:0]  p3_line;
  reg        p3_stale;
  reg [30:0] p3_payload;
  reg [15:0] p3_metadata;
  reg        p3_east;
  wire       p3_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
      p3_unit <= 1'b0;
      p3_phase <= PH_BLOCKED;
      p3_east <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_unit <= p2_unit;
      p3_phase <= p2_phase;
      p3_east <= p2_action & is_east(p2_phase);
    end
  end

  msc_clock_gate u_p3_gate (
    .clk       (clk),
    .enable    (p2_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (p3_gated_clk)
  );

  always @(posedge p3_gated_clk) begin
    p3_index <= p2_index;
    p3_hash <= p2_hash;
    p3_predicted_way <= p2_predicted_way;
    p3_way <= p2_way;
    p3_install_known <= p2_install_known;
    p3_install_way <= p2_install_way;
    p3_first_dirty <= p2_first_dirty;
    p3_capture_line <= p2_capture_line;
    p3_line <= p2_line;
    p3_stale <= p2_stale;
    p3_payload <= p2_payload;
    p3_metadata <= unit_metadata;
  end

  // P3: request fields
  wire [1:0]  p3_opcode = p3_payload[30:29];
  wire [9:0]  p3_id = p3_payload[28:19];
  wire [13:0] p3_tag = p3_payload[18:5];
  wire [4:0]  p3_set_high = p3_payload[4:0];
  wire [20:0] p3_set = {p3_set_high, p3_hash ^ {p3_set_high, p3_set_high, p3_set_high, p3_set_high[0]}};
  wire        p3_write = (p3_opcode == 2'd1);
  wire        p3_other_way = ~p3_predicted_way;

  // Read unit fields
  wire [13:0] unit_tag = p3_metadata[13:0];
  wire        unit_valid = p3_metadata[14];
  wire        unit_dirty = p3_metadata[15];
  wire        unit_match = unit_valid & (unit_tag == p3_tag);

  assign compare_region = {p3_tag, p3_set[20:6]};
  assign compare_preferred_way = ^p3_tag;
  assign compare_install_known = p3_install_known;
  assign compare_install_way = p3_install_way;

  // Victim tags, by capture line
  wire [14*16-1:0] victim_tags;
  reg         victim_tag_write;

  genvar line_index;
  generate
    for (line_index = 0; line_index < 16; line_index = line_index + 1) begin : g_victim_tag
      reg  [13:0] victim_tag;
      wire tag_gated_clk;

      msc_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    ((victim_tag_write & (p3_capture_line == line_index)) | reset),
        .scan_en   (scan_en),
        .gated_clk (tag_gated_clk)
      );

      always @(posedge tag_gated_clk) begin
        victim_tag <= unit_tag;
      end

      assign victim_tags[14*line_index +: 14] = victim_tag;
    end
  endgenerate

  // P3 outcome
  reg  [3:0] next_phase;
  reg        next_way;
  reg        next_first_dirty;
  reg  [3:0] next_capture_line;
  reg  [5:0] next_line;
  reg        next_release;
  reg        next_free;
  reg        next_line_release;
  reg  [5:0] next_line_released;
  reg        next_return_release;
  reg        command_request;
  reg        command_is_write;
  reg        command_way;
  reg        command_dirty;
  reg        command_granted;
  reg        response_request;
  reg        response_is_write;
  wire       write_line_free = (write_line_high_free_count != 7'd0);
  wire       return_free = (return_free_count != 7'd0);

  always @(*) begin
    next_phase = p3_phase;
    next_way = p3_way;
    next_first_dirty = p3_first_dirty;
    next_capture_line = p3_capture_line;
    next_line = p3_line;
    next_release = 1'b0;
    next_free = 1'b0;
    command_request = 1'b0;
    command_is_write = 1'b0;
    command_way = p3_predicted_way;
    command_dirty = 1'b0;
    command_granted = 1'b0;
    response_request = 1'b0;
    response_is_write = 1'b0;
    write_line_take_high = 1'b0;
    next_line_release = 1'b0;
    next_line_released = {2'b11, p3_capture_line};
    return_take = 1'b0;
    next_return_release = 1'b0;
    east_load = 1'b0;
    east_victim = 1'b0;
    east_address = {p3_tag, p3_set};
    hit_update = 1'b0;
    hit_way = p3_predicted_way;
    install_update = 1'b0;
    victim_tag_write = 1'b0;

    if (p3_valid && p3_unit) begin
      case (p3_phase)
        PH_WAIT_FIRST: begin
          if (unit_match) begin
            hit_update = 1'b1;
            if (p3_write) begin
              next_phase = PH_WRITE;
              next_way = p3_predicted_way;
              next_first_dirty = 1'b0;
            end else begin
              response_request = 1'b1;
              next_release = 1'b1;
              next_free = 1'b1;
            end
          end else begin
            next_first_dirty = unit_valid & unit_dirty;
            command_way = p3_other_way;
            if (credit_available && !hold_reads && write_line_free) begin
              command_request = 1'b1;
              command_granted = 1'b1;
              write_line_take_high = 1'b1;
              next_capture_line = write_line_high;
              next_phase = PH_WAIT_REISSUE;
            end else begin
              next_phase = PH_REISSUE;
            end
          end
        end

        PH_WAIT_REISSUE: begin
          if (unit_match) begin
            hit_update = 1'b1;
            hit_way = p3_other_way;
            next_line_release = 1'b1;
            if (p3_write) begin
              next_phase = PH_WRITE;
              next_way = p3_other_way;
              next_first_dirty = 1'b0;
            end else begin
              response_request = 1'b1;
              next_release = 1'b1;
              next_free = 1'b1;
            end
          end else begin
            install_update = 1'b1;
            next_way = install_way;
            if ((install_way == p3_other_way) && unit_valid && unit_dirty) begin
              victim_tag_write = 1'b1;
              next_phase = PH_VICTIM_SEND;
            end else if ((install_way == p3_predicted_way) && p3_first_dirty) begin
              next_phase = PH_VICTIM_READ;
            end else begin
              next_line_release = 1'b1;
              next_first_dirty = 1'b0;
              next_phase = p3_write ? PH_WRITE : PH_MISS;
            end
          end
        end

        default: begin
          victim_tag_write = 1'b1;
          next_phase = PH_VICTIM_SEND;
        end
      endcase
    end else if (p3_valid) begin
      case (p3_phase)
        PH_FIRST: begin
          command_request = 1'b1;
          command_granted = credit_available;
          next_phase = credit_available ? PH_WAIT_FIRST : PH_FIRST;
        end

        PH_REISSUE: begin
          command_request = 1'b1;
          command_way = p3_other_way;
          command_granted = credit_available & write_line_free;
          write_line_take_high = command_granted;
          next_capture_line = write_line_high;
          next_phase = command_granted ? PH_WAIT_REISSUE : PH_REISSUE;
        end

        PH_VICTIM_READ: begin
          command_request = 1'b1;
          command_way = p3_way;
          command_granted = credit_available;
          next_phase = credit_available ? PH_WAIT_VICTIM : PH_VICTIM_READ;
        end

        PH_VICTIM_SEND: begin
          east_load = ~east_busy;
          east_victim = 1'b1;
          east_address = {victim_tags[14*p3_capture_line +: 14], p3_set};
          next_line_release = ~east_busy;
          next_first_dirty = 1'b1;
          if (!east_busy) begin
            next_phase = p3_write ? PH_WRITE : PH_MISS;
          end
        end

        PH_MISS: begin
          east_load = ~east_busy & return_free;
          return_take = ~east_busy & return_free;
          next_line = return_high;
          if (!east_busy && return_free) begin
            next_phase = PH_WAIT_FILL;
          end
        end

        PH_FILL_RESPOND, PH_INSTALL: begin
          response_request = (p3_phase == PH_FILL_RESPOND);
          command_request = 1'b1;
          command_is_write = 1'b1;
          command_way = p3_way;
          command_granted = credit_available;
          next_release = credit_available;
          next_free = credit_available;
          next_return_release = credit_available;
          next_phase = PH_INSTALL;
        end

        PH_WRITE: begin
          command_request = 1'b1;
          command_is_write = 1'b1;
          command_way = p3_way;
          command_dirty = 1'b1;
          command_granted = credit_available & ~p3_stale;
          next_release = command_granted;
          next_line_release = command_granted;
          next_line_released = p3_line;
          next_phase = command_granted ? PH_COMPLETE : PH_WRITE;
        end

        default: begin
          response_request = 1'b1;
          response_is_write = 1'b1;
          next_free = 1'b1;
        end
      endcase
    end
  end

  // P4: the outcome reaches the tracker, the line free lists and the capture owners one cycle
  // after the compare, which keeps the compare off their wide fan-out
  reg       capture_taken;
  reg [3:0] capture_taken_line;

  always @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_release <= 1'b0;
      update_free <= 1'b0;
      write_line_release <= 1'b0;
      return_release <= 1'b0;
      capture_taken <= 1'b0;
    end else begin
      update_valid <= p3_valid;
      update_release <= p3_valid & next_release;
      update_free <= p3_valid & next_free;
      write_line_release <= next_line_release;
      return_release <= next_return_release;
      capture_taken <= write_line_take_high;
    end
  end

  wire update_gated_clk;

  msc_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (p3_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (update_gated_clk)
  );

  always @(posedge update_gated_clk) begin
    update_index <= p3_index;
    update_phase <= next_phase;
    update_way <= next_way;
    update_first_dirty <= next_first_dirty;
    update_line <= next_line;
    write_line_released <= next_line_released;
    return_released <= p3_line;
    capture_taken_line <= next_capture_line;
  end

  // Capture owners follow the takes and releases of the high write-line pool
  genvar capture;
  generate
    for (capture = 0; capture < 16; capture = capture + 1) begin : g_capture_owner
      reg       owned;
      reg [7:0] owner_entry;

      always @(posedge clk) begin
        if (reset) begin
          owned <= 1'b0;
          owner_entry <= 8'd0;
        end else if (capture_taken & (capture_taken_line == capture)) begin
          owned <= 1'b1;
          owner_entry <= update_index;
        end else if (write_line_release & (write_line_released == {2'b11, capture[3:0]})) begin
          owned <= 1'b0;
        end
      end

      assign capture_owned[capture] = owned;
      assign capture_owner[8*capture +: 8] = owner_entry;
    end
  endgenerate

  assign east_tag = {p3_index, p3_id};

  // Command port: the compare stage first, then first reads that lost their slot, in order,
  // then the first read in allocation. A first read that finds both deferred places taken
  // makes its entry a reader.
  wire        p3_command = command_request & command_granted;
  reg  [1:0]  deferred_count;
  reg  [29:0] deferred_head;
  reg  [29:0] deferred_next;
  wire        deferred_valid = (deferred_count != 2'd0);
  wire        deferred_issue = deferred_valid & ~p3_command & credit_available;
  wire        s4_issue = s4_read_request & ~p3_command & ~deferred_valid & credit_available;
  wire        s4_defer = s4_read_request & ~s4_issue & ((deferred_count != 2'd2) | deferred_issue);
  wire [29:0] s4_read = {s4_unit, s4_index};

  always @(posedge clk) begin
    if (reset) begin
      deferred_count <= 2'd0;
    end else begin
      deferred_count <= deferred_count + {1'b0, s4_defer} - {1'b0, deferred_issue};
    end
  end

  wire deferred_gated_clk;

  msc_clock_gate u_deferred_gate (
    .clk       (clk),
    .enable    (s4_defer | deferred_issue | reset),
    .scan_en   (scan_en),
    .gated_clk (deferred_gated_clk)
  );

  always @(posedge deferred_gated_clk) begin
    if (deferred_issue & (deferred_count == 2'd2)) begin
      deferred_head <= deferred_next;
    end else if (deferred_issue | (deferred_count == 2'd0)) begin
      deferred_head <= s4_read;
    end
    deferred_next <= s4_read;
  end

  assign s4_read_issued = s4_issue | s4_defer;
  assign command_valid = p3_command | deferred_issue | s4_issue;
  assign command_write = p3_command & command_is_write;
  assign command_unit = p3_command ? {p3_set, command_way} : deferred_issue ? deferred_head[29:8] : s4_unit;
  assign command_tag = p3_command ? p3_index : deferred_issue ? deferred_head[7:0] : s4_index;
  assign command_metadata = {command_dirty, 1'b1, p3_tag};

  // Fill: return-line write, and the bypass through the upper station when P2 leaves it free
  reg  bypass_pending;
  reg  [9:0] bypass_id;

  assign fill_index = fill_tag[17:10];
  assign return_write_enable = fill_valid;
  assign fill_update_valid = fill_valid;
  assign fill_update_phase = bypass_ok ? PH_INSTALL : PH_FILL_RESPOND;

  always @(posedge clk) begin
    if (reset) begin
      bypass_pending <= 1'b0;
      bypass_id <= 10'd0;
    end else begin
      bypass_pending <= bypass_load;
      bypass_id <= fill_tag[9:0];
    end
  end

  // North response: the compare stage owns the slot whenever its item may answer
  wire p3_response_slot = p3_valid & (p3_unit | (p3_phase == PH_FILL_RESPOND) | (p3_phase == PH_COMPLETE));

  assign response_valid = response_request | bypass_pending;
  assign response_write = response_is_write;
  assign response_id = p3_response_slot ? p3_id : bypass_id;
  assign response_data_load = (p3_valid & (p3_unit | (p3_phase == PH_FILL_RESPOND))) | bypass_pending;

  // East availability from registers only, to keep it off the pick path. The east steps in P2
  // and P3 are flagged one stage ahead. A step granted in the cycle before can still meet a busy
  // east register in P3, and then waits again.
  assign east_available = ~east_busy
                        & ~(action_go & is_east(grant_phase))
                        & ~p2_east
                        & ~p3_east;
  assign return_available = return_free;
  assign write_line_available = write_line_free;

  // Request data takes the low pool of the write lines, captures the high pool
  wire       s1_write = s1_valid & (s1_opcode == 2'd1);

  assign write_line_take_low = s1_write;

  // Gaps owed in the stream of first reads: one for each command from the compare stage,
  // and one for each entry that starts to wait for the payload port. A gap is a cycle in
  // which S4 offers no read, and it is made by holding mesh_req_ready low.
  reg  [7:0] owed_slots;
  wire [2:0] steady_needs = {2'd0, s4_starts_reader}
                          + {2'd0, update_valid & ~update_free & is_reader(update_phase)}
                          + {2'd0, fill_valid}
                          + {2'd0, wake_valid};
  wire [7:0] owed_steady = owed_slots + {5'd0, steady_needs} - {7'd0, (owed_slots != 8'd0) & ~s4_read_request};

  // The P3 command comes last, so both sums are formed ahead of it. A first read in S4 that
  // finds the deferred queue full makes a reader, without a P3 command only if no credit is left.
  wire       queue_full_read = s4_read_request & (deferred_count == 2'd2);
  wire [7:0] owed_with_command = owed_steady + 8'd1 + {7'd0, queue_full_read};
  wire [7:0] owed_without_command = owed_steady + {7'd0, queue_full_read & ~credit_available};

  always @(posedge clk) begin
    if (reset) begin
      owed_slots <= 8'd0;
    end else begin
      owed_slots <= p3_command ? owed_with_command : owed_without_command;
    end
  end

  // Cycles ahead that will have no first read, counted from the front stages
  wire [2:0] front_holes = {2'd0, ~mesh_ready} + {2'd0, ~s1_valid} + {2'd0, ~s2_valid}
                         + {2'd0, ~s3_valid} + {2'd0, ~s4_read_request};
  wire [2:0] front_requests = {2'd0, mesh_ready} + {2'd0, s1_valid} + {2'd0, s2_valid}
                            + {2'd0, s3_valid} + {2'd0, s4_valid};

  // Ready counts the entries, lines and queue slots of every request that may still arrive
  wire entries_ready = ({1'b0, entry_free_count} > {6'd0, front_requests});
  wire lines_ready = (write_line_low_free_count > ({6'd0, s1_write} + {6'd0, mesh_ready}));
  wire queue_ready = ((queue_count + {2'd0, station_valid} + {2'd0, s1_write} + {2'd0, mesh_ready})
                      < QUEUE_DEPTH);
  wire slots_ready = ({5'd0, front_holes} >= owed_slots);

  assign ready_next = accept_enable & entries_ready & lines_ready & queue_ready & slots_ready & ~hold_reads;

  // Counters
  always @(posedge clk) begin
    if (reset) begin
      hit_pulse <= 1'b0;
      mispredict_pulse <= 1'b0;
    end else begin
      hit_pulse <= hit_update;
      mispredict_pulse <= hit_update & (p3_phase == PH_WAIT_REISSUE);
    end
  end

  // A write is granted only once backing memory has accepted its victim
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(p3_valid && !p3_unit && (p3_phase == PH_WRITE) && p3_first_dirty));
    end
  end

endmodule
