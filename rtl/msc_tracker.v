// Request tracker. Every accepted request holds one entry from allocation to its last step, with
// its set hash and state in flops and its address, ID and opcode in the payload macro. A new
// request is compared with the youngest live entry of its set and with the request one stage ahead,
// and waits in its own entry until that one releases. Entries whose next step needs the payload are
// picked here, one a cycle, the long-waiting ones first.

module msc_tracker #(
  parameter ENTRIES = 144
) (
  input         clk,
  input         reset,
  input         scan_en,

  // north register
  input         s1_valid,
  input  [1:0]  s1_opcode,
  input  [34:0] s1_address,
  input  [9:0]  s1_id,
  input  [5:0]  s1_line,

  // front stages
  output        s2_valid,
  output        s3_valid,
  output        s4_valid,
  output [28:0] s3_region,
  input         s3_predicted_way,
  input         s3_install_known,
  input         s3_install_way,

  // first read of the request in allocation
  output        s4_read_request,
  output [21:0] s4_unit,
  output [7:0]  s4_index,
  input         s4_read_issued,
  output        s4_starts_reader,

  // entry granted a payload read, and when it takes P1
  input            unit_next,
  output reg       action_go,
  output reg [7:0] grant_index,
  output reg [3:0] grant_phase,
  output reg [5:0] grant_line,
  input            east_available,
  input            return_available,
  input            write_line_available,
  output reg       hold_reads,

  // payload read in P1, entry fields in P2
  input         unit_valid,
  input  [7:0]  unit_tag,
  input  [6:0]  payload_read_row,
  output [63:0] payload_row,
  output [3:0]  p2_phase,
  output [15:0] p2_hash,
  output        p2_predicted_way,
  output        p2_way,
  output        p2_install_known,
  output        p2_install_way,
  output        p2_first_dirty,
  output [5:0]  p2_line,

  // outcome of the payload pipeline
  input         update_valid,
  input  [7:0]  update_index,
  input  [3:0]  update_phase,
  input         update_way,
  input         update_first_dirty,
  input  [5:0]  update_line,
  input         update_release,
  input         update_free,

  // fill arrival
  input  [7:0]  fill_index,
  output [5:0]  fill_line,
  input         fill_update_valid,
  input  [3:0]  fill_update_phase,

  // victim taken by backing memory, one cycle late
  input         victim_accepted,
  input  [7:0]  victim_entry,

  output        wake_valid,
  output reg [7:0] free_count
);

  // Entry phases, shared with the sequencer
  localparam [3:0] PH_BLOCKED      = 4'd0;
  localparam [3:0] PH_FIRST        = 4'd1;
  localparam [3:0] PH_WAIT_FIRST   = 4'd2;
  localparam [3:0] PH_REISSUE      = 4'd3;
  localparam [3:0] PH_VICTIM_READ  = 4'd5;
  localparam [3:0] PH_VICTIM_SEND  = 4'd7;
  localparam [3:0] PH_MISS         = 4'd8;
  localparam [3:0] PH_FILL_RESPOND = 4'd10;
  localparam [3:0] PH_INSTALL      = 4'd11;
  localparam [3:0] PH_WRITE        = 4'd12;
  localparam [3:0] PH_COMPLETE     = 4'd13;

  localparam [7:0] ENTRY_COUNT = ENTRIES;

  // Entry registers, gathered from the per-entry blocks below
  wire [ENTRIES-1:0]    entry_valid;
  wire [ENTRIES-1:0]    entry_live;
  wire [ENTRIES-1:0]    entry_tail;
  wire [16*ENTRIES-1:0] entry_hash;
  wire [ENTRIES-1:0]    entry_predicted_way;
  wire [ENTRIES-1:0]    entry_install_known;
  wire [ENTRIES-1:0]    entry_install_way;
  wire [4*ENTRIES-1:0]  entry_phase;
  wire [ENTRIES-1:0]    entry_way;
  wire [ENTRIES-1:0]    entry_first_dirty;
  wire [6*ENTRIES-1:0]  entry_line;

  // Set hash, the set is recovered from it and set[20:16]
  function [15:0] set_hash;
    input [20:0] set;
    begin
      set_hash = set[15:0] ^ {set[20:16], set[20:16], set[20:16], set[16]};
    end
  endfunction

  // S2: hash
  reg        stage2_valid;
  reg [1:0]  stage2_opcode;
  reg [34:0] stage2_address;
  reg [9:0]  stage2_id;
  reg [5:0]  stage2_line;
  reg [15:0] stage2_hash;
  wire       stage2_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= s1_valid;
    end
  end

  msc_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (s1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (stage2_gated_clk)
  );

  always @(posedge stage2_gated_clk) begin
    stage2_opcode <= s1_opcode;
    stage2_address <= s1_address;
    stage2_id <= s1_id;
    stage2_line <= s1_line;
    stage2_hash <= set_hash(s1_address[20:0]);
  end

  // S3: conflict check and free-entry select
  reg        stage3_valid;
  reg [1:0]  stage3_opcode;
  reg [34:0] stage3_address;
  reg [9:0]  stage3_id;
  reg [5:0]  stage3_line;
  reg [15:0] stage3_hash;
  wire       stage3_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  msc_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (stage3_gated_clk)
  );

  always @(posedge stage3_gated_clk) begin
    stage3_opcode <= stage2_opcode;
    stage3_address <= stage2_address;
    stage3_id <= stage2_id;
    stage3_line <= stage2_line;
    stage3_hash <= stage2_hash;
  end

  // S4 registers, declared here for the compare with the request ahead
  reg                stage4_valid;
  reg [1:0]          stage4_opcode;
  reg [34:0]         stage4_address;
  reg [9:0]          stage4_id;
  reg [5:0]          stage4_line;
  reg [15:0]         stage4_hash;
  reg [7:0]          stage4_index;
  reg [ENTRIES-1:0]  stage4_entry;
  reg [ENTRIES-1:0]  stage4_match;
  reg                stage4_match_ahead;
  reg [7:0]          stage4_index_ahead;
  reg                stage4_predicted_way;
  reg                stage4_install_known;
  reg                stage4_install_way;

  // Reserved opcodes have bit 1 set and take no part in set order
  wire stage3_ordered = ~stage3_opcode[1];
  wire stage4_ordered = ~stage4_opcode[1];

  // Youngest live entry of the set, and the request ahead that is not yet allocated
  wire [ENTRIES-1:0] stage3_match;
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
      assign stage3_match[entry] = entry_live[entry] & entry_tail[entry] & (entry_hash[16*entry +: 16] == stage3_hash);
    end
  endgenerate

  wire stage3_match_ahead = stage4_valid & stage4_ordered & (stage4_hash == stage3_hash);

  // Free entry, not the one being allocated now. S4 holds its entry as a one-hot as well as an
  // index, so that the next select starts from flops and not from a decode of the index.
  wire [ENTRIES-1:0] entry_available = ~entry_valid & ~(stage4_entry & {ENTRIES{stage4_valid}});
  wire               free_found;
  wire [7:0]         free_index;
  reg  [ENTRIES-1:0] available_below;
  integer            shift;

  always @(*) begin
    available_below = {entry_available[ENTRIES-2:0], 1'b0};
    for (shift = 1; shift < ENTRIES; shift = shift * 2) begin
      available_below = available_below | (available_below << shift);
    end
  end

  wire [ENTRIES-1:0] free_onehot = entry_available & ~available_below;

  msc_find_first #(
    .WIDTH       (ENTRIES),
    .INDEX_WIDTH (8)
  ) u_free_select (
    .request (entry_available),
    .found   (free_found),
    .index   (free_index)
  );

  // S4: allocate
  wire stage4_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  msc_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (stage4_gated_clk)
  );

  always @(posedge stage4_gated_clk) begin
    stage4_opcode <= stage3_opcode;
    stage4_address <= stage3_address;
    stage4_id <= stage3_id;
    stage4_line <= stage3_line;
    stage4_hash <= stage3_hash;
    stage4_index <= free_index;
    stage4_entry <= free_onehot;
    stage4_match <= stage3_match & {ENTRIES{stage3_ordered}};
    stage4_match_ahead <= stage3_match_ahead & stage3_ordered;
    stage4_index_ahead <= stage4_index;
    stage4_predicted_way <= s3_predicted_way;
    stage4_install_known <= s3_install_known;
    stage4_install_way <= s3_install_way;
  end

  // Entry the new request waits on
  wire               release_valid = update_valid & update_release;
  wire [ENTRIES-1:0] release_onehot;
  wire [ENTRIES-1:0] stage4_live_match = stage4_match & entry_live;
  wire               stage4_blocked = stage4_match_ahead | (|stage4_live_match);
  reg  [7:0]         live_match_index;
  integer            bit_index;

  always @(*) begin
    live_match_index = 8'd0;
    for (bit_index = 0; bit_index < ENTRIES; bit_index = bit_index + 1) begin
      live_match_index = live_match_index | ({8{stage4_live_match[bit_index]}} & bit_index[7:0]);
    end
  end

  wire [7:0] stage4_wait_on = stage4_match_ahead ? stage4_index_ahead : live_match_index;

  // One-hots of the items in P3 and P4, following the P2 select, so that the outcome of the
  // compare needs no decode of its index
  reg [ENTRIES-1:0] compare_onehot;
  reg [ENTRIES-1:0] update_onehot;

  // An entry that releases in this very cycle wakes no one, so its waiter starts as a reader.
  // Its first read is not issued here, to keep the release off the command path.
  wire stage4_released = release_valid & (stage4_match_ahead ? (update_index == stage4_index_ahead)
                                                             : |(stage4_live_match & update_onehot));

  wire stage4_alloc = stage4_valid;
  reg [3:0] stage4_phase;

  always @(*) begin
    if (~stage4_ordered) begin
      stage4_phase = PH_COMPLETE;
    end else if (stage4_blocked & stage4_released) begin
      stage4_phase = PH_FIRST;
    end else if (stage4_blocked) begin
      stage4_phase = PH_BLOCKED;
    end else if (s4_read_issued) begin
      stage4_phase = PH_WAIT_FIRST;
    end else begin
      stage4_phase = PH_FIRST;
    end
  end

  assign s2_valid = stage2_valid;
  assign s3_valid = stage3_valid;
  assign s4_valid = stage4_valid;
  assign s3_region = stage3_address[34:6];
  assign s4_read_request = stage4_valid & stage4_ordered & ~stage4_blocked;
  assign s4_unit = {stage4_address[20:0], stage4_predicted_way};
  assign s4_index = stage4_index;
  // A first read that finds no slot makes a reader too, which the sequencer counts itself
  assign s4_starts_reader = stage4_valid & (~stage4_ordered | (stage4_blocked & stage4_released));

  // Payload macro, two entries a row
  wire [31:0] payload_word = {1'b0, stage4_opcode, stage4_id, stage4_address[34:21], stage4_address[20:16]};

  msc_sram_128x64 u_payload (
    .clk           (clk),
    .read_enable   (unit_valid | action_go),
    .read_address  (payload_read_row),
    .read_data     (payload_row),
    .write_enable  (stage4_alloc),
    .write_address (stage4_index[7:1]),
    .write_data    ({payload_word, payload_word}),
    .write_mask    ({{32{stage4_index[0]}}, {32{~stage4_index[0]}}})
  );

  // Wake-up
  assign release_onehot = update_onehot & {ENTRIES{release_valid}};

  // Epoch tick for the wait age, every 16 cycles. A reader that has seen twelve ticks has waited
  // 177 to 192 cycles, so the hold starts no later than 192 cycles. A reader normally waits one
  // round trip plus about 7 cycles for its empty slot, which stays below that.
  reg [3:0] epoch_count;

  always @(posedge clk) begin
    if (reset) begin
      epoch_count <= 4'd0;
    end else begin
      epoch_count <= epoch_count + 4'd1;
    end
  end

  wire epoch_tick = (epoch_count == 4'd15);
  localparam [3:0] OLD_AGE = 4'd12;

  // Decoded indexes
  wire [ENTRIES-1:0] fill_onehot;
  wire [ENTRIES-1:0] accepted_onehot;
  reg  [ENTRIES-1:0] first_grant_onehot;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_decode
      assign fill_onehot[entry] = (fill_index == entry);
      assign accepted_onehot[entry] = victim_accepted & (victim_entry == entry);
    end
  endgenerate

  // Reader classes
  wire [ENTRIES-1:0] entry_reader;
  wire [ENTRIES-1:0] entry_pickable;
  wire [ENTRIES-1:0] entry_needs_east;
  wire [ENTRIES-1:0] entry_needs_miss;
  wire [ENTRIES-1:0] entry_needs_line;
  wire [ENTRIES-1:0] entry_eligible;
  wire [ENTRIES-1:0] entry_old;
  wire [ENTRIES-1:0] entry_wake;
  wire [ENTRIES-1:0] entry_waited;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      reg        valid;
      reg        live;
      reg        tail;
      reg        busy;
      reg        waited;
      reg [3:0]  age;
      reg [15:0] hash;
      reg [7:0]  wait_on;
      reg        predicted_way;
      reg        install_known;
      reg        install_way;
      reg [3:0]  phase;
      reg        way;
      reg        first_dirty;
      reg [5:0]  line;

      wire is_reader = (phase == PH_FIRST) | (phase == PH_REISSUE) | (phase == PH_VICTIM_READ)
                     | (phase == PH_VICTIM_SEND) | (phase == PH_MISS) | (phase == PH_FILL_RESPOND)
                     | (phase == PH_INSTALL) | (phase == PH_WRITE) | (phase == PH_COMPLETE);
      // A write that sent a victim east keeps first_dirty until backing memory accepts the
      // victim, and is no reader until then, because its install must follow that acceptance
      wire victim_waiting = (phase == PH_WRITE) & first_dirty;
      wire needs_east = (phase == PH_VICTIM_SEND);
      wire needs_miss = (phase == PH_MISS);
      wire needs_line = (phase == PH_REISSUE);
      wire resource_ready = (needs_east & east_available)
                          | (needs_miss & east_available & return_available)
                          | (needs_line & write_line_available)
                          | (~needs_east & ~needs_miss & ~needs_line);

      assign entry_valid[entry] = valid;
      assign entry_live[entry] = live;
      assign entry_tail[entry] = tail;
      assign entry_hash[16*entry +: 16] = hash;
      assign entry_predicted_way[entry] = predicted_way;
      assign entry_install_known[entry] = install_known;
      assign entry_install_way[entry] = install_way;
      assign entry_phase[4*entry +: 4] = phase;
      assign entry_way[entry] = way;
      assign entry_first_dirty[entry] = first_dirty;
      assign entry_line[6*entry +: 6] = line;

      assign entry_reader[entry] = valid & is_reader & ~victim_waiting;
      // The entry in the first grant stage is not yet busy
      assign entry_pickable[entry] = entry_reader[entry] & ~busy & ~first_grant_onehot[entry];
      assign entry_needs_east[entry] = needs_east;
      assign entry_needs_miss[entry] = needs_miss;
      assign entry_needs_line[entry] = needs_line;
      assign entry_eligible[entry] = entry_pickable[entry] & resource_ready;
      assign entry_old[entry] = (age == OLD_AGE);
      assign entry_wake[entry] = release_valid & valid & (phase == PH_BLOCKED) & (wait_on == update_index);
      assign entry_waited[entry] = waited;

      wire alloc_here = stage4_alloc & stage4_entry[entry];
      wire update_here = update_valid & update_onehot[entry];
      wire fill_here = fill_update_valid & fill_onehot[entry];
      wire accepted_here = accepted_onehot[entry];
      wire successor_here = stage4_alloc & stage4_ordered
                          & (stage4_live_match[entry] | (stage4_match_ahead & (stage4_index_ahead == entry)));
      wire waiter_here = stage4_alloc & (stage4_phase == PH_BLOCKED)
                       & (stage4_match_ahead ? (stage4_index_ahead == entry) : stage4_live_match[entry]);

      // Control bits
      always @(posedge clk) begin
        if (reset) begin
          valid <= 1'b0;
          live <= 1'b0;
          tail <= 1'b0;
          busy <= 1'b0;
          waited <= 1'b0;
          age <= 4'd0;
        end else begin
          if (alloc_here) begin
            valid <= 1'b1;
          end else if (update_here & update_free) begin
            valid <= 1'b0;
          end

          if (alloc_here) begin
            live <= stage4_ordered;
          end else if (release_onehot[entry]) begin
            live <= 1'b0;
          end

          if (alloc_here) begin
            tail <= stage4_ordered;
          end else if (release_onehot[entry] | successor_here) begin
            tail <= 1'b0;
          end

          if (first_grant_onehot[entry]) begin
            busy <= 1'b1;
          end else if (update_here) begin
            busy <= 1'b0;
          end

          // Set while a blocked entry waits on this one, so that the wake is known from flops
          if (release_onehot[entry]) begin
            waited <= 1'b0;
          end else if (waiter_here) begin
            waited <= 1'b1;
          end

          if (alloc_here | update_here | fill_here | entry_wake[entry]) begin
            age <= 4'd0;
          end else if (epoch_tick & entry_reader[entry] & (age != OLD_AGE)) begin
            age <= age + 4'd1;
          end
        end
      end

      // Fields written at allocation
      wire static_gated_clk;

      msc_clock_gate u_static_gate (
        .clk       (clk),
        .enable    (alloc_here | reset),
        .scan_en   (scan_en),
        .gated_clk (static_gated_clk)
      );

      always @(posedge static_gated_clk) begin
        hash <= stage4_hash;
        wait_on <= stage4_wait_on;
        predicted_way <= stage4_predicted_way;
        install_known <= stage4_install_known;
        install_way <= stage4_install_way;
      end

      // Phase and working fields
      wire dynamic_gated_clk;

      msc_clock_gate u_dynamic_gate (
        .clk       (clk),
        .enable    (alloc_here | update_here | fill_here | entry_wake[entry] | reset),
        .scan_en   (scan_en),
        .gated_clk (dynamic_gated_clk)
      );

      always @(posedge dynamic_gated_clk) begin
        if (reset) begin
          phase <= PH_BLOCKED;
        end else if (alloc_here) begin
          phase <= stage4_phase;
        end else if (update_here) begin
          phase <= update_phase;
        end else if (fill_here) begin
          phase <= fill_update_phase;
        end else begin
          phase <= PH_FIRST;
        end

        if (alloc_here) begin
          line <= stage4_line;
        end else if (update_here) begin
          line <= update_line;
        end

        if (update_here) begin
          way <= update_way;
        end
      end

      // Outside the gated group, whose phase would need a hold term for the victim's acceptance
      always @(posedge clk) begin
        if (update_here) begin
          first_dirty <= update_first_dirty;
        end else if (accepted_here) begin
          first_dirty <= 1'b0;
        end
      end
    end
  endgenerate

  assign wake_valid = release_valid & (|(update_onehot & entry_waited));

  // Free entry count
  always @(posedge clk) begin
    if (reset) begin
      free_count <= ENTRY_COUNT;
    end else begin
      free_count <= free_count + {7'd0, update_valid & update_free} - {7'd0, stage4_alloc};
    end
  end

  // Reader pick. The candidates are registered, so that the pick starts from flops, and a pick
  // passes two grant stages. The first reads the picked entry's phase and line, and the second
  // holds the grant until a cycle without a read unit, which the pin tells one cycle ahead.
  // The old entries are gathered by the resource they need before the resource terms come in,
  // to keep those terms off the long OR
  reg                old_held;
  wire [ENTRIES-1:0] old_pickable = entry_pickable & entry_old;
  wire               old_plain = |(old_pickable & ~entry_needs_east & ~entry_needs_miss & ~entry_needs_line);
  wire               old_east = |(old_pickable & entry_needs_east);
  wire               old_miss = |(old_pickable & entry_needs_miss);
  wire               old_line = |(old_pickable & entry_needs_line);
  wire               any_old = old_plain
                             | old_held
                             | (old_east & east_available)
                             | (old_miss & east_available & return_available)
                             | (old_line & write_line_available);
  reg  [ENTRIES-1:0] candidates;
  reg  [ENTRIES-1:0] above_pointer;
  reg                first_grant_valid;
  reg  [7:0]         first_grant_index;
  reg                grant_valid;
  reg  [ENTRIES-1:0] grant_onehot;

  // A picked reader waits in the grant stages as long as read units arrive, and is busy there,
  // so it is counted apart. Otherwise a lone reader behind a channel queue never starts the hold.
  wire [ENTRIES-1:0] held_onehot = first_grant_onehot | (grant_onehot & {ENTRIES{grant_valid & ~action_go}});
  wire               grant_free = ~grant_valid | action_go;
  wire               first_grant_move = first_grant_valid & grant_free;
  wire               first_grant_free = ~first_grant_valid | first_grant_move;
  wire [ENTRIES-1:0] pick_request = candidates & ~first_grant_onehot;
  wire               upper_found;
  wire [7:0]         upper_index;
  wire               lower_found;
  wire [7:0]         lower_index;

  msc_find_first #(
    .WIDTH       (ENTRIES),
    .INDEX_WIDTH (8)
  ) u_upper_select (
    .request (pick_request & above_pointer),
    .found   (upper_found),
    .index   (upper_index)
  );

  msc_find_first #(
    .WIDTH       (ENTRIES),
    .INDEX_WIDTH (8)
  ) u_lower_select (
    .request (pick_request),
    .found   (lower_found),
    .index   (lower_index)
  );

  wire               pick = first_grant_free & lower_found;
  wire [7:0]         pick_index = upper_found ? upper_index : lower_index;
  wire [ENTRIES-1:0] pick_onehot;
  wire [ENTRIES-1:0] first_grant_above;

  // The round-robin mask follows the first grant stage one cycle later, to keep the compare
  // with the index off the pick path
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_pick
      assign pick_onehot[entry] = (pick_index == entry);
      /* verilator lint_off UNSIGNED */
      assign first_grant_above[entry] = (entry > first_grant_index);
      /* verilator lint_on UNSIGNED */
    end
  endgenerate

  // Long-waiting readers only, while the hold is on
  always @(posedge clk) begin
    if (reset) begin
      candidates <= {ENTRIES{1'b0}};
      hold_reads <= 1'b0;
      above_pointer <= {ENTRIES{1'b0}};
      old_held <= 1'b0;
    end else begin
      candidates <= entry_eligible & (entry_old | {ENTRIES{~any_old}});
      hold_reads <= any_old;
      above_pointer <= first_grant_above;
      old_held <= |(held_onehot & entry_old);
    end
  end

  // First grant stage
  always @(posedge clk) begin
    if (reset) begin
      first_grant_valid <= 1'b0;
      first_grant_index <= 8'd0;
      first_grant_onehot <= {ENTRIES{1'b0}};
    end else if (pick) begin
      first_grant_valid <= 1'b1;
      first_grant_index <= pick_index;
      first_grant_onehot <= pick_onehot;
    end else if (first_grant_move) begin
      first_grant_valid <= 1'b0;
      first_grant_onehot <= {ENTRIES{1'b0}};
    end
  end

  // Second grant stage, with the phase and line of the entry
  reg [3:0] first_grant_phase;
  reg [5:0] first_grant_line;
  integer   grant_entry;

  always @(*) begin
    first_grant_phase = 4'd0;
    first_grant_line = 6'd0;
    for (grant_entry = 0; grant_entry < ENTRIES; grant_entry = grant_entry + 1) begin
      first_grant_phase = first_grant_phase | ({4{first_grant_onehot[grant_entry]}} & entry_phase[4*grant_entry +: 4]);
      first_grant_line = first_grant_line | ({6{first_grant_onehot[grant_entry]}} & entry_line[6*grant_entry +: 6]);
    end
  end

  wire grant_valid_next = first_grant_move | (grant_valid & ~action_go);

  always @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_index <= 8'd0;
      grant_phase <= 4'd0;
      grant_line <= 6'd0;
      grant_onehot <= {ENTRIES{1'b0}};
      action_go <= 1'b0;
    end else begin
      grant_valid <= grant_valid_next;
      action_go <= grant_valid_next & ~unit_next;
      if (first_grant_move) begin
        grant_index <= first_grant_index;
        grant_phase <= first_grant_phase;
        grant_line <= first_grant_line;
        grant_onehot <= first_grant_onehot;
      end
    end
  end

  // Entry of the item in P2, a read unit's tag or the granted entry
  reg  [ENTRIES-1:0] select_onehot;
  wire [ENTRIES-1:0] unit_onehot;
  wire               select_gated_clk;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_unit_decode
      assign unit_onehot[entry] = (unit_tag == entry);
    end
  endgenerate

  msc_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (unit_valid | action_go | reset),
    .scan_en   (scan_en),
    .gated_clk (select_gated_clk)
  );

  always @(posedge select_gated_clk) begin
    select_onehot <= unit_valid ? unit_onehot : grant_onehot;
  end

  reg  select_valid;
  reg  compare_valid;
  wire compare_gated_clk;
  wire update_gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      select_valid <= unit_valid | action_go;
      compare_valid <= select_valid;
    end
  end

  msc_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (select_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (compare_gated_clk)
  );

  always @(posedge compare_gated_clk) begin
    compare_onehot <= select_onehot;
  end

  msc_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (compare_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (update_gated_clk)
  );

  always @(posedge update_gated_clk) begin
    update_onehot <= compare_onehot;
  end

  // Field reads in P2, as AND-OR selects on the registered one-hot
  reg [3:0]  read_phase;
  reg [15:0] read_hash;
  reg        read_predicted_way;
  reg        read_way;
  reg        read_install_known;
  reg        read_install_way;
  reg        read_first_dirty;
  reg [5:0]  read_line;
  reg [5:0]  read_fill_line;
  integer    read_entry;

  always @(*) begin
    read_phase = 4'd0;
    read_hash = 16'd0;
    read_predicted_way = 1'b0;
    read_way = 1'b0;
    read_install_known = 1'b0;
    read_install_way = 1'b0;
    read_first_dirty = 1'b0;
    read_line = 6'd0;
    read_fill_line = 6'd0;
    for (read_entry = 0; read_entry < ENTRIES; read_entry = read_entry + 1) begin
      read_phase = read_phase | ({4{select_onehot[read_entry]}} & entry_phase[4*read_entry +: 4]);
      read_hash = read_hash | ({16{select_onehot[read_entry]}} & entry_hash[16*read_entry +: 16]);
      read_predicted_way = read_predicted_way | (select_onehot[read_entry] & entry_predicted_way[read_entry]);
      read_way = read_way | (select_onehot[read_entry] & entry_way[read_entry]);
      read_install_known = read_install_known | (select_onehot[read_entry] & entry_install_known[read_entry]);
      read_install_way = read_install_way | (select_onehot[read_entry] & entry_install_way[read_entry]);
      read_first_dirty = read_first_dirty | (select_onehot[read_entry] & entry_first_dirty[read_entry]);
      read_line = read_line | ({6{select_onehot[read_entry]}} & entry_line[6*read_entry +: 6]);
      read_fill_line = read_fill_line | ({6{fill_onehot[read_entry]}} & entry_line[6*read_entry +: 6]);
    end
  end

  assign p2_phase = read_phase;
  assign p2_hash = read_hash;
  assign p2_predicted_way = read_predicted_way;
  assign p2_way = read_way;
  assign p2_install_known = read_install_known;
  assign p2_install_way = read_install_way;
  assign p2_first_dirty = read_first_dirty;
  assign p2_line = read_line;
  assign fill_line = read_fill_line;

  // Allocation needs a free entry, which the ready count guarantees
  always @(posedge clk) begin
    if (!reset && stage3_valid) begin
      assert (free_found);
    end
  end

  // The waited flags give the same wake as the entries' own compare
  always @(posedge clk) begin
    if (!reset) begin
      assert (wake_valid == |entry_wake);
    end
  end

endmodule
