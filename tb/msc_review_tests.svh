// Victim acceptance and hold-back cases: write installs that wait for their
// own victim, and readers held behind a channel queue

task automatic configure(bit [31:0] control, bit [31:0] bias);
  register_write(REG_CTRL, control);
  register_write(REG_BIAS, bias);
  repeat (20) @(posedge apb_pclk);
  status_check(32'h2);
endtask

task automatic drain(int limit = 6000);
  wait_quiet(limit);
  wait_cycles(20);
endtask

function automatic address_t region_line(address_t base, int line);
  return make_address(tag_of(base), {set_of(base)[20:6], set_of(base)[5:0] + 6'(line)});
endfunction

// A write miss whose first read finds a dirty line and whose install goes to
// the other, clean way, so no victim leaves and the install must not wait for one
task automatic write_miss_into_clean_way(address_t line, bit dirty_way);
  int victims_before;
  unit_t dirty_unit;
  unit_t install_unit;
  victims_before = env.victims_accepted;
  env.clear_set(set_of(line));
  env.preload(env.other_tag(line, 1), dirty_way, 1);
  env.preload(env.other_tag(line, 2), !dirty_way, 0);
  dirty_unit = env.dram_value(unit_address(line, dirty_way));
  single(OPCODE_WRITE, line);
  install_unit = env.dram_value(unit_address(line, !dirty_way));
  if (env.victims_accepted != victims_before)
    env.report_error($sformatf("write miss of %h into a clean way sent a victim east", line));
  if (!unit_holds(install_unit, line) || !unit_dirty(install_unit))
    env.report_error($sformatf("write miss of %h not installed dirty in the clean way %0d", line, !dirty_way));
  if (env.dram_value(unit_address(line, dirty_way)) != dirty_unit)
    env.report_error($sformatf("write miss of %h changed the dirty way %0d", line, dirty_way));
endtask

// Write misses that evict dirty lines, both ways dirty, sent back to back
task automatic dirty_write_misses(int count);
  address_t group [$];
  int responses_before;
  int installs_before;
  for (int index = 0; index < count; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), 0, 1);
    env.preload(env.other_tag(line, 2), 1, 1);
    group.push_back(line);
  end
  responses_before = env.responses_total;
  installs_before = env.installs_total;
  foreach (group[index])
    env.send(OPCODE_WRITE, group[index], 0);
  drain();
  if (env.responses_total - responses_before != count || env.installs_total - installs_before != count)
    env.report_error($sformatf("%0d dirty write misses gave %0d responses and %0d installs", count,
                               env.responses_total - responses_before, env.installs_total - installs_before));
endtask

// V1 and V2: a write waits for its own victim's acceptance and for nothing else
task automatic test_victim_order();
  int mispredicts_before;
  int victims_before;
  env.channel_latency_min = 20;
  env.channel_latency_max = 40;
  env.credit_delay_min = 1;
  env.credit_delay_max = 3;
  env.memory_latency_min = 30;
  env.memory_latency_max = 60;
  env.check_bounds = 1;
  env.payload_two_trips = 1;

  // write hits to dirty lines, predicted and mispredicted
  mispredicts_before = env.mispredict_count;
  for (int index = 0; index < 12; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(line, preferred_way(line), 1);
    env.send(OPCODE_WRITE, line, 0);
  end
  drain();
  for (int index = 0; index < 12; index++) begin
    address_t line;
    line = env.random_address();
    env.preload(env.other_tag(line, 1), preferred_way(line), 1);
    env.preload(line, !preferred_way(line), index % 2);
    env.send(OPCODE_WRITE, line, 0);
  end
  drain();
  if (env.mispredict_count - mispredicts_before != 12)
    env.report_error($sformatf("%0d mispredicts for 12 write hits behind a dirty first way",
                               env.mispredict_count - mispredicts_before));
  check_counters();

  // Region steering: the lookup table holds the dirty way and the install
  // table the clean one, so the first read finds a dirty line that is not replaced
  env.check_install_way = 1;
  configure(32'h7, 0);
  for (int region = 0; region < 4; region++) begin
    address_t base;
    bit preferred;
    base = env.random_address();
    preferred = preferred_way(base);
    env.clear_set(set_of(region_line(base, 1)));
    single(OPCODE_READ, region_line(base, 1));
    if (env.region_install_way[region_of(base)] != !preferred)
      env.report_error($sformatf("region %h: first install not in the other way at BIAS 0", region_of(base)));
    env.preload(region_line(base, 2), preferred, 0);
    single(OPCODE_READ, region_line(base, 2));
    env.check_prediction = 1;
    write_miss_into_clean_way(region_line(base, 3), preferred);
    env.check_prediction = 0;
  end

  // without prediction or steering: preferred way read first, other way installed
  configure(32'h1, 0);
  for (int index = 0; index < 8; index++) begin
    address_t line;
    line = env.random_address();
    write_miss_into_clean_way(line, preferred_way(line));
  end
  env.check_install_way = 0;

  // dirty victims with mem_req_ready high, then low for 500 cycles
  configure(32'h7, BIAS_RESET);
  victims_before = env.victims_accepted;
  dirty_write_misses(16);
  begin
    address_t group [$];
    for (int index = 0; index < 16; index++) begin
      address_t line;
      line = env.random_address();
      env.preload(env.other_tag(line, 1), 0, 1);
      env.preload(env.other_tag(line, 2), 1, 1);
      group.push_back(line);
    end
    env.memory_ready_low = 1;
    foreach (group[index])
      env.send(OPCODE_WRITE, group[index], 0);
    wait_cycles(500);
    if (env.victims_accepted != victims_before + 16)
      env.report_error("a victim was accepted while mem_req_ready was low");
    env.memory_ready_low = 0;
    drain();
  end
  if (env.victims_accepted != victims_before + 32)
    env.report_error($sformatf("%0d victims for 32 dirty write misses", env.victims_accepted - victims_before));

  // V2: the victim taken at once, in its first valid cycle, or 1 to 3 cycles
  // later. BIAS 0 installs in the reissued way and sends the captured unit,
  // BIAS 255 mostly in the first way, whose victim is read again.
  for (int mode = -1; mode <= 3; mode++) begin
    env.memory_ready_after = mode;
    for (int bias_index = 0; bias_index < 2; bias_index++) begin
      configure(32'h7, bias_index == 0 ? 0 : 255);
      for (int index = 0; index < 2; index++) begin
        address_t line;
        line = env.random_address();
        env.preload(env.other_tag(line, 1), 0, 1);
        env.preload(env.other_tag(line, 2), 1, 1);
        single(OPCODE_WRITE, line);
      end
      dirty_write_misses(8);
    end
  end
  env.memory_ready_after = -1;
  configure(32'h7, BIAS_RESET);
  $display("FIGURE dirty_overwrites_checked %0d", env.dirty_overwrites);
  $display("FIGURE victim_order_install_wait_cycles %0d", env.max_install_wait);
  env.check_bounds = 0;
  env.payload_two_trips = 0;
endtask

// V3: two write misses with dirty victims live at once. The first victim is
// taken at once, a miss right after it, and the second victim only after 300
// cycles, while a core reset comes. The second victim's line must keep its
// dirty data.
task automatic test_victim_reset();
  env.channel_latency_min = 30;
  env.channel_latency_max = 30;
  env.credit_delay_min = 1;
  env.credit_delay_max = 2;
  env.memory_latency_min = 40;
  env.memory_latency_max = 60;
  for (int round = 0; round < 6; round++) begin
    address_t leading [$];
    address_t first;
    address_t miss;
    address_t second;
    int victims_before;
    int misses_before;
    int start;
    configure(32'h7, round % 2 == 0 ? 0 : 255);

    // leading read misses keep the low entries in use
    for (int index = 0; index < 1 + round * 3; index++) begin
      address_t line;
      line = env.random_address();
      env.clear_set(set_of(line));
      leading.push_back(line);
    end
    first = env.random_address();
    env.preload(env.other_tag(first, 1), 0, 1);
    env.preload(env.other_tag(first, 2), 1, 1);
    miss = env.random_address();
    env.clear_set(set_of(miss));
    second = env.random_address();
    env.preload(env.other_tag(second, 1), 0, 1);
    env.preload(env.other_tag(second, 2), 1, 1);

    env.memory_ready_after = 0;
    env.victim_ready_after.delete();
    env.victim_ready_after.push_back(0);
    env.victim_ready_after.push_back(300);
    victims_before = env.victims_accepted;
    foreach (leading[index])
      env.send(OPCODE_READ, leading[index], 0);
    env.send(OPCODE_WRITE, first, 2);
    env.send(OPCODE_READ, miss, 2);
    env.send(OPCODE_WRITE, second, 2);

    // wait for the second victim to stand at the east port
    misses_before = env.misses_accepted;
    start = env.cycle;
    while (!(env.memory_request_waiting && env.memory_request_victim)) begin
      @(posedge clk);
      if (env.cycle - start > 3000)
        env.fatal("the second victim never reached the east port");
    end
    if (env.victims_accepted != victims_before + 1)
      env.report_error($sformatf("round %0d: %0d victims taken before the second one waits", round,
                                 env.victims_accepted - victims_before));
    if (env.memory_request_address != env.other_tag(second, 1) && env.memory_request_address != env.other_tag(second, 2)
        && env.memory_request_address != env.other_tag(first, 1) && env.memory_request_address != env.other_tag(first, 2))
      env.report_error($sformatf("round %0d: the waiting victim %h is not a line of either write", round,
                                 env.memory_request_address));
    wait_cycles(150);
    if (env.victims_accepted != victims_before + 1)
      env.report_error("the second victim was taken before its 300 cycles");
    core_reset_pulse(round % 3 == 2 ? 3 : 10);
    env.memory_ready_after = -1;
    env.victim_ready_after.delete();
    wait_quiet();

    // read everything back after the reload
    env.send(OPCODE_READ, env.other_tag(second, 1), 0);
    env.send(OPCODE_READ, env.other_tag(second, 2), 0);
    env.send(OPCODE_READ, second, 0);
    env.send(OPCODE_READ, env.other_tag(first, 1), 0);
    env.send(OPCODE_READ, env.other_tag(first, 2), 0);
    env.send(OPCODE_READ, first, 0);
    env.send(OPCODE_READ, miss, 0);
    drain();
  end
  configure(32'h7, BIAS_RESET);
endtask

// First reads that issue, and requests accepted, while a long-waiting reserved
// completion holds back new reads. The window starts 192 cycles after the
// reader was ready, with its 8-cycle port allowance and 8 cycles for reads
// already picked when the hold began, and ends 6 cycles before the response,
// where the reader's payload read lies at the latest.
task automatic count_reads_in_hold(output int first_reads, output int accepts, output int readers);
  first_reads = 0;
  accepts = 0;
  readers = 0;
  foreach (env.reserved_accepts[index]) begin
    int window_start;
    int window_end;
    window_start = env.reserved_accepts[index] + 192 + 8 + 8;
    window_end = env.reserved_responses[index] - 6;
    if (window_end <= window_start)
      continue;
    readers++;
    foreach (env.first_read_cycles[position])
      if (env.first_read_cycles[position] >= window_start && env.first_read_cycles[position] <= window_end) begin
        first_reads++;
        if (env.trace)
          $display("trace: first read at %0d in the hold of the completion accepted at %0d", env.first_read_cycles[position],
                   env.reserved_accepts[index]);
      end
    foreach (env.accept_cycles[position])
      if (env.accept_cycles[position] >= window_start && env.accept_cycles[position] <= window_end)
        accepts++;
  end
endtask

// V5 and V6: a lone reserved request behind a channel backlog. In a hit stream
// at R = 128 the channel latency drops to 8 cycles and the channel then pauses
// for 100 cycles, so it returns one unit a cycle from a queue that new reads
// keep full (a pause alone leaves a gap in the issue stream one round trip
// later). After the completion and 1,000 idle cycles, one read must be taken
// and issued within the accept-to-issue bound.
task automatic test_hold_release();
  address_t stream [$];
  address_t last;
  int accepted_before;
  int sent;
  int first_reads;
  int accepts;
  int readers;
  int after_hold_issue;
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
  env.credit_delay_min = 2;
  env.credit_delay_max = 2;
  env.check_bounds = 1;
  env.clear_wait_figures();
  after_hold_issue = 0;

  for (int round = 0; round < 2; round++) begin
    env.channel_latency_min = 128;
    env.channel_latency_max = 128;
    env.hit_stream(1200, stream);
    accepted_before = env.accepted_total;
    foreach (stream[index]) begin
      if (index == 470)
        env.send(round == 0 ? 2'd2 : 2'd3, stream[index], 0);
      env.send(OPCODE_READ, stream[index], 0);
    end
    while (env.accepted_total - accepted_before < 300)
      @(posedge clk);
    env.channel_latency_min = 8;
    env.channel_latency_max = 8;
    while (env.accepted_total - accepted_before < 400)
      @(posedge clk);
    env.channel_paused = 1;
    wait_cycles(100);
    env.channel_paused = 0;
    while (env.accepted_total - accepted_before < 472)
      @(posedge clk);
    if (env.channel_reads_due() < 64)
      env.report_error($sformatf("only %0d read units queued in the channel at the reserved request",
                                 env.channel_reads_due()));
    wait_quiet();
    env.channel_latency_min = 128;
    env.channel_latency_max = 128;
    wait_cycles(1000);

    // the hold must be over: the read is taken at once and issues in time
    last = env.random_address();
    env.preload(last, preferred_way(last), 0);
    sent = env.cycle;
    env.send(OPCODE_READ, last, 0);
    wait_quiet();
    if (env.accept_cycles[$] - sent > 3)
      env.report_error($sformatf("idle slice took %0d cycles to accept a read after the hold", env.accept_cycles[$] - sent));
    if (env.first_read_cycles[$] - env.accept_cycles[$] > after_hold_issue)
      after_hold_issue = env.first_read_cycles[$] - env.accept_cycles[$];
    if (env.first_read_cycles[$] - env.accept_cycles[$] > BOUND_ACCEPT_TO_ISSUE)
      env.report_error($sformatf("read after the hold issued %0d cycles after acceptance (bound %0d)",
                                 env.first_read_cycles[$] - env.accept_cycles[$], BOUND_ACCEPT_TO_ISSUE));
  end

  $display("FIGURE hold_release_accept_to_issue_cycles %0d", after_hold_issue);
  $display("FIGURE lone_reserved_wait_cycles %0d", env.max_reserved_wait);
  $display("FIGURE lone_reserved_wait_bound %0d", env.wait_bound() + 8);
  count_reads_in_hold(first_reads, accepts, readers);
  $display("FIGURE hold_first_reads %0d", first_reads);
  $display("FIGURE hold_accepts %0d", accepts);
  if (readers == 0)
    env.report_error("no reserved completion waited long enough to start the hold");
  if (first_reads != 0)
    env.report_error($sformatf("%0d first reads issued while a long-waiting completion held back new reads", first_reads));
  env.check_bounds = 0;
endtask

// V7 and V6: reserved requests and fills in a read stream with a quarter
// mispredicts, whose reissues keep coming, behind a channel backlog. Each
// round starts a hit stream at R = 128 and drops the latency to 8 cycles,
// which leaves a queue of about 120 units that new reads keep full, so R stays
// near 128. From the 400th request on, a quarter of the reads mispredict, and
// one to three reserved requests and a few double misses arrive behind the
// queue. The hold-back drains the queue, so every round builds a new one.
task automatic test_mispredict_backlog();
  address_t stream [$];
  int accepted_before;
  int misses;
  int reserved;
  int first_reads;
  int accepts;
  int readers;
  env.credit_delay_min = 2;
  env.credit_delay_max = 2;
  env.memory_latency_min = 60;
  env.memory_latency_max = 100;
  env.check_bounds = 1;
  env.payload_two_trips = 1;
  env.clear_wait_figures();
  misses = 0;
  reserved = 0;

  for (int round = 0; round < 3; round++) begin
    env.channel_latency_min = 128;
    env.channel_latency_max = 128;
    env.hit_stream(1000, stream);
    for (int index = 400; index < stream.size(); index++) begin
      if (index % 4 == 1)
        env.preload(stream[index], !preferred_way(stream[index]), 0);
      if (index % 40 == 6) begin
        address_t line;
        line = env.random_address();
        env.clear_set(set_of(line));
        stream[index] = line;
        misses++;
      end
    end
    accepted_before = env.accepted_total;
    foreach (stream[index]) begin
      if (index >= 400 && index < 400 + 12 * (round + 1) && index % 12 == 4) begin
        env.send(index % 24 == 4 ? 2'd2 : 2'd3, stream[index], 0);
        reserved++;
      end
      env.send(OPCODE_READ, stream[index], 0);
    end
    while (env.accepted_total - accepted_before < 300)
      @(posedge clk);
    env.channel_latency_min = 8;
    env.channel_latency_max = 8;
    while (env.accepted_total - accepted_before < 400)
      @(posedge clk);
    if (env.channel_reads_due() < 64)
      env.report_error($sformatf("round %0d: only %0d read units queued in the channel when the readers began", round,
                                 env.channel_reads_due()));
    wait_quiet();
  end
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
  check_counters();

  $display("mispredict backlog: %0d reserved requests, %0d double misses, longest round trip %0d", reserved, misses,
           env.max_round_trip);
  $display("FIGURE backlog_reserved_wait_cycles %0d", env.max_reserved_wait);
  $display("FIGURE backlog_fill_wait_cycles %0d", env.max_fill_wait);
  $display("FIGURE backlog_install_wait_cycles %0d", env.max_install_wait);
  $display("FIGURE backlog_response_bound %0d", env.wait_bound() + 8);
  $display("FIGURE backlog_install_bound %0d", env.payload_bound() + 12);
  count_reads_in_hold(first_reads, accepts, readers);
  $display("FIGURE backlog_hold_readers %0d", readers);
  $display("FIGURE backlog_hold_first_reads %0d", first_reads);
  $display("FIGURE backlog_hold_accepts %0d", accepts);
  env.check_bounds = 0;
  env.payload_two_trips = 0;
endtask

// Acceptances while a long-waiting response or woken request holds back new
// reads. A window opens 192 cycles after the waiter was ready on its port, plus
// its port allowance and 8 cycles for reads already picked, and ends when the
// waiter is served, less its path to the port. Only acceptances are counted,
// because an old woken request may issue its own first read inside another
// waiter's hold. The first acceptance of each window is let pass: a waiter
// joins the hold one cycle late when it is picked, and one request can be
// taken in that cycle.
task automatic count_accepts_in_hold(output int windows, output int accepts);
  int starts [$];
  int ends [$];
  windows = 0;
  accepts = 0;
  foreach (env.reserved_accepts[index]) begin
    starts.push_back(env.reserved_accepts[index] + 192 + 8 + 8);
    ends.push_back(env.reserved_responses[index] - 6);
  end
  foreach (env.write_completion_ready[index]) begin
    starts.push_back(env.write_completion_ready[index] + 192 + 8 + 8);
    ends.push_back(env.write_completion_responses[index] - 6);
  end
  foreach (env.woken_releases[index]) begin
    starts.push_back(env.woken_releases[index] + 192 + 12 + 8);
    ends.push_back(env.woken_first_reads[index] - 4);
  end
  foreach (starts[index]) begin
    int in_window;
    if (ends[index] <= starts[index])
      continue;
    windows++;
    in_window = 0;
    foreach (env.accept_cycles[position])
      if (env.accept_cycles[position] >= starts[index] && env.accept_cycles[position] <= ends[index]) begin
        in_window++;
        if (env.trace)
          $display("trace: request accepted at %0d in a hold from %0d to %0d", env.accept_cycles[position],
                   starts[index], ends[index]);
      end
    if (in_window > 1)
      accepts += in_window - 1;
  end
endtask

// Readers that become ready out of the order of their requests. A write to a
// line held in the other way waits for its write and then its completion about
// two round trips after acceptance, and a second read of a line is woken when
// the first releases the set. Each round streams hits at R = 128 and drops the
// latency to 8 cycles, which leaves a queue of about 120 units that new reads
// keep full, and the channel pauses for one cycle every 40 cycles, so that
// waiting readers are served slowly. A reader that younger ones pass for 192
// cycles must still stop acceptance until it is served.
task automatic test_reader_order(bit report_figures = 1);
  address_t stream [$];
  int accepted_before;
  int windows;
  int accepts;
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
  env.credit_delay_min = 2;
  env.credit_delay_max = 2;
  env.memory_latency_min = 60;
  env.memory_latency_max = 100;
  env.check_bounds = 1;
  env.payload_two_trips = 1;
  env.clear_wait_figures();

  for (int round = 0; round < 2; round++) begin
    int sent;
    env.channel_latency_min = 128;
    env.channel_latency_max = 128;
    env.hit_stream(1500, stream);
    sent = 0;
    foreach (stream[index]) begin
      int roll;
      roll = env.stimulus_random.range(0, 99);
      if (roll < 20) begin
        env.preload(stream[index], !preferred_way(stream[index]), 0);
        env.send(OPCODE_WRITE, stream[index], 0);
      end else if (roll < 23) begin
        env.send(2'd2, stream[index], 0);
        env.send(OPCODE_READ, stream[index], 0);
        sent++;
      end else begin
        env.send(OPCODE_READ, stream[index], 0);
      end
      sent++;
      if (env.stimulus_random.chance(20)) begin
        env.send(OPCODE_READ, stream[index], 0);
        sent++;
      end
    end
    accepted_before = env.accepted_total;

    // latency step, then a one-cycle pause every 40 cycles
    while (env.accepted_total - accepted_before < 300)
      @(posedge clk);
    env.channel_latency_min = 8;
    env.channel_latency_max = 8;
    while (env.accepted_total - accepted_before < sent) begin
      wait_cycles(40);
      env.channel_paused = 1;
      wait_cycles(1);
      env.channel_paused = 0;
    end
    wait_quiet();
  end
  env.channel_latency_min = 128;
  env.channel_latency_max = 128;
  check_counters();

  count_accepts_in_hold(windows, accepts);
  if (report_figures) begin
    $display("FIGURE order_reserved_wait_cycles %0d", env.max_reserved_wait);
    $display("FIGURE order_write_wait_cycles %0d", env.max_write_wait);
    $display("FIGURE order_woken_wait_cycles %0d", env.max_woken_wait);
    $display("FIGURE order_hold_windows %0d", windows);
    $display("FIGURE order_hold_extra_accepts %0d", accepts);
  end else begin
    $display("readers out of order: waits %0d, %0d and %0d cycles, %0d hold windows, %0d further acceptances",
             env.max_reserved_wait, env.max_write_wait, env.max_woken_wait, windows, accepts);
  end
  if (accepts != 0)
    env.report_error($sformatf("%0d requests accepted while a reader that had waited 192 cycles held back new reads",
                               accepts));
  env.check_bounds = 0;
  env.payload_two_trips = 0;
endtask

// V9: a hit stream at R = 64 with dirty-victim misses while mem_req_ready is
// low, first throughout and then with one transfer every 250 cycles. Old
// misses then take the east port when it frees. The rates are printed; the
// interface bounds only the waits.
task automatic test_east_hold_rate();
  address_t stream [$];
  int longest_gap;
  env.channel_latency_min = 64;
  env.channel_latency_max = 64;
  env.credit_delay_min = 2;
  env.credit_delay_max = 2;
  env.memory_latency_min = 40;
  env.memory_latency_max = 60;
  env.check_bounds = 1;
  env.payload_two_trips = 1;

  for (int pulsed = 0; pulsed < 2; pulsed++) begin
    env.hit_stream(2600, stream);
    for (int index = 100; index < stream.size(); index += 150) begin
      address_t line;
      line = env.random_address();
      env.preload(env.other_tag(line, 1), 0, 1);
      env.preload(env.other_tag(line, 2), 1, 1);
      stream[index] = line;
    end
    env.memory_ready_low = 1;
    env.window_accepts = 0;
    env.window_start = env.cycle + 400;
    env.window_end = env.window_start + 2000;
    env.accept_cycles.delete();
    foreach (stream[index])
      env.send(OPCODE_READ, stream[index], 0);
    while (env.cycle < env.window_end) begin
      wait_cycles(250);
      if (pulsed) begin
        env.memory_ready_low = 0;
        wait_cycles(1);
        env.memory_ready_low = 1;
      end
    end
    longest_gap = 0;
    for (int index = 1; index < env.accept_cycles.size(); index++)
      if (env.accept_cycles[index] >= env.window_start && env.accept_cycles[index] < env.window_end
          && env.accept_cycles[index] - env.accept_cycles[index - 1] > longest_gap)
        longest_gap = env.accept_cycles[index] - env.accept_cycles[index - 1];
    env.memory_ready_low = 0;
    $display("FIGURE east_%0s_requests_per_cycle %0.4f", pulsed ? "pulsed" : "blocked",
             real'(env.window_accepts) / real'(env.window_end - env.window_start));
    $display("FIGURE east_%0s_longest_accept_gap %0d", pulsed ? "pulsed" : "blocked", longest_gap);
    wait_quiet();
  end
  check_counters();
  env.check_bounds = 0;
  env.payload_two_trips = 0;
endtask

// A line moved off the table entry of another, region[7:0]
function automatic address_t region_off_entry(address_t line, address_t entry);
  if (line[13:6] == entry[13:6])
    line[6] = !line[6];
  return line;
endfunction

// A region's newest install decision is the one that counts. Region A is
// decided at BIAS = 0, six other regions follow, and a second line of A is
// decided from the buffer. Region C then takes A's install-table entry and one
// more region follows, so A's newest decision is the third newest of eight
// while its first one has left the buffer. A third line of A, valid in A's
// way, must be read in that way first.

task automatic recent_install_newest(int rounds);
  for (int round = 0; round < rounds; round++) begin
    address_t first;
    address_t line;
    bit way;
    int mispredicts_before;
    first = env.random_address();
    way = !preferred_way(first);
    env.clear_set(set_of(first));
    single(OPCODE_READ, first);

    for (int region = 0; region < 6; region++) begin
      line = region_off_entry(env.random_address(), first);
      env.clear_set(set_of(line));
      single(OPCODE_READ, line);
    end
    line = region_line(first, 1);
    env.clear_set(set_of(line));
    single(OPCODE_READ, line);
    if (env.region_install_count[region_of(first)] != 2 || env.region_install_way[region_of(first)] != way)
      env.report_error($sformatf("second line of region %h not installed in way %0d from the recent-install buffer",
                                 region_of(first), way));

    // region C on A's install-table entry, then one more region
    line = make_address(tag_of(first) + 14'd1, set_of(region_line(first, 3)));
    env.clear_set(set_of(line));
    single(OPCODE_READ, line);
    line = region_off_entry(env.random_address(), first);
    env.clear_set(set_of(line));
    single(OPCODE_READ, line);

    line = region_line(first, 2);
    env.clear_set(set_of(line));
    env.preload(line, way, 0);
    mispredicts_before = env.mispredict_count;
    env.check_prediction = 1;
    single(OPCODE_READ, line);
    env.check_prediction = 0;
    if (env.mispredict_count != mispredicts_before)
      env.report_error($sformatf("third line of region %h read in way %0d first, its newest install decision gave way %0d",
                                 region_of(first), !way, way));
  end
endtask

// A region streamed at one line per cycle, with a line of another new region
// after every 4 to 7 of its lines. Fewer than eight other decisions lie
// between two of its own, so all 64 lines take the way of its first decision.
// At this round trip every line arrives before that decision is made.
task automatic recent_install_interleaved(int latency);
  address_t base;
  int countdown;
  int in_way [2];
  env.channel_latency_min = latency;
  env.channel_latency_max = latency;
  base = env.random_address();
  base = make_address(tag_of(base), {set_of(base)[20:6], 6'd0});
  countdown = env.stimulus_random.range(4, 7);
  for (int line = 0; line < 64; line++) begin
    env.clear_set(set_of(region_line(base, line)));
    env.send(OPCODE_READ, region_line(base, line), 0);
    countdown--;
    if (countdown == 0) begin
      address_t other;
      other = env.random_address();
      env.clear_set(set_of(other));
      env.send(OPCODE_READ, other, 0);
      countdown = env.stimulus_random.range(4, 7);
    end
  end
  wait_quiet();

  in_way = '{0, 0};
  for (int line = 0; line < 64; line++)
    for (int way = 0; way < 2; way++)
      if (unit_holds(env.dram_value(unit_address(region_line(base, line), 1'(way))), region_line(base, line)))
        in_way[way]++;
  if (in_way[0] != 64 && in_way[1] != 64)
    env.report_error($sformatf("region %h streamed between other regions at R = %0d: %0d lines in way 0, %0d in way 1",
                               region_of(base), latency, in_way[0], in_way[1]));
endtask

// CONFIG_LOADED in a STATUS read that completes 8 pclk edges after a
// configuration write completed
task automatic config_loaded_after_write(bit [11:0] address, bit [31:0] data);
  bit [31:0] read_data;
  bit slave_error;
  int waits;
  bit aborted;
  int completed;
  register_write(address, data);
  completed = apb_complete_edge_result;
  while (pclk_edges < completed + 6) begin
    @(posedge apb_pclk);
    #1;
  end
  apb_access(0, REG_STATUS, 0, read_data, slave_error, waits, aborted);
  if (aborted || slave_error || apb_complete_edge_result != completed + 8)
    env.report_error($sformatf("STATUS read after a write to %h completed %0d edges after it, pslverr %0d", address,
                               apb_complete_edge_result - completed, slave_error));
  else if (read_data != 32'h2)
    env.report_error($sformatf("STATUS reads %h 8 pclk cycles after a write to %h completed", read_data, address));
endtask

// A write whose setup phase is cut off by apb_presetn in the middle of a
// stream, with no access phase after it. The write must have no effect, so the
// core keeps its old configuration until the defaults arrive, and those set
// ENABLE = 0. The stream waits in the queue until ENABLE is set again.
task automatic apb_setup_cut_off(bit [11:0] address, bit [31:0] data, int reset_cycles);
  @(posedge apb_pclk);
  #1;
  apb_psel = 1;
  apb_penable = 0;
  apb_pwrite = 1;
  apb_paddr = address;
  apb_pwdata = data;
  @(negedge apb_pclk);
  #1;
  apb_presetn = 0;
  reset_shadows();
  @(posedge apb_pclk);
  #1;
  apb_psel = 0;
  apb_pwrite = 0;
  apb_paddr = 0;
  apb_pwdata = 0;
  repeat (reset_cycles - 1) @(posedge apb_pclk);
  @(negedge apb_pclk);
  #1;
  apb_presetn = 1;

  register_check(REG_CTRL, 3);
  register_check(REG_BIAS);
  expect_disabled(16);
  while (env.requests.num() != 0)
    @(posedge clk);
endtask

// CTRL = 5 cut off in a read-hit stream whose lines sit in the way that is not
// preferred and are predicted by the lookup table. The old CTRL = 7 and the
// defaults both predict, so no read may go to the preferred way first.
task automatic cut_off_ctrl_write(int reset_cycles);
  address_t stream [$];
  address_t base;
  int mispredicts_before;
  int unpredicted_before;
  int accepted_before;
  env.channel_latency_min = 20;
  env.channel_latency_max = 40;

  // lookup table trained on one line of each of 16 regions
  base = env.random_address();
  for (int region = 0; region < 16; region++) begin
    address_t first;
    first = make_address(14'(env.stimulus_random.next()), {set_of(base)[20:14], set_of(base)[13:6] + 8'(region), 6'd0});
    env.preload(first, !preferred_way(first), 0);
    single(OPCODE_READ, first);
    for (int line = 1; line < 64; line++) begin
      env.preload(region_line(first, line), !preferred_way(first), 0);
      stream.push_back(region_line(first, line));
    end
  end
  mispredicts_before = env.mispredict_count;
  unpredicted_before = env.unpredicted_first_reads;
  accepted_before = env.accepted_total;
  foreach (stream[index])
    env.send(OPCODE_READ, stream[index], 0);
  while (env.accepted_total - accepted_before < 200)
    @(posedge clk);

  apb_setup_cut_off(REG_CTRL, 32'h5, reset_cycles);
  if (env.unpredicted_first_reads != unpredicted_before)
    env.report_error($sformatf("%0d of %0d reads first went to a way not predicted, across a cut-off CTRL write",
                               env.unpredicted_first_reads - unpredicted_before, env.accepted_total - accepted_before));
  if (env.mispredict_count != mispredicts_before)
    env.report_error($sformatf("%0d of %0d predicted hits mispredicted, across a cut-off CTRL write",
                               env.mispredict_count - mispredicts_before, env.accepted_total - accepted_before));
  check_counters();
  enable_slice();
  wait_quiet();
endtask

// BIAS = 255 cut off in a stream of double misses to new regions at BIAS = 0.
// Until the defaults arrive every install decision takes the way that is not
// preferred. An install written south while mesh_req_ready was still high some
// cycles later was decided before the defaults arrived.
task automatic cut_off_bias_write(int reset_cycles);
  int accepted_before;
  int early_preferred;
  env.channel_latency_min = 4;
  env.channel_latency_max = 4;
  env.memory_latency_min = 1;
  env.memory_latency_max = 1;
  register_write(REG_BIAS, 0);
  repeat (20) @(posedge apb_pclk);
  for (int index = 0; index < 600; index++) begin
    address_t line;
    line = env.random_address();
    env.clear_set(set_of(line));
    env.send(OPCODE_READ, line, 3);
  end
  env.preferred_install_cycles.delete();
  accepted_before = env.accepted_total;
  while (env.accepted_total - accepted_before < 60)
    @(posedge clk);

  apb_setup_cut_off(REG_BIAS, 32'hFF, reset_cycles);
  early_preferred = 0;
  foreach (env.preferred_install_cycles[index])
    if (env.preferred_install_cycles[index] + 4 <= env.ready_cycle)
      early_preferred++;
  if (early_preferred != 0)
    env.report_error($sformatf("preferred-way installs at BIAS = 0 before the defaults, after a cut-off BIAS write: %0d",
                               early_preferred));
  enable_slice();
  wait_quiet();
endtask
