// Test programs. They run on the rising clk edge and only fill queues and
// change settings, which the environment reads on the falling edge.

// Waiting

task automatic wait_cycles(int count);
  repeat (count) @(posedge clk);
endtask

task automatic wait_quiet(int limit = 60000);
  int start;
  start = env.cycle;
  while (!env.quiet()) begin
    @(posedge clk);
    if (env.cycle - start > limit)
      env.fatal($sformatf("traffic did not drain within %0d cycles", limit));
  end
endtask

task automatic single(bit [1:0] opcode, address_t address);
  env.send(opcode, address, 0);
  wait_quiet();
  wait_cycles(20);
endtask

// Resets

task automatic core_reset_pulse(int length);
  @(negedge clk);
  #0.1;
  rst_n = 0;
  repeat (length) @(negedge clk);
  #0.1;
  rst_n = 1;
endtask

task automatic enable_slice(bit [31:0] control = 32'h7);
  env.requests_forbidden = 0;
  register_write(REG_CTRL, control);
endtask

// Wait for the slice to refuse requests after ENABLE went to 0
task automatic expect_disabled(int pclk_cycles);
  repeat (pclk_cycles) @(posedge apb_pclk);
  env.requests_forbidden = 1;
endtask

// Start and end of a run

task automatic start_run();
  address_t first;
  repeat (24) @(posedge clk);
  @(posedge apb_pclk);
  #1;
  apb_presetn = 1;
  repeat (3) @(posedge clk);
  @(negedge clk);
  #0.1;
  rst_n = 1;

  // reset values, once the APB side is out of reset
  repeat (6) @(posedge apb_pclk);
  register_check(REG_CTRL);
  register_check(REG_BIAS);
  repeat (30) @(posedge apb_pclk);
  status_check(32'h2);
  check_counters();

  // R8: no request is taken before ENABLE
  first = env.random_address();
  env.preload(first, preferred_way(first), 0);
  env.send(OPCODE_READ, first, 0);
  wait_cycles(300);
  if (env.accepted_total != 0)
    env.report_error("request accepted before ENABLE was set");
  enable_slice();
  wait_quiet();
endtask

task automatic finish_run();
  wait_quiet();
  wait_cycles(20);
  check_counters();
  env.check_lines();
  $display("summary: %0d cycles, %0d requests, %0d responses, %0d victims, %0d misses east, %0d installs",
           env.cycle, env.accepted_total, env.responses_total, env.victims_accepted, env.misses_accepted,
           env.installs_total);
  $display("longest channel round trip %0d cycles, most in flight: %0d requests, %0d writes, %0d misses east",
           env.max_round_trip, env.max_in_flight, env.max_writes_in_flight, env.max_misses_in_flight);
  if (env.error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("%0d errors", env.error_count);
    $display("BENCH FAIL");
  end
  $finish;
endtask

// Workload: correctly predicted read hits at a 128-cycle channel round trip

task automatic test_workload();
  address_t stream [$];
  int count;
  int hits_before;
  count = 3200;
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
  env.credit_delay_min = 2;
  env.credit_delay_max = 2;

  env.hit_stream(count, stream);
  hits_before = env.hit_count;
  env.window_start = env.cycle + 600;
  env.window_end = env.window_start + 2500;
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  wait_quiet();
  if (env.hit_count - hits_before != count || env.mispredict_count != 0)
    env.report_error($sformatf("workload: %0d hits and %0d mispredicts for %0d predicted hits", env.hit_count - hits_before,
                           env.mispredict_count, count));
  $display("FIGURE requests_per_cycle %0.4f", real'(env.window_accepts) / real'(env.window_end - env.window_start));
  $display("FIGURE hit_lines_per_cycle %0.4f", real'(env.window_hit_lines) / real'(env.window_end - env.window_start));
endtask

// Latency: one request at a time

task automatic test_latency();
  env.channel_latency_min = 40;
  env.channel_latency_max = 40;
  env.credit_delay_min = 1;
  env.credit_delay_max = 1;
  env.memory_latency_min = 60;
  env.memory_latency_max = 60;
  env.check_prediction = 1;
  env.check_install_way = 1;

  for (int round = 0; round < 6; round++) begin
    address_t line;
    address_t neighbour;

    // predicted hit
    line = env.random_address();
    env.preload(line, preferred_way(line), round % 2);
    single(OPCODE_READ, line);

    // mispredict, then a line of the same region predicted in the other way
    line = env.random_address();
    env.preload(line, !preferred_way(line), round % 2);
    single(OPCODE_READ, line);
    neighbour = make_address(tag_of(line), {set_of(line)[20:6], set_of(line)[5:0] + 6'd1});
    env.preload(neighbour, !preferred_way(neighbour), 0);
    single(OPCODE_READ, neighbour);

    // double misses: empty set, clean line present, dirty lines in both ways
    line = env.random_address();
    env.clear_set(set_of(line));
    single(OPCODE_READ, line);
    line = env.random_address();
    env.clear_set(set_of(line));
    env.preload(env.other_tag(line, 1), round % 2, 0);
    single(OPCODE_READ, line);
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 1);
    single(OPCODE_READ, line);

    // write hit, write mispredict, write miss
    line = env.random_address();
    env.preload(line, preferred_way(line), 0);
    single(OPCODE_WRITE, line);
    line = env.random_address();
    env.preload(line, !preferred_way(line), 1);
    single(OPCODE_WRITE, line);
    line = env.random_address();
    env.preload(env.other_tag(line, 3), 0, 1);
    single(OPCODE_WRITE, line);
  end

  $display("FIGURE accept_to_issue_cycles %0d", env.max_accept_to_issue);
  $display("FIGURE read_to_reissue_cycles %0d", env.max_read_to_reissue);
  $display("FIGURE read_to_hit_line_cycles %0d", env.max_read_to_hit_line);
  $display("FIGURE fill_to_line_cycles %0d", env.max_fill_to_line);
  if (env.max_accept_to_issue > BOUND_ACCEPT_TO_ISSUE || env.max_accept_to_issue == 0)
    env.report_error($sformatf("accept to issue %0d cycles, bound %0d", env.max_accept_to_issue, BOUND_ACCEPT_TO_ISSUE));
  if (env.max_read_to_reissue > BOUND_READ_TO_REISSUE || env.max_read_to_reissue == 0)
    env.report_error($sformatf("read to reissue %0d cycles, bound %0d", env.max_read_to_reissue, BOUND_READ_TO_REISSUE));
  if (env.max_read_to_hit_line > BOUND_READ_TO_HIT_LINE || env.max_read_to_hit_line == 0)
    env.report_error($sformatf("read to hit line %0d cycles, bound %0d", env.max_read_to_hit_line, BOUND_READ_TO_HIT_LINE));
  if (env.max_fill_to_line > BOUND_FILL_TO_LINE || env.max_fill_to_line == 0)
    env.report_error($sformatf("fill to line %0d cycles, bound %0d", env.max_fill_to_line, BOUND_FILL_TO_LINE));
endtask

// Mixed traffic, with a profile per seed

task automatic test_mixed();
  bit write_heavy;
  int read_percent;
  int write_percent;
  write_heavy = env.run_seed % 2 == 0;
  read_percent = write_heavy ? 40 : 60;
  write_percent = write_heavy ? 52 : 34;
  env.channel_latency_min = 20;
  env.channel_latency_max = 150;
  env.credit_delay_min = 1;
  env.credit_delay_max = 6;
  env.memory_latency_min = 30;
  env.memory_latency_max = 200;
  env.memory_ready_percent = write_heavy ? 60 : 85;
  env.fill_percent = write_heavy ? 40 : 80;

  // spread traffic
  env.make_pool(384, 4, 70, 50);
  env.random_traffic(600, read_percent, write_percent, 3, 70);
  wait_quiet();
  check_counters();

  // credits come back slowly
  env.credit_delay_min = 100;
  env.credit_delay_max = 400;
  env.make_pool(256, 3, 70, 50);
  env.random_traffic(400, read_percent, write_percent, 2, 80);
  wait_quiet();
  check_counters();
  env.credit_delay_min = 1;
  env.credit_delay_max = 6;

  // mem_req_ready held low for a long stretch
  env.make_pool(256, 4, 90, 80);
  env.random_traffic(500, read_percent, write_percent, 2, 80);
  wait_cycles(200);
  env.memory_ready_low = 1;
  wait_cycles(2000);
  env.memory_ready_low = 0;
  wait_quiet();
  check_counters();

  // channel pauses with a queue, then streams
  env.make_pool(512, 3, 80, 40);
  env.random_traffic(600, read_percent, write_percent, 1, 80);
  wait_cycles(300);
  env.channel_paused = 1;
  wait_cycles(400);
  env.channel_paused = 0;
  wait_cycles(500);
  env.channel_paused = 1;
  wait_cycles(250);
  env.channel_paused = 0;
  wait_quiet();
  check_counters();

  // hot sets
  env.make_pool(6, 5, 100, 60);
  env.random_traffic(500, read_percent, write_percent, 1, 85);
  wait_quiet();
  check_counters();

  // tracker full, slow backing memory
  env.channel_latency_min = 300;
  env.channel_latency_max = 400;
  env.memory_latency_min = 500;
  env.memory_latency_max = 900;
  env.memory_ready_percent = 100;
  env.fill_percent = 100;
  env.make_pool(2048, 3, 60, 50);
  env.random_traffic(600, 75, 20, 0, 100);
  wait_quiet();

  // readers out of request order, from this run's own stimulus
  test_reader_order(0);
endtask

// R1, R3 and same-address order at the neighbours

task automatic test_ordering();
  address_t group [$];
  env.channel_latency_min = 10;
  env.channel_latency_max = 200;
  env.credit_delay_min = 1;
  env.credit_delay_max = 8;
  env.memory_latency_min = 10;
  env.memory_latency_max = 250;
  env.memory_ready_percent = 90;
  env.fill_percent = 80;

  // write then read of one line, back to back
  group.delete();
  for (int index = 0; index < 40; index++) begin
    address_t line;
    line = env.random_address();
    case (index % 4)
      0: env.clear_set(set_of(line));
      1: env.preload(line, preferred_way(line), 0);
      2: env.preload(line, !preferred_way(line), 1);
      3: begin
        env.preload(env.other_tag(line, 1), 0, 1);
        env.preload(env.other_tag(line, 2), 1, 1);
      end
    endcase
    group.push_back(line);
  end
  foreach (group[index]) begin
    env.send(OPCODE_WRITE, group[index], 0);
    env.send(OPCODE_READ, group[index], 0);
    if (index % 3 == 0) begin
      env.send(OPCODE_WRITE, group[index], 0);
      env.send(OPCODE_READ, group[index], 0);
      env.send(OPCODE_READ, group[index], 0);
    end
    if (index % 3 == 1) begin
      env.send(OPCODE_READ, group[index], 1);
      env.send(OPCODE_WRITE, group[index], 0);
      env.send(OPCODE_READ, group[index], 2);
    end
  end
  wait_quiet();
  check_counters();

  // two and three misses to one set, back to back
  group.delete();
  for (int index = 0; index < 30; index++) begin
    address_t line;
    line = env.random_address();
    env.clear_set(set_of(line));
    if (index % 2 == 1) begin
      env.preload(env.other_tag(line, 5), 0, 1);
      env.preload(env.other_tag(line, 6), 1, 1);
    end
    group.push_back(line);
  end
  foreach (group[index]) begin
    env.send(OPCODE_READ, group[index], 0);
    env.send(OPCODE_READ, env.other_tag(group[index], 1), 0);
    if (index % 3 == 0) begin
      env.send(OPCODE_READ, env.other_tag(group[index], 2), 0);
      env.send(OPCODE_WRITE, group[index], 0);
      env.send(OPCODE_READ, env.other_tag(group[index], 5), 0);
    end
  end
  wait_quiet();
  check_counters();

  // victim and refetch of one line: backing memory keeps that address in order
  env.victim_extra_latency = 400;
  group.delete();
  for (int index = 0; index < 30; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 1);
    group.push_back(line);
  end
  foreach (group[index]) begin
    env.send(OPCODE_READ, group[index], 0);
    env.send(OPCODE_READ, env.other_tag(group[index], 1), 0);
    env.send(OPCODE_READ, env.other_tag(group[index], 2), 0);
    env.send(OPCODE_WRITE, env.other_tag(group[index], 3), 0);
    env.send(OPCODE_READ, env.other_tag(group[index], 1), 0);
  end
  wait_quiet();
  env.victim_extra_latency = 0;
  check_counters();

  // R3: request data meets dirty victims at the write lines
  begin
    address_t dirty_sets [$];
    address_t hits [$];
    for (int index = 0; index < 24; index++) begin
      address_t line;
      line = env.random_address();
      env.preload(env.other_tag(line, 1), 0, 1);
      env.preload(env.other_tag(line, 2), 1, 1);
      dirty_sets.push_back(line);
      line = env.random_address();
      env.preload(line, preferred_way(line), 1);
      hits.push_back(line);
    end
    for (int index = 0; index < 300; index++) begin
      if (index % 2 == 0)
        env.send(OPCODE_WRITE, env.other_tag(dirty_sets[(index / 2) % 24], 3 + index / 48), 0);
      else
        env.send(OPCODE_WRITE, hits[(index / 2) % 24], 0);
    end
    wait_quiet();
    check_counters();
  end

  // hot sets, mixed
  env.make_pool(4, 4, 100, 60);
  env.random_traffic(600, 50, 44, 1, 80);
  wait_quiet();
endtask

// R2, R4, full trackers and buffers, credits at zero

task automatic test_stress();
  address_t stream [$];
  int first_accept;
  int accepted_before;
  env.channel_latency_min = 100;
  env.channel_latency_max = 128;
  env.credit_delay_min = 1;
  env.credit_delay_max = 4;
  env.memory_latency_min = 50;
  env.memory_latency_max = 200;

  // R2: write-miss stream to fresh regions
  stream.delete();
  for (int region = 0; region < 4; region++) begin
    address_t base;
    base = env.random_address();
    for (int line = 0; line < 64; line++) begin
      address_t address;
      address = make_address(tag_of(base), {set_of(base)[20:6], 6'(line)});
      env.clear_set(set_of(address));
      stream.push_back(address);
    end
  end
  accepted_before = env.accepted_total;
  first_accept = env.cycle;
  foreach (stream[index])
    env.send(OPCODE_WRITE, stream[index], 0);
  while (env.accepted_total - accepted_before < stream.size())
    @(posedge clk);
  $display("FIGURE write_stream_requests_per_cycle %0.3f", real'(stream.size()) / real'(env.cycle - first_accept));
  wait_quiet();
  foreach (stream[index])
    if (env.region_install_way[region_of(stream[index])] < 0)
      env.report_error($sformatf("region %h of a write stream was installed in both ways", region_of(stream[index])));
  check_counters();

  // R2: write misses evicting dirty lines while mem_req_ready is held low
  stream.delete();
  for (int index = 0; index < 128; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 1);
    stream.push_back(line);
  end
  env.memory_ready_low = 1;
  foreach (stream[index]) begin
    env.send(OPCODE_WRITE, stream[index], 0);
    if (index % 2 == 0)
      env.send(OPCODE_READ, env.other_tag(stream[index], 3), 0);
  end
  wait_cycles(3000);
  env.memory_ready_low = 0;
  wait_quiet();
  check_counters();

  // read misses with dirty victims while mem_req_ready is held low
  stream.delete();
  for (int index = 0; index < 96; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 1);
    stream.push_back(line);
  end
  env.memory_ready_low = 1;
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  wait_cycles(2000);
  env.memory_ready_low = 0;
  wait_quiet();
  check_counters();

  // return lines full: many misses with a slow backing memory
  env.memory_latency_min = 600;
  env.memory_latency_max = 800;
  for (int index = 0; index < 200; index++)
    env.send(OPCODE_READ, env.random_address(), 0);
  wait_quiet();
  env.memory_latency_min = 50;
  env.memory_latency_max = 200;
  check_counters();

  // tracker full: a long channel round trip
  env.channel_latency_min = 400;
  env.channel_latency_max = 420;
  env.hit_stream(600, stream);
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  wait_quiet();
  check_counters();

  // R7: released entries keep no hold on their sets. The same lines go again in
  // the same order once a full tracker has drained, and then, after a longer
  // stream, at a short round trip that keeps few entries in use.
  env.channel_latency_min = 400;
  env.channel_latency_max = 400;
  env.hit_stream(96, stream);
  repeat (2) begin
    foreach (stream[index])
      env.send(OPCODE_READ, stream[index], 0);
    wait_quiet();
  end
  env.hit_stream(160, stream);
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  wait_quiet();
  env.channel_latency_min = 20;
  env.channel_latency_max = 20;
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  wait_quiet();
  check_counters();

  // credits at zero
  env.channel_latency_min = 100;
  env.channel_latency_max = 128;
  env.credit_delay_min = 150;
  env.credit_delay_max = 300;
  env.hit_stream(400, stream);
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  wait_quiet();
  env.credit_delay_min = 1;
  env.credit_delay_max = 3;
  check_counters();

  // R4: sustained mixed stream, with bounded waits
  env.check_bounds = 1;
  env.memory_latency_min = 50;
  env.memory_latency_max = 150;
  stream.delete();
  for (int index = 0; index < 3000; index++) begin
    address_t line;
    int roll;
    line = env.random_address();
    roll = env.stimulus_random.range(0, 99);
    if (roll < 78) begin
      env.preload(line, preferred_way(line), 0);
      env.send(OPCODE_READ, line, 0);
    end else if (roll < 88) begin
      env.preload(line, !preferred_way(line), env.stimulus_random.chance(30));
      env.send(OPCODE_READ, line, 0);
    end else if (roll < 94) begin
      env.preload(env.other_tag(line, 1), 0, env.stimulus_random.chance(50));
      env.preload(env.other_tag(line, 2), 1, env.stimulus_random.chance(50));
      env.send(OPCODE_READ, line, 0);
    end else begin
      env.preload(line, preferred_way(line), 0);
      env.send(OPCODE_WRITE, line, 0);
    end
  end
  wait_quiet();

  // Readers that need no east port keep their bounds while a miss waits in the
  // east register. Chains of three reads to one line and reserved requests fill
  // the tracker, so that woken reads and completions reach its high entries too.
  env.channel_latency_min = 150;
  env.channel_latency_max = 200;
  env.hit_stream(120, stream);
  begin
    address_t line;
    line = env.random_address();
    env.clear_set(set_of(line));
    env.memory_ready_low = 1;
    env.send(OPCODE_READ, line, 0);
  end
  foreach (stream[index]) begin
    repeat (3)
      env.send(OPCODE_READ, stream[index], 0);
    if (index % 2 == 0)
      env.send(index % 4 == 0 ? 2'd2 : 2'd3, stream[index], 0);
  end
  wait_cycles(2500);
  if (!env.memory_request_waiting)
    env.report_error("no miss waits at the east port after the reader phase");
  env.memory_ready_low = 0;
  wait_quiet();
  env.check_bounds = 0;
endtask

// A solid hit stream whose channel latency drops from 128 to 8 cycles after 300
// requests, so that about 120 read units are due at once and one leaves every
// cycle. An empty issue slot then only shortens that queue, and readers that
// arrive after it has formed are served through the hold-back alone.
task automatic queued_hit_stream(int count, int reserved_count, bit woken_read);
  address_t stream [$];
  int accepted_before;
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
  env.hit_stream(count, stream);
  accepted_before = env.accepted_total;
  foreach (stream[index]) begin
    if (index >= 450 && index < 450 + reserved_count)
      env.send(index % 2 == 0 ? 2'd2 : 2'd3, stream[index], 0);
    env.send(OPCODE_READ, stream[index], 0);
    if (woken_read && index == 460)
      env.send(OPCODE_READ, stream[index], 0);
  end

  // latency step, then the readers
  while (env.accepted_total - accepted_before < 300)
    @(posedge clk);
  env.channel_latency_min = 8;
  env.channel_latency_max = 8;
  while (env.accepted_total - accepted_before < 470)
    @(posedge clk);
  if (env.channel_reads_due() < 64)
    env.report_error($sformatf("only %0d read units queued in the channel when the readers arrived",
                               env.channel_reads_due()));
  wait_quiet();
  check_counters();
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
endtask

// R11: fills and writes in a solid hit stream, and a pausing channel

task automatic test_hit_stream();
  address_t stream [$];
  real ratio;
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
  env.credit_delay_min = 2;
  env.credit_delay_max = 2;
  env.memory_latency_min = 60;
  env.memory_latency_max = 100;
  env.check_bounds = 1;

  // Three reserved completions and a woken read behind a channel queue. This
  // phase comes first, so that R is the stream's 128 cycles.
  queued_hit_stream(900, 3, 1);

  // isolated misses and writes
  env.hit_stream(3000, stream);
  for (int index = 150; index < stream.size(); index += 300) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, index % 600 == 150);
    env.preload(env.other_tag(line, 2), 1, 0);
    stream[index] = line;
  end
  env.window_start = env.cycle + 600;
  env.window_end = env.window_start + 2000;
  foreach (stream[index])
    env.send(index % 450 == 77 ? OPCODE_WRITE : OPCODE_READ, stream[index], 0);
  wait_quiet();
  ratio = real'(env.window_accepts) / real'(env.window_end - env.window_start);
  $display("FIGURE mixed_requests_per_cycle %0.4f", ratio);
  if (ratio < 0.95)
    env.report_error($sformatf("an isolated miss every 300 requests cut throughput to %0.3f", ratio));
  check_counters();

  // a channel that pauses with a queue, then streams, while installs wait
  env.hit_stream(2000, stream);
  for (int index = 20; index < stream.size(); index += 50) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 0);
    stream[index] = line;
  end
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  wait_cycles(500);
  env.channel_paused = 1;
  wait_cycles(300);
  env.channel_paused = 0;
  wait_cycles(400);
  env.channel_paused = 1;
  wait_cycles(150);
  env.channel_paused = 0;
  wait_quiet();
  env.check_bounds = 0;
endtask

// R5: install steering, bias and prediction

task automatic test_steering();
  address_t regions [$];
  int mispredicts_before;
  int installs_before;
  int preferred_before;
  env.channel_latency_min = 40;
  env.channel_latency_max = 40;
  env.credit_delay_min = 1;
  env.credit_delay_max = 1;
  env.memory_latency_min = 60;
  env.memory_latency_max = 60;
  env.check_install_way = 1;

  // new regions streamed at one line per cycle
  regions.delete();
  for (int region = 0; region < 3; region++) begin
    address_t base;
    base = env.random_address();
    regions.push_back(base);
    for (int line = 0; line < 64; line++) begin
      address_t address;
      address = make_address(tag_of(base), {set_of(base)[20:6], 6'(line)});
      env.clear_set(set_of(address));
      if (line % 4 == 1)
        env.preload(env.other_tag(address, 1), line % 2, 0);
      env.send(region == 1 ? OPCODE_WRITE : OPCODE_READ, address, 0);
    end
  end
  wait_quiet();
  foreach (regions[index])
    if (env.region_install_count[region_of(regions[index])] != 64 || env.region_install_way[region_of(regions[index])] < 0)
      env.report_error($sformatf("region %h: %0d installs, not all in one way", region_of(regions[index]),
                             env.region_install_count[region_of(regions[index])]));

  // read them again: each line is found in the way first read
  env.check_prediction = 1;
  mispredicts_before = env.mispredict_count;
  foreach (regions[index])
    for (int line = 0; line < 64; line++)
      env.send(OPCODE_READ, make_address(tag_of(regions[index]), {set_of(regions[index])[20:6], 6'(line)}), 0);
  wait_quiet();
  if (env.mispredict_count != mispredicts_before)
    env.report_error($sformatf("%0d mispredicts on lines of steered regions", env.mispredict_count - mispredicts_before));

  // predictions in a stream depend on table timing, so they are checked one request at a time
  env.check_prediction = 0;

  // four regions interleaved
  regions.delete();
  for (int region = 0; region < 4; region++)
    regions.push_back(env.random_address());
  for (int line = 0; line < 16; line++)
    foreach (regions[index]) begin
      address_t address;
      address = make_address(tag_of(regions[index]), {set_of(regions[index])[20:6], 6'(line * 3)});
      env.clear_set(set_of(address));
      env.send(OPCODE_READ, address, 0);
    end
  wait_quiet();
  foreach (regions[index])
    if (env.region_install_count[region_of(regions[index])] != 16 || env.region_install_way[region_of(regions[index])] < 0)
      env.report_error($sformatf("interleaved region %h not installed in one way", region_of(regions[index])));

  // one request at a time, each prediction checked
  env.check_prediction = 1;
  for (int index = 0; index < 12; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(line, env.stimulus_random.chance(50), 0);
    single(OPCODE_READ, line);
    single(OPCODE_READ, make_address(tag_of(line), {set_of(line)[20:6], set_of(line)[5:0] + 6'd9}));
    single(OPCODE_WRITE, make_address(tag_of(line), {set_of(line)[20:6], set_of(line)[5:0] + 6'd17}));
  end
  check_counters();
  env.check_prediction = 0;

  // STEER_EN = 1 and BIAS = 0: the first install of every new region in the other way
  register_write(REG_BIAS, 0);
  repeat (20) @(posedge apb_pclk);
  regions.delete();
  for (int index = 0; index < 100; index++) begin
    regions.push_back(env.random_address());
    env.send(OPCODE_READ, regions[index], 0);
  end
  wait_quiet();

  // A burst of second lines in 60 of these regions, each installed by the
  // install table's way, leaves requests with a known region in many tracker
  // entries ahead of the new regions below
  foreach (regions[index])
    if (index < 60) begin
      address_t line;
      line = make_address(tag_of(regions[index]), {set_of(regions[index])[20:6], set_of(regions[index])[5:0] + 6'd1});
      env.clear_set(set_of(line));
      env.send(OPCODE_READ, line, 0);
    end
  wait_quiet();

  // Recent-install buffer hits in its two oldest slots. Eight new regions take
  // alternating ways at BIAS = 0, then a second line of each of the two oldest
  // is installed. Every younger slot holds the other way in one of the two
  // cases, so a way taken from the wrong slot shows.
  begin
    address_t recent [$];
    env.channel_latency_min = 12;
    env.channel_latency_max = 12;
    env.memory_latency_min = 12;
    env.memory_latency_max = 12;
    for (int region = 0; region < 8; region++) begin
      address_t line;
      line = env.random_address();
      if (preferred_way(line) != 1'(region % 2))
        line = make_address(tag_of(line) ^ 14'd1, set_of(line));
      env.clear_set(set_of(line));
      single(OPCODE_READ, line);
      recent.push_back(line);
    end
    for (int region = 0; region < 2; region++) begin
      address_t line;
      line = make_address(tag_of(recent[region]), {set_of(recent[region])[20:6], set_of(recent[region])[5:0] + 6'd1});
      env.clear_set(set_of(line));
      single(OPCODE_READ, line);
      if (env.region_install_way[region_of(line)] != 1 - region % 2)
        env.report_error($sformatf("second line of region %h, in buffer slot %0d, not installed in way %0d",
                                   region_of(line), 7 - region, 1 - region % 2));
    end
    env.channel_latency_min = 40;
    env.channel_latency_max = 40;
    env.memory_latency_min = 60;
    env.memory_latency_max = 60;
  end

  // the newest install decision of a region counts
  recent_install_newest(4);
  register_write(REG_BIAS, 128);
  repeat (20) @(posedge apb_pclk);
  recent_install_interleaved(80);
  recent_install_interleaved(104);
  recent_install_interleaved(128);
  env.channel_latency_min = 40;
  env.channel_latency_max = 40;
  register_write(REG_BIAS, 0);
  repeat (20) @(posedge apb_pclk);

  // STEER_EN = 0 and BIAS = 0: every install in the other way
  register_write(REG_CTRL, 32'h3);
  repeat (20) @(posedge apb_pclk);
  for (int index = 0; index < 100; index++)
    env.send(OPCODE_READ, env.random_address(), 0);
  wait_quiet();

  // STEER_EN = 0 and BIAS = 218: the preferred way within 4 points of 85.2%
  register_write(REG_BIAS, BIAS_RESET);
  repeat (20) @(posedge apb_pclk);
  installs_before = env.installs_total;
  preferred_before = env.installs_preferred;
  for (int index = 0; index < 1100; index++)
    env.send(OPCODE_READ, env.random_address(), 0);
  wait_quiet();
  begin
    real share;
    share = real'(env.installs_preferred - preferred_before) / real'(env.installs_total - installs_before);
    $display("preferred-way share at BIAS 218 without steering: %0.4f of %0d installs", share,
             env.installs_total - installs_before);
    if (env.installs_total - installs_before < 1024 || share < 218.0 / 256.0 - 0.04 || share > 218.0 / 256.0 + 0.04)
      env.report_error($sformatf("preferred-way share %0.4f, expected within 0.04 of 0.8516", share));
  end

  // PREDICT_EN = 0: every first read goes to the preferred way
  register_write(REG_CTRL, 32'h5);
  repeat (20) @(posedge apb_pclk);
  env.check_prediction = 1;
  for (int index = 0; index < 16; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(line, !preferred_way(line), 0);
    single(OPCODE_READ, line);
    single(OPCODE_READ, line);
  end
  env.check_prediction = 0;
  register_write(REG_CTRL, 32'h7);
  repeat (20) @(posedge apb_pclk);
endtask

// CONFIG_LOADED reads 0 in at least three pclk cycles after a core reset, so
// STATUS reads three pclk cycles apart see the reload, even after a 3-cycle reset
task automatic check_reload_seen();
  bit [31:0] read_data;
  bit slave_error;
  int waits;
  bit aborted;
  bit seen_low;
  seen_low = 0;
  for (int poll = 0; poll < 8; poll++) begin
    apb_access(0, REG_STATUS, 0, read_data, slave_error, waits, aborted);
    if (waits != 0 || slave_error || aborted)
      env.report_error($sformatf("STATUS read took %0d wait states, pslverr %0d", waits, slave_error));
    if (!read_data[1])
      seen_low = 1;
    else if (seen_low)
      break;
  end
  if (!seen_low)
    env.report_error("CONFIG_LOADED never read 0 after a core reset");
  else if (!read_data[1])
    env.report_error("CONFIG_LOADED still 0 24 pclk cycles after a core reset");
endtask

// R6, R7: core resets in mid-traffic

task automatic test_core_reset();
  address_t group [$];
  int victims_before;
  env.channel_latency_min = 20;
  env.channel_latency_max = 150;
  env.credit_delay_min = 1;
  env.credit_delay_max = 6;
  env.memory_latency_min = 30;
  env.memory_latency_max = 200;
  env.memory_ready_percent = 90;

  // long reset with live entries, then requests to the sets that were live
  env.make_pool(48, 4, 90, 60);
  env.random_traffic(900, 55, 40, 1, 80);
  wait_cycles(700);
  core_reset_pulse(40);
  if (env.mesh_queue.size() == 0)
    env.send(OPCODE_READ, env.pool_address(), 0);
  wait_quiet();
  $display("sets live at the reset: %0d", env.live_sets.size());
  foreach (env.live_sets[index])
    for (int tag = 0; tag < env.pool_tags_per_set; tag++)
      foreach (env.pool_sets[position])
        if (env.pool_sets[position] == env.live_sets[index])
          env.send(OPCODE_READ, make_address(env.pool_tags[position * env.pool_tags_per_set + tag], env.pool_sets[position]), 0);
  wait_quiet();
  check_counters();

  // 3-cycle reset between two pclk edges, with a request in the first cycle after
  env.random_traffic(600, 55, 40, 1, 80);
  wait_cycles(500);
  @(posedge apb_pclk);
  #0.6;
  core_reset_pulse(3);
  if (env.mesh_queue.size() == 0)
    env.send(OPCODE_READ, env.pool_address(), 0);
  check_reload_seen();
  wait_quiet();
  foreach (env.live_sets[index])
    foreach (env.pool_sets[position])
      if (env.pool_sets[position] == env.live_sets[index])
        env.send(OPCODE_WRITE, make_address(env.pool_tags[position * env.pool_tags_per_set], env.pool_sets[position]), 0);
  wait_quiet();
  check_counters();

  // reset just after a dirty victim was accepted east
  env.memory_latency_min = 150;
  env.memory_latency_max = 300;
  env.memory_ready_percent = 100;
  for (int round = 0; round < 3; round++) begin
    group.delete();
    for (int index = 0; index < 20; index++) begin
      address_t line;
      line = env.random_address();
      env.preload(env.other_tag(line, 1), 0, 1);
      env.preload(env.other_tag(line, 2), 1, 1);
      group.push_back(line);
    end
    victims_before = env.victims_accepted;
    foreach (group[index])
      env.send(OPCODE_READ, group[index], 0);
    while (env.victims_accepted == victims_before)
      @(posedge clk);
    core_reset_pulse(round == 1 ? 3 : 10);
    wait_quiet();
    foreach (group[index]) begin
      env.send(OPCODE_READ, env.other_tag(group[index], 1), 0);
      env.send(OPCODE_READ, env.other_tag(group[index], 2), 0);
      env.send(OPCODE_READ, group[index], 0);
    end
    wait_quiet();
    check_counters();
  end
  env.memory_ready_percent = 90;

  // counter read, then a register read, in the first pclk cycle after a core reset
  for (int round = 0; round < 2; round++) begin
    bit [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    core_reset_pulse(60);
    if (round == 0) begin
      counter_read(REG_HIT_COUNT, value, slave_error, waits, aborted);
      if (aborted || !slave_error || value != 0)
        env.report_error($sformatf("counter read while the configuration is still needed: pslverr %0d, prdata %h",
                                   slave_error, value));
    end else begin
      register_check(REG_CTRL);
    end
    wait_quiet();
  end

  // counter read while the core is in reset
  fork
    core_reset_pulse(400);
    begin
      wait_cycles(100);
      check_counter_read_refused(REG_HIT_COUNT, 1);
      status_check(32'h1);
      check_counter_read_refused(REG_MISPREDICT_COUNT, 1);
    end
  join
  repeat (30) @(posedge apb_pclk);
  status_check(32'h2);
  check_counters();

  // counter read with a core reset that starts just before the request
  @(negedge apb_pclk);
  #(pclk_period_ns - 1.0);
  rst_n = 0;
  fork
    check_counter_read_refused(REG_HIT_COUNT, 0);
    begin
      wait_cycles(30);
      @(negedge clk);
      #0.1;
      rst_n = 1;
    end
  join
  wait_quiet();

  // counter reads cut by resets in the middle of the access
  for (int round = 0; round < 2; round++) begin
    bit [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    int hits_before;
    env.random_traffic(200, 60, 35, 2, 70);
    wait_quiet();
    hits_before = env.hit_count;
    fork
      counter_read(REG_HIT_COUNT, value, slave_error, waits, aborted);
      begin
        @(negedge apb_pclk);
        @(negedge apb_pclk);
        #1;
        core_reset_pulse(round == 0 ? 3 : 30);
      end
    join
    if (aborted)
      env.report_error("counter read cut by a core reset did not complete");
    else if (slave_error ? value != 0 : value != hits_before && value != 0)
      env.report_error($sformatf("counter read cut by a core reset: pslverr %0d, prdata %0d", slave_error, value));
    wait_quiet();
  end
  repeat (30) @(posedge apb_pclk);
  env.random_traffic(300, 55, 40, 1, 80);
  wait_quiet();

  // test_mode = 1: the synchronized reset follows rst_n directly
  env.random_traffic(300, 55, 40, 1, 80);
  wait_cycles(300);
  @(negedge clk);
  test_mode = 1;
  env.reset_quiet_after = 2;
  core_reset_pulse(20);
  @(negedge clk);
  test_mode = 0;
  env.reset_quiet_after = 5;
  wait_quiet();
endtask

// Registers, APB reset, ENABLE

task automatic test_apb();
  bit [11:0] unmapped [6] = '{12'h00C, 12'h018, 12'h01C, 12'h020, 12'h100, 12'hFFC};
  env.channel_latency_min = 20;
  env.channel_latency_max = 120;
  env.memory_latency_min = 30;
  env.memory_latency_max = 150;

  // every register
  register_write(REG_BIAS, 32'hFFFF_FF55);
  register_check(REG_BIAS);
  register_write(REG_BIAS, 32'h0000_00A3);
  register_check(REG_BIAS);
  register_write(REG_CTRL, 32'hFFFF_FFFF);
  register_check(REG_CTRL);
  register_write(REG_CTRL, 32'h0000_0001);
  register_check(REG_CTRL);
  register_write(REG_STATUS, 32'hFFFF_FFFF);
  repeat (20) @(posedge apb_pclk);
  status_check(32'h2);
  register_write(REG_HIT_COUNT, 32'h1234_5678);
  register_write(REG_MISPREDICT_COUNT, 32'h1234_5678);
  check_counters();
  foreach (unmapped[index]) begin
    register_write(unmapped[index], 32'hFFFF_FFFF);
    register_check(unmapped[index]);
  end
  register_check(REG_CTRL);
  register_check(REG_BIAS);
  register_write(REG_BIAS, BIAS_RESET);
  register_write(REG_CTRL, 32'h7);

  // counters against the bench's count, during traffic and after it
  env.make_pool(256, 3, 80, 40);
  env.random_traffic(800, 60, 35, 2, 70);
  repeat (6) begin
    repeat (20) @(posedge apb_pclk);
    check_counters_in_traffic();
  end
  wait_quiet();
  check_counters();

  // CONFIG_LOADED is back within 8 pclk cycles of a configuration write
  register_write(REG_BIAS, 32'h80);
  repeat (8) @(posedge apb_pclk);
  status_check(32'h2);
  register_write(REG_CTRL, 32'h7);
  repeat (8) @(posedge apb_pclk);
  status_check(32'h2);
  register_write(REG_BIAS, BIAS_RESET);
  repeat (8) @(posedge apb_pclk);
  status_check(32'h2);
  for (int index = 0; index < 6; index++)
    config_loaded_after_write(index % 2 == 0 ? REG_CTRL : REG_BIAS, index % 2 == 0 ? 32'h7 : 32'(BIAS_RESET - index));
  register_write(REG_BIAS, BIAS_RESET);

  // ENABLE cleared in mid-traffic
  env.random_traffic(1000, 60, 35, 1, 80);
  wait_cycles(300);
  register_write(REG_CTRL, 32'h6);
  expect_disabled(9);
  if (env.accepted_total == 0)
    env.report_error("no traffic before ENABLE was cleared");
  begin
    int accepted_before;
    accepted_before = env.accepted_total;
    wait_cycles(600);
    if (env.requests.num() != 0)
      env.report_error("requests accepted before ENABLE was cleared did not complete");
    if (env.accepted_total != accepted_before)
      env.report_error("requests accepted with ENABLE = 0");
  end
  enable_slice();
  wait_quiet();
  check_counters();

  // APB reset in mid-traffic, an access in the first pclk cycle after it
  env.random_traffic(1200, 60, 35, 1, 80);
  wait_cycles(300);
  @(posedge apb_pclk);
  #1;
  apb_presetn = 0;
  reset_shadows();

  // ports are in reset from the fourth rising edge
  repeat (4) @(posedge apb_pclk);
  repeat (3) begin
    @(negedge apb_pclk);
    #1;
    if (apb_pready || apb_prdata != 0 || apb_pslverr)
      env.report_error($sformatf("APB in reset drives pready %0d, prdata %h, pslverr %0d", apb_pready, apb_prdata,
                                 apb_pslverr));
  end
  @(posedge apb_pclk);
  #1;
  apb_presetn = 1;
  register_check(REG_CTRL, 3);
  register_check(REG_BIAS);
  expect_disabled(15);
  begin
    int accepted_before;
    accepted_before = env.accepted_total;
    wait_cycles(600);
    if (env.requests.num() != 0)
      env.report_error("requests accepted before the APB reset did not complete");
    if (env.accepted_total != accepted_before)
      env.report_error("requests accepted after the APB reset cleared ENABLE");
  end
  check_counters();
  enable_slice();
  wait_quiet();
  check_counters();

  // counter read cut by an APB reset, then one that completes
  env.random_traffic(300, 60, 35, 1, 80);
  wait_quiet();
  fork
    begin
      bit [31:0] value;
      bit slave_error;
      int waits;
      bit aborted;
      counter_read(REG_HIT_COUNT, value, slave_error, waits, aborted);
    end
    begin
      @(negedge apb_pclk);
      @(negedge apb_pclk);
      #2;
      apb_presetn = 0;
      repeat (4) @(posedge apb_pclk);
      #1;
      apb_presetn = 1;
    end
  join
  reset_shadows();
  apb_psel = 0;
  apb_penable = 0;
  repeat (4) @(posedge apb_pclk);
  check_counters();
  register_check(REG_CTRL);
  enable_slice();
  env.random_traffic(300, 60, 35, 1, 80);
  wait_quiet();

  // writes cut off after their setup phase by apb_presetn
  cut_off_ctrl_write(3);
  cut_off_ctrl_write(10);
  cut_off_bias_write(3);
  cut_off_bias_write(10);
endtask

// Counterexamples of the protocol model (M1 to M9)

// Wait for installs (0), responses (1) or victims (2) to change
task automatic wait_for_event(int kind, int start_value, int limit);
  int start;
  start = env.cycle;
  while ((kind == 0 ? env.installs_total : kind == 1 ? env.responses_total : env.victims_accepted) == start_value) begin
    @(posedge clk);
    if (env.cycle - start > limit)
      env.fatal("awaited event did not happen");
  end
endtask

task automatic test_findings();
  address_t group [$];
  env.channel_latency_min = 10;
  env.channel_latency_max = 150;
  env.memory_latency_min = 10;
  env.memory_latency_max = 300;

  // M1: write hit, then a read of the line, the channel keeping unit order
  group.delete();
  for (int index = 0; index < 16; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(line, preferred_way(line), 0);
    group.push_back(line);
  end
  foreach (group[index]) begin
    env.send(OPCODE_WRITE, group[index], 0);
    env.send(OPCODE_READ, group[index], 0);
  end
  wait_quiet();

  // M2: victim of a line, then a miss of that line, memory keeping address order
  env.victim_extra_latency = 500;
  group.delete();
  for (int index = 0; index < 16; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 1, 1);
    env.preload(env.other_tag(line, 2), 0, 1);
    group.push_back(line);
  end
  foreach (group[index]) begin
    env.send(OPCODE_WRITE, group[index], 0);
    env.send(OPCODE_READ, env.other_tag(group[index], 1), 0);
    env.send(OPCODE_READ, env.other_tag(group[index], 2), 0);
  end
  wait_quiet();
  env.victim_extra_latency = 0;

  // M3: core reset after the victim was accepted and its install written
  for (int round = 0; round < 4; round++) begin
    address_t line;
    int installs_before;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 1, 1);
    env.preload(env.other_tag(line, 2), 0, 1);
    installs_before = env.installs_total;
    env.send(OPCODE_WRITE, line, 0);
    wait_for_event(0, installs_before, 5000);
    core_reset_pulse(round % 2 == 0 ? 10 : 3);
    env.send(OPCODE_READ, env.other_tag(line, 1), 0);
    env.send(OPCODE_READ, env.other_tag(line, 2), 0);
    env.send(OPCODE_READ, line, 0);
    wait_quiet();
  end

  // M4: write hit answered north, core reset before the channel executes it
  env.channel_latency_min = 150;
  env.channel_latency_max = 200;
  for (int round = 0; round < 4; round++) begin
    address_t line;
    int responses_before;
    line = env.random_address();
    env.preload(line, preferred_way(line), 0);
    responses_before = env.responses_total;
    env.send(OPCODE_WRITE, line, 0);
    wait_for_event(1, responses_before, 5000);
    core_reset_pulse(round % 2 == 0 ? 10 : 3);
    env.send(OPCODE_READ, line, 0);
    wait_quiet();
  end
  env.channel_latency_min = 10;
  env.channel_latency_max = 150;

  // M5: install held back while its victim waits east, then a core reset
  for (int round = 0; round < 4; round++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 1);
    env.memory_ready_low = 1;
    env.send(round % 2 == 0 ? OPCODE_WRITE : OPCODE_READ, line, 0);
    wait_cycles(400);
    core_reset_pulse(10);
    env.memory_ready_low = 0;
    env.send(OPCODE_READ, env.other_tag(line, 1), 0);
    env.send(OPCODE_READ, env.other_tag(line, 2), 0);
    env.send(OPCODE_READ, line, 0);
    wait_quiet();
  end

  // M6: full-line writes at one per cycle to lines not in the cache
  group.delete();
  begin
    address_t base;
    base = env.random_address();
    for (int line = 0; line < 64; line++) begin
      address_t address;
      address = make_address(tag_of(base), {set_of(base)[20:6], 6'(line)});
      env.clear_set(set_of(address));
      group.push_back(address);
    end
    for (int line = 0; line < 32; line++) begin
      address_t address;
      address = make_address(tag_of(base) + 14'd1, {set_of(base)[20:6], 6'(line)});
      group.push_back(address);
    end
  end
  foreach (group[index])
    env.send(OPCODE_WRITE, group[index], 0);
  wait_quiet();

  // M7: a backing memory that refuses requests while a fill waits or its queue is full
  env.memory_queue_limit = 2;
  env.memory_blocked_by_fill = 1;
  env.memory_ready_percent = 50;
  env.fill_percent = 30;
  group.delete();
  for (int index = 0; index < 64; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 1);
    group.push_back(line);
  end
  foreach (group[index])
    env.send(index % 3 == 0 ? OPCODE_WRITE : OPCODE_READ, group[index], 0);
  wait_quiet();
  env.memory_queue_limit = 1000000;
  env.memory_blocked_by_fill = 0;
  env.memory_ready_percent = 100;
  env.fill_percent = 100;

  // M8, M9: core reset with reads and misses in flight, whose units and fills never return
  env.memory_latency_min = 100;
  env.memory_latency_max = 300;
  for (int index = 0; index < 60; index++)
    env.send(index % 2 == 0 ? OPCODE_READ : OPCODE_WRITE, env.random_address(), 0);
  wait_cycles(120);
  core_reset_pulse(10);
  wait_quiet();
  for (int index = 0; index < 60; index++)
    env.send(OPCODE_READ, env.random_address(), 0);
  wait_quiet();

  // victim acceptance cases of the install change
  test_victim_order();
  test_victim_reset();
endtask

// Interface wait bounds, in one bench run. The bounds use the longest round
// trip of the run so far, so the runs with short round trips come first and
// the one whose channel pause lengthens it comes last.
task automatic test_wait_bounds();
  test_east_hold_write();
  test_queue_lone_reader();
  test_mispredict_backlog();
  test_reader_order();
  test_east_hold_rate();
  test_hold_release();
endtask

// Write misses whose dirty victims were accepted east, while another request
// holds the east register with mem_req_ready low. Each install must follow its
// own victim's acceptance within the install bound.
task automatic test_east_hold_write();
  address_t group [$];
  env.channel_latency_min = 20;
  env.channel_latency_max = 40;
  env.memory_latency_min = 30;
  env.memory_latency_max = 60;
  env.check_bounds = 1;
  for (int index = 0; index < 40; index++) begin
    address_t line;
    line = env.random_address();
    if (index % 2 == 0) begin
      env.preload(env.other_tag(line, 1), 0, 1);
      env.preload(env.other_tag(line, 2), 1, 1);
    end else begin
      env.clear_set(set_of(line));
    end
    group.push_back(line);
  end
  foreach (group[index])
    env.send(index % 2 == 0 ? OPCODE_WRITE : OPCODE_READ, group[index], 3);
  env.clear_wait_figures();
  wait_cycles(120);
  env.memory_ready_low = 1;
  wait_cycles(1500);
  env.memory_ready_low = 0;
  wait_quiet();
  $display("FIGURE east_hold_install_wait_cycles %0d", env.max_install_wait);
  env.check_bounds = 0;
endtask

// A lone reserved completion behind a channel queue, which only the hold-back
// can serve
task automatic test_queue_lone_reader();
  env.credit_delay_min = 2;
  env.credit_delay_max = 2;
  env.check_bounds = 1;
  env.clear_wait_figures();
  queued_hit_stream(1500, 1, 0);
  $display("FIGURE lone_reader_wait_cycles %0d", env.max_reserved_wait);
  env.check_bounds = 0;
endtask
