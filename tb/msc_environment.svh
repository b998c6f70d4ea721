// Testbench environment: neighbour models, port checks, stimulus helpers
package msc_bench;
  import msc_model::*;

  // One accepted mesh request, from acceptance to its response
  class request_record;
    int serial;
    bit [9:0] id;
    bit [1:0] opcode;
    address_t address;
    line_t write_data;

    // expected data of a read, as of its acceptance
    line_t expected;
    line_t expected_alternatives [$];
    int expected_generation;

    // line value before a write, kept for a reset that drops the write
    line_t previous;
    line_t previous_alternatives [$];

    int accept_cycle;
    int predicted;
    int reads_issued;
    int reads_returned;
    bit read_pending;
    int first_read_cycle;
    bit first_way;
    int last_return_cycle;

    bit found;
    bit found_first;
    bit found_way;
    int found_cycle;
    int misses;

    bit miss_sent;
    int miss_cycle;
    bit fill_seen;
    int fill_cycle;
    line_t fill_data;
    int victim_cycle;

    bit written_south;
    int written_cycle;
    bit released;
    bit responded;

    function new();
      predicted = -1;
      reads_issued = 0;
      reads_returned = 0;
      read_pending = 0;
      found = 0;
      misses = 0;
      miss_sent = 0;
      fill_seen = 0;
      victim_cycle = -1;
      written_south = 0;
      released = 0;
      responded = 0;
    endfunction

    function bit double_miss();
      return misses >= 2;
    endfunction
  endclass

  // Mesh stimulus, presented after gap idle cycles
  typedef struct {
    bit [1:0] opcode;
    address_t address;
    line_t data;
    int gap;
  } stimulus_t;

  typedef struct {
    bit write;
    bit [21:0] unit;
    bit [7:0] tag;
    unit_t data;
    int due;
  } channel_command_t;

  typedef struct {
    int serial;
    bit [21:0] unit;
    int issue_cycle;
  } channel_read_t;

  typedef struct {
    bit victim;
    address_t address;
    bit [17:0] tag;
    line_t data;
    int due;
  } memory_command_t;

  typedef struct {
    bit [17:0] tag;
    line_t data;
  } fill_t;

  // Neighbour models and port checks, stepped at every falling clk edge
  class slice_environment;
    // Port values: outputs of the slice sampled, inputs to drive
    bit rst_n;
    bit mesh_req_valid;
    bit mesh_req_ready;
    bit [1:0] mesh_req_opcode;
    bit [34:0] mesh_req_addr;
    bit [9:0] mesh_req_id;
    bit [511:0] mesh_req_wdata;
    bit mesh_rsp_valid;
    bit mesh_rsp_write;
    bit [9:0] mesh_rsp_id;
    bit [511:0] mesh_rsp_data;
    bit chan_cmd_valid;
    bit chan_cmd_write;
    bit [21:0] chan_cmd_unit;
    bit [7:0] chan_cmd_tag;
    bit [575:0] chan_cmd_wdata;
    bit chan_cmd_credit;
    bit chan_rd_valid;
    bit [7:0] chan_rd_tag;
    bit [575:0] chan_rd_data;
    bit mem_req_valid;
    bit mem_req_ready;
    bit mem_req_victim;
    bit [34:0] mem_req_addr;
    bit [17:0] mem_req_tag;
    bit [511:0] mem_req_data;
    bit mem_fill_valid;
    bit mem_fill_ready;
    bit [17:0] mem_fill_tag;
    bit [511:0] mem_fill_data;
    bit outputs_unknown;
    bit trace;

    // Run state
    bit [20:0] pool_sets [$];
    bit [13:0] pool_tags [$];
    int pool_tags_per_set;
    int cycle;
    int error_count;
    bit core_in_reset;
    int reset_fall_cycle;
    int reset_rise_cycle;
    bit configured;
    bit requests_forbidden;
    int last_progress_cycle;
    bit [63:0] run_seed;
    random_source environment_random;
    random_source stimulus_random;

    // Neighbour settings, changed by the tests
    int channel_latency_min;
    int channel_latency_max;
    int credit_delay_min;
    int credit_delay_max;
    bit channel_paused;
    int memory_latency_min;
    int memory_latency_max;
    int memory_ready_percent;
    bit memory_ready_low;
    int fill_percent;
    int memory_queue_limit;
    bit memory_blocked_by_fill;
    int victim_extra_latency;
    int memory_ready_after;
    int victim_ready_after [$];
    bit check_bounds;
    bit payload_two_trips;
    bit check_prediction;
    bit check_install_way;

    // Reference model state
    line_model lines;
    predictor_model predictor;
    unit_t dram [bit [21:0]];
    unit_t dram_issued [bit [21:0]];
    line_t memory [address_t];
    bit touched [address_t];

    // Mesh
    stimulus_t mesh_queue [$];
    bit mesh_presenting;
    stimulus_t mesh_current;
    bit [9:0] mesh_current_id;
    int mesh_gap_left;
    bit [9:0] next_id;
    int next_serial;
    request_record requests [int];
    int serial_of_id [bit [9:0]];
    int set_queue [bit [20:0]][$];
    int set_release [bit [20:0]];

    // Channel
    channel_command_t channel_pending [$];
    int credit_due [$];
    int bench_credits;
    channel_read_t reads_in_flight [bit [7:0]];

    // Backing memory
    memory_command_t memory_pending [$];
    fill_t fill_queue [$];
    bit fill_presenting;
    fill_t fill_current;
    int misses_by_tag [bit [17:0]][$];
    line_t last_victim_data [address_t];
    int last_victim_cycle [address_t];
    int unit_issued_cycle [bit [21:0]];
    bit memory_request_waiting;
    int memory_request_age;
    int memory_request_ready_after;
    bit memory_request_victim;
    bit [34:0] memory_request_address;
    bit [17:0] memory_request_tag;
    line_t memory_request_data;

    // Counts since the last core reset
    int hit_count;
    int hit_responses;
    int mispredict_responses;
    int reset_quiet_after;
    int mispredict_count;

    // Statistics
    int accepted_total;
    int responses_total;
    int victims_accepted;
    int misses_accepted;
    int installs_total;
    int installs_preferred;
    int max_round_trip;
    int max_accept_to_issue;
    int max_read_to_reissue;
    int max_read_to_hit_line;
    int max_fill_to_line;
    int window_start;
    int window_end;
    int window_accepts;
    int window_hit_lines;
    int live_sets [$];
    int max_in_flight;
    int misses_in_flight;
    int max_misses_in_flight;
    int writes_in_flight;
    int max_writes_in_flight;
    int region_install_way [bit [28:0]];
    int region_install_count [bit [28:0]];
    int dirty_overwrites;
    int max_fill_wait;
    int max_write_wait;
    int max_reserved_wait;
    int max_install_wait;
    int max_woken_wait;
    int unpredicted_first_reads;
    int preferred_install_cycles [$];
    int ready_cycle;
    int first_read_cycles [$];
    int accept_cycles [$];
    int reserved_accepts [$];
    int reserved_responses [$];
    int write_completion_ready [$];
    int write_completion_responses [$];
    int woken_releases [$];
    int woken_first_reads [$];

    // Setup

    function bit [63:0] name_seed(string name);
      bit [63:0] value;
      value = 64'hCBF29CE484222325;
      for (int index = 0; index < name.len(); index++)
        value = (value ^ 64'(name[index])) * 64'h100000001B3;
      return value;
    endfunction

    function void default_neighbours();
      channel_latency_min = 20;
      channel_latency_max = 60;
      credit_delay_min = 1;
      credit_delay_max = 4;
      channel_paused = 0;
      memory_latency_min = 20;
      memory_latency_max = 80;
      memory_ready_percent = 100;
      memory_ready_low = 0;
      fill_percent = 100;
      memory_queue_limit = 1000000;
      memory_blocked_by_fill = 0;
      victim_extra_latency = 0;
      memory_ready_after = -1;
      victim_ready_after.delete();
      reset_quiet_after = 5;
      check_bounds = 0;
      payload_two_trips = 0;
      check_prediction = 0;
      check_install_way = 0;
    endfunction

    function new(bit [63:0] seed, string test_name);
      run_seed = seed;
      trace = 0;
      outputs_unknown = 0;
      cycle = 0;
      error_count = 0;
      core_in_reset = 0;
      reset_fall_cycle = 0;
      reset_rise_cycle = 0;
      configured = 0;
      requests_forbidden = 1;
      last_progress_cycle = 0;
      environment_random = new(run_seed * 64'h9E37 + 1);
      stimulus_random = new(run_seed ^ name_seed(test_name));
      lines = new();
      predictor = new();
      mesh_presenting = 0;
      mesh_gap_left = -1;
      next_id = 0;
      next_serial = 0;
      bench_credits = CHANNEL_CREDITS;
      fill_presenting = 0;
      memory_request_waiting = 0;
      memory_request_age = 0;
      memory_request_ready_after = 0;
      memory_request_victim = 0;
      memory_request_address = 0;
      memory_request_tag = 0;
      memory_request_data = '0;
      max_in_flight = 0;
      misses_in_flight = 0;
      max_misses_in_flight = 0;
      writes_in_flight = 0;
      max_writes_in_flight = 0;
      hit_count = 0;
      hit_responses = 0;
      mispredict_responses = 0;
      mispredict_count = 0;
      accepted_total = 0;
      responses_total = 0;
      victims_accepted = 0;
      misses_accepted = 0;
      installs_total = 0;
      installs_preferred = 0;
      max_round_trip = 0;
      max_accept_to_issue = 0;
      max_read_to_reissue = 0;
      max_read_to_hit_line = 0;
      max_fill_to_line = 0;
      window_start = -1;
      window_end = -1;
      window_accepts = 0;
      window_hit_lines = 0;
      pool_tags_per_set = 1;
      dirty_overwrites = 0;
      unpredicted_first_reads = 0;
      ready_cycle = 0;
      clear_wait_figures();
      default_neighbours();
    endfunction

    function void clear_wait_figures();
      max_fill_wait = 0;
      max_write_wait = 0;
      max_reserved_wait = 0;
      max_install_wait = 0;
      max_woken_wait = 0;
      first_read_cycles.delete();
      accept_cycles.delete();
      reserved_accepts.delete();
      reserved_responses.delete();
      write_completion_ready.delete();
      write_completion_responses.delete();
      woken_releases.delete();
      woken_first_reads.delete();
    endfunction

    // Errors

    function void report_error(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void dump_state();
      int shown;
      $display("state: cycle %0d, %0d requests in flight, mesh queue %0d, channel %0d, memory %0d, fills %0d, credits %0d",
               cycle, requests.num(), mesh_queue.size(), channel_pending.size(), memory_pending.size(),
               fill_queue.size(), bench_credits);
      shown = 0;
      foreach (requests[serial]) begin
        request_record record;
        record = requests[serial];
        if (shown < 8)
          $display("  id %0d opcode %0d address %h accepted %0d reads %0d/%0d found %0d misses %0d miss sent %0d fill %0d written %0d",
                   record.id, record.opcode, record.address, record.accept_cycle, record.reads_issued,
                   record.reads_returned, record.found, record.misses, record.miss_sent, record.fill_seen,
                   record.written_south);
        shown++;
      end
    endfunction

    function void fatal(string message);
      report_error(message);
      dump_state();
      $display("BENCH FAIL");
      $finish;
    endfunction

    // Model helpers

    function unit_t dram_value(bit [21:0] unit);
      if (dram.exists(unit))
        return dram[unit];
      return '0;
    endfunction

    function unit_t issued_value(bit [21:0] unit);
      if (dram_issued.exists(unit))
        return dram_issued[unit];
      return '0;
    endfunction

    function line_t memory_value(address_t address);
      if (memory.exists(address))
        return memory[address];
      return initial_line(address);
    endfunction

    function int wait_bound();
      return WAIT_BOUND_BASE + max_round_trip;
    endfunction

    // The interface gives payload readers a second round trip; the bench's own
    // bound leaves it out unless a test asks for the interface's
    function int payload_bound();
      return wait_bound() + (payload_two_trips ? max_round_trip : 0);
    endfunction

    function bit quiet();
      return mesh_queue.size() == 0 && !mesh_presenting && requests.num() == 0 && channel_pending.size() == 0
             && memory_pending.size() == 0 && fill_queue.size() == 0 && !fill_presenting && credit_due.size() == 0
             && !memory_request_waiting;
    endfunction

    // Read units that are due but not yet sent
    function int channel_reads_due();
      int count;
      count = 0;
      foreach (channel_pending[index])
        if (!channel_pending[index].write && channel_pending[index].due <= cycle)
          count++;
      return count;
    endfunction

    function bit [9:0] allocate_id();
      bit [9:0] id;
      id = next_id;
      while (serial_of_id.exists(id))
        id++;
      next_id = id + 1;
      return id;
    endfunction

    function void release_set(bit [20:0] set, int serial);
      if (!set_queue.exists(set) || set_queue[set].size() == 0 || set_queue[set][0] != serial) begin
        report_error($sformatf("set %h released out of order", set));
        return;
      end
      void'(set_queue[set].pop_front());
      set_release[set] = cycle;
      requests[serial].released = 1;
      if (requests[serial].responded)
        requests.delete(serial);
    endfunction

    // Core reset: the neighbours are reset with rst_n

    function void reset_neighbours();
      address_t dropped_lines [$];
      line_t last_value [address_t];
      line_t candidates [address_t][$];
      bit settled [address_t];

      // writes in flight may or may not reach the DRAM
      live_sets.delete();
      foreach (requests[serial]) begin
        request_record record;
        address_t address;
        record = requests[serial];
        address = record.address;
        if (record.opcode == OPCODE_READ || record.opcode == OPCODE_WRITE)
          live_sets.push_back(int'(set_of(address)));
        if (record.opcode != OPCODE_WRITE)
          continue;
        if (!last_value.exists(address)) begin
          dropped_lines.push_back(address);
          settled[address] = 1;
        end
        if (!record.written_south && settled[address]) begin
          settled[address] = 0;
          candidates[address] = record.previous_alternatives;
          candidates[address].push_back(record.previous);
        end else if (!settled[address]) begin
          candidates[address].push_back(last_value[address]);
        end
        last_value[address] = record.write_data;
      end
      foreach (dropped_lines[index]) begin
        address_t address;
        address = dropped_lines[index];
        if (settled[address])
          lines.write(address, last_value[address]);
        else
          lines.make_uncertain(address, last_value[address], candidates[address]);
      end

      requests.delete();
      serial_of_id.delete();
      misses_in_flight = 0;
      writes_in_flight = 0;
      set_queue.delete();
      set_release.delete();
      reads_in_flight.delete();
      misses_by_tag.delete();
      if (mesh_presenting) begin
        mesh_queue.push_front(mesh_current);
        mesh_presenting = 0;
      end
      mesh_gap_left = -1;

      // the channel finishes the writes it accepted and drops its reads
      foreach (channel_pending[index])
        if (channel_pending[index].write)
          dram[channel_pending[index].unit] = channel_pending[index].data;
      channel_pending.delete();
      credit_due.delete();
      bench_credits = CHANNEL_CREDITS;

      // backing memory keeps accepted victim writes and drops misses
      for (int index = memory_pending.size() - 1; index >= 0; index--)
        if (!memory_pending[index].victim)
          memory_pending.delete(index);
      fill_queue.delete();
      fill_presenting = 0;
      memory_request_waiting = 0;

      hit_count = 0;
      hit_responses = 0;
      mispredict_responses = 0;
      mispredict_count = 0;
      predictor.clear();
      configured = 0;
    endfunction

    function void drive_idle_inputs();
      mesh_req_valid = 0;
      chan_cmd_credit = 0;
      chan_rd_valid = 0;
      mem_req_ready = 0;
      mem_fill_valid = 0;
    endfunction

    function void serve_victims_in_reset();
      bit blocked [address_t];
      for (int index = 0; index < memory_pending.size(); index++) begin
        memory_command_t command;
        command = memory_pending[index];
        if (blocked.exists(command.address) || command.due > cycle) begin
          blocked[command.address] = 1;
          continue;
        end
        memory[command.address] = command.data;
        memory_pending.delete(index);
        index--;
      end
    endfunction

    // Inputs of this cycle

    function void channel_drive();
      bit blocked [bit [21:0]];
      bit delivered;
      chan_rd_valid = 0;
      chan_rd_tag = 0;
      chan_rd_data = '0;
      chan_cmd_credit = 0;
      if (channel_paused)
        return;

      // same unit in acceptance order, others in any order
      delivered = 0;
      for (int index = 0; index < channel_pending.size(); index++) begin
        channel_command_t command;
        command = channel_pending[index];
        if (blocked.exists(command.unit) || command.due > cycle || (!command.write && delivered)) begin
          blocked[command.unit] = 1;
          continue;
        end
        if (command.write) begin
          dram[command.unit] = command.data;
        end else begin
          delivered = 1;
          chan_rd_valid = 1;
          chan_rd_tag = command.tag;
          chan_rd_data = dram_value(command.unit);
        end
        channel_pending.delete(index);
        index--;
      end

      foreach (credit_due[index])
        if (credit_due[index] <= cycle) begin
          chan_cmd_credit = 1;
          credit_due.delete(index);
          break;
        end
    endfunction

    function void memory_drive();
      bit blocked [address_t];

      // same address in acceptance order, others in any order
      for (int index = 0; index < memory_pending.size(); index++) begin
        memory_command_t command;
        command = memory_pending[index];
        if (blocked.exists(command.address) || command.due > cycle) begin
          blocked[command.address] = 1;
          continue;
        end
        if (command.victim) begin
          memory[command.address] = command.data;
        end else begin
          fill_t fill;
          fill.tag = command.tag;
          fill.data = memory_value(command.address);
          fill_queue.push_back(fill);
        end
        memory_pending.delete(index);
        index--;
      end

      if (!fill_presenting && fill_queue.size() > 0 && environment_random.chance(fill_percent)) begin
        fill_current = fill_queue.pop_front();
        fill_presenting = 1;
      end
      mem_fill_valid = fill_presenting;
      mem_fill_tag = fill_presenting ? fill_current.tag : '0;
      mem_fill_data = fill_presenting ? fill_current.data : '0;

      // a backing memory may refuse requests while its queue is full or a fill waits
      mem_req_ready = !memory_ready_low && environment_random.chance(memory_ready_percent)
                      && memory_pending.size() + fill_queue.size() < memory_queue_limit
                      && !(memory_blocked_by_fill && fill_presenting);

      // Scripted acceptance: ready only once the request has been valid for a
      // set number of cycles, victims from their own list first
      if (memory_ready_after >= 0 || victim_ready_after.size() > 0) begin
        if (!mem_req_valid) begin
          mem_req_ready = 0;
        end else begin
          if (!memory_request_waiting) begin
            memory_request_age = 0;
            memory_request_ready_after = memory_ready_after < 0 ? 0 : memory_ready_after;
            if (mem_req_victim && victim_ready_after.size() > 0)
              memory_request_ready_after = victim_ready_after.pop_front();
          end else begin
            memory_request_age++;
          end
          mem_req_ready = !memory_ready_low && memory_request_age >= memory_request_ready_after;
        end
      end
    endfunction

    function void mesh_drive();
      if (!mesh_presenting && mesh_queue.size() > 0) begin
        if (mesh_gap_left < 0)
          mesh_gap_left = mesh_queue[0].gap;
        if (mesh_gap_left > 0) begin
          mesh_gap_left--;
        end else begin
          mesh_current = mesh_queue.pop_front();
          mesh_current_id = allocate_id();
          mesh_presenting = 1;
          mesh_gap_left = -1;
        end
      end
      mesh_req_valid = mesh_presenting;
      mesh_req_opcode = mesh_presenting ? mesh_current.opcode : 2'd0;
      mesh_req_addr = mesh_presenting ? mesh_current.address : '0;
      mesh_req_id = mesh_presenting ? mesh_current_id : '0;
      mesh_req_wdata = mesh_presenting ? mesh_current.data : '0;
    endfunction

    // Transfers of this cycle

    function void observe_response();
      int serial;
      request_record record;
      int latency;
      if (!mesh_rsp_valid)
        return;
      last_progress_cycle = cycle;
      if (!serial_of_id.exists(mesh_rsp_id)) begin
        report_error($sformatf("response with ID %0d, which has no request in flight", mesh_rsp_id));
        return;
      end
      serial = serial_of_id[mesh_rsp_id];
      record = requests[serial];
      serial_of_id.delete(mesh_rsp_id);
      record.responded = 1;
      if (record.opcode == OPCODE_WRITE)
        writes_in_flight--;
      if (record.found) begin
        hit_responses++;
        if (!record.found_first)
          mispredict_responses++;
      end
      if (record.released || !(record.opcode == OPCODE_READ || record.opcode == OPCODE_WRITE))
        requests.delete(serial);
      responses_total++;

      if (mesh_rsp_write != (record.opcode != OPCODE_READ))
        report_error($sformatf("response to ID %0d (opcode %0d) has mesh_rsp_write = %0d", record.id, record.opcode,
                               mesh_rsp_write));

      if (record.opcode == OPCODE_READ) begin
        bit allowed;
        allowed = mesh_rsp_data == record.expected;
        foreach (record.expected_alternatives[index])
          if (mesh_rsp_data == record.expected_alternatives[index])
            allowed = 1;
        if (!allowed)
          report_error($sformatf("read of %h (ID %0d) returned wrong data: %h..., expected %h...", record.address,
                                 record.id, mesh_rsp_data[63:0], record.expected[63:0]));
        else if (lines.generation_of(record.address) == record.expected_generation)
          lines.settle(record.address, mesh_rsp_data);

        if (record.found) begin
          latency = cycle - record.found_cycle;
          if (latency > max_read_to_hit_line)
            max_read_to_hit_line = latency;
          if (latency > BOUND_READ_TO_HIT_LINE)
            report_error($sformatf("hit line of %h left %0d cycles after its read unit (bound %0d)", record.address,
                                   latency, BOUND_READ_TO_HIT_LINE));
          if (cycle >= window_start && cycle < window_end)
            window_hit_lines++;
        end else if (record.fill_seen) begin
          latency = cycle - record.fill_cycle;
          if (latency > max_fill_to_line)
            max_fill_to_line = latency;
          if (latency > max_fill_wait)
            max_fill_wait = latency;
          if (trace)
          $display("trace %0d: fill response of %h after %0d cycles", cycle, record.address, latency);
        if (check_bounds && latency > wait_bound() + BOUND_FILL_TO_LINE)
            report_error($sformatf("fill response of %h waited %0d cycles (bound %0d)", record.address, latency,
                                   wait_bound() + BOUND_FILL_TO_LINE));
        end else begin
          report_error($sformatf("read of %h (ID %0d) answered before its line was found or filled", record.address,
                                 record.id));
        end
      end else if (record.opcode == OPCODE_WRITE) begin
        if (record.written_south && cycle - record.written_cycle > max_write_wait)
          max_write_wait = cycle - record.written_cycle;
        if (record.written_south) begin
          write_completion_ready.push_back(record.written_cycle);
          write_completion_responses.push_back(cycle);
        end
        if (!record.written_south)
          report_error($sformatf("write of %h (ID %0d) answered before its south write", record.address, record.id));
        else if (check_bounds && cycle - record.written_cycle > wait_bound() + 8)
          report_error($sformatf("write response of %h waited %0d cycles", record.address, cycle - record.written_cycle));
      end else begin
        if (cycle - record.accept_cycle > max_reserved_wait)
          max_reserved_wait = cycle - record.accept_cycle;
        reserved_accepts.push_back(record.accept_cycle);
        reserved_responses.push_back(cycle);
        if (trace)
          $display("trace %0d: reserved-opcode response after %0d cycles", cycle, cycle - record.accept_cycle);
        if (check_bounds && cycle - record.accept_cycle > wait_bound() + 8)
          report_error($sformatf("reserved-opcode response waited %0d cycles", cycle - record.accept_cycle));
      end
    endfunction

    function void check_install(request_record record, bit [21:0] unit, unit_t data);
      unit_t old;
      unit_t other;
      int expected_way;
      int ready;
      bit [20:0] set;
      bit way;
      set = unit[21:1];
      way = unit[0];

      // a dirty line that the install overwrites went east first
      old = issued_value(unit);
      if (unit_valid(old) && unit_tag(old) != tag_of(record.address) && unit_dirty(old)) begin
        address_t victim;
        victim = make_address(unit_tag(old), set);
        if (!last_victim_cycle.exists(victim) || last_victim_cycle[victim] < record.first_read_cycle
            || last_victim_data[victim] != unit_line(old))
          report_error($sformatf("install of %h overwrites dirty %h, which was not accepted east", record.address,
                                 victim));
      end
      if (unit_holds(old, record.address))
        report_error($sformatf("install of %h into a unit that already holds it", record.address));
      other = issued_value({set, !way});
      if (unit_holds(other, record.address))
        report_error($sformatf("install of %h leaves a second copy in way %0d", record.address, !way));

      // install steering
      expected_way = predictor.install_way(record.address);
      if (check_install_way && expected_way >= 0 && expected_way != way)
        report_error($sformatf("install of %h in way %0d, expected way %0d", record.address, way, expected_way));
      predictor.record_install(record.address, way);
      installs_total++;
      if (way == preferred_way(record.address)) begin
        installs_preferred++;
        preferred_install_cycles.push_back(cycle);
      end
      if (!region_install_count.exists(region_of(record.address))) begin
        region_install_count[region_of(record.address)] = 0;
        region_install_way[region_of(record.address)] = way;
      end
      region_install_count[region_of(record.address)]++;
      if (region_install_way[region_of(record.address)] != way)
        region_install_way[region_of(record.address)] = -1;

      // payload-port wait
      ready = record.last_return_cycle;
      if (record.fill_seen && record.fill_cycle > ready)
        ready = record.fill_cycle;
      if (record.victim_cycle > ready)
        ready = record.victim_cycle;
      if (trace)
        $display("trace %0d: install of %h after %0d cycles", cycle, record.address, cycle - ready);
      if (cycle - ready > max_install_wait)
        max_install_wait = cycle - ready;
      if (check_bounds && cycle - ready > payload_bound() + 12)
        report_error($sformatf("install of %h waited %0d cycles (bound %0d)", record.address, cycle - ready,
                               payload_bound() + 12));
    endfunction

    function void observe_channel_write(bit [21:0] unit, unit_t data);
      bit [20:0] set;
      address_t address;
      int serial;
      request_record record;
      set = unit[21:1];
      address = make_address(unit_tag(data), set);

      if (!unit_format_good(data))
        report_error($sformatf("unit write to %h has metadata bits set beyond tag, valid and dirty: %h", unit,
                               data[575:528]));
      if (!unit_valid(data))
        report_error($sformatf("unit write to %h is not valid", unit));
      if (!set_queue.exists(set) || set_queue[set].size() == 0) begin
        report_error($sformatf("unit write to %h with no request to its set", unit));
        return;
      end
      serial = set_queue[set][0];
      record = requests[serial];
      if (record.address != address) begin
        report_error($sformatf("unit write of %h, but the set's oldest request is for %h", address, record.address));
        return;
      end

      if (record.opcode == OPCODE_WRITE) begin
        if (!unit_dirty(data))
          report_error($sformatf("write data of %h written clean", address));
        if (unit_line(data) != record.write_data)
          report_error($sformatf("unit write of %h carries other data than its write request", address));
        if (!record.found && !record.double_miss())
          report_error($sformatf("write of %h written south before its lookup ended", address));
        if (record.found && unit[0] != record.found_way)
          report_error($sformatf("write hit of %h written to way %0d, line is in way %0d", address, unit[0],
                                 record.found_way));
        if (record.double_miss())
          check_install(record, unit, data);
        record.written_south = 1;
        record.written_cycle = cycle;
      end else begin
        if (record.found || !record.double_miss())
          report_error($sformatf("unit write of %h for a read that did not miss in both ways", address));
        if (unit_dirty(data))
          report_error($sformatf("fill of %h installed dirty", address));
        if (!record.fill_seen)
          report_error($sformatf("install of %h before its fill", address));
        else if (unit_line(data) != record.fill_data)
          report_error($sformatf("install of %h carries other data than its fill", address));
        if (unit_line(data) != memory_value(address))
          report_error($sformatf("clean install of %h differs from backing memory", address));
        check_install(record, unit, data);
      end
      release_set(set, serial);
    endfunction

    function void observe_channel_read_command(bit [21:0] unit, bit [7:0] tag);
      bit [20:0] set;
      int serial;
      request_record record;
      channel_read_t read;
      set = unit[21:1];
      read.serial = -1;
      read.unit = unit;
      read.issue_cycle = cycle;
      if (reads_in_flight.exists(tag))
        report_error($sformatf("read tag %0d reused while in flight", tag));

      if (!set_queue.exists(set) || set_queue[set].size() == 0) begin
        report_error($sformatf("unit read of %h with no request to its set", unit));
        reads_in_flight[tag] = read;
        return;
      end
      serial = set_queue[set][0];
      record = requests[serial];
      read.serial = serial;
      reads_in_flight[tag] = read;

      if (record.read_pending)
        report_error($sformatf("second read of set %h while the oldest request's read is in flight", set));
      if (record.found)
        report_error($sformatf("read of set %h after its oldest request found its line", set));
      record.reads_issued++;
      record.read_pending = 1;

      if (record.reads_issued == 1) begin
        int latency;
        record.first_read_cycle = cycle;
        record.first_way = unit[0];
        latency = cycle - record.accept_cycle;
        if (latency > max_accept_to_issue)
          max_accept_to_issue = latency;
        if (record.predicted >= 0 && unit[0] != record.predicted)
          unpredicted_first_reads++;
        if (check_prediction && record.predicted >= 0 && unit[0] != record.predicted)
          report_error($sformatf("request for %h read way %0d first, predicted way %0d", record.address, unit[0],
                                 record.predicted));
        if (trace && set_release.exists(set) && set_release[set] >= record.accept_cycle)
          $display("trace %0d: request for %h woken after %0d cycles", cycle, record.address, cycle - set_release[set]);
        first_read_cycles.push_back(cycle);
        if (set_release.exists(set) && set_release[set] >= record.accept_cycle) begin
          woken_releases.push_back(set_release[set]);
          woken_first_reads.push_back(cycle);
        end
        if (set_release.exists(set) && set_release[set] >= record.accept_cycle
            && cycle - set_release[set] > max_woken_wait)
          max_woken_wait = cycle - set_release[set];
        if (check_bounds && set_release.exists(set) && set_release[set] >= record.accept_cycle
            && cycle - set_release[set] > payload_bound() + 12)
          report_error($sformatf("request for %h woken %0d cycles after its set was released", record.address,
                                 cycle - set_release[set]));
      end else if (record.reads_issued == 2 && record.misses == 1) begin
        int latency;
        latency = cycle - record.last_return_cycle;
        if (latency > max_read_to_reissue)
          max_read_to_reissue = latency;
        if (unit[0] == record.first_way)
          report_error($sformatf("reissue of %h to the way already read", record.address));
      end
    endfunction

    // A unit write that replaces another line, valid and dirty, must come
    // strictly after backing memory took that line as a victim, and the victim
    // must have left after the line was last written
    function void check_dirty_overwrite(bit [21:0] unit, unit_t data);
      unit_t old;
      address_t victim;
      int written;
      old = issued_value(unit);
      if (!unit_valid(old) || !unit_dirty(old) || unit_tag(old) == unit_tag(data))
        return;
      dirty_overwrites++;
      victim = make_address(unit_tag(old), unit[21:1]);
      written = unit_issued_cycle.exists(unit) ? unit_issued_cycle[unit] : 0;
      if (!last_victim_cycle.exists(victim) || last_victim_cycle[victim] >= cycle || last_victim_cycle[victim] < written
          || last_victim_data[victim] != unit_line(old))
        report_error($sformatf("unit write to %h replaces dirty %h, which backing memory had not taken before",
                               unit, victim));
    endfunction

    function void observe_channel_command();
      if (!chan_cmd_valid)
        return;
      last_progress_cycle = cycle;
      if (bench_credits <= 0)
        report_error("channel command without a credit");
      bench_credits--;
      credit_due.push_back(cycle + environment_random.range(credit_delay_min, credit_delay_max));

      if (chan_cmd_write) begin
        check_dirty_overwrite(chan_cmd_unit, chan_cmd_wdata);
        observe_channel_write(chan_cmd_unit, chan_cmd_wdata);
        dram_issued[chan_cmd_unit] = chan_cmd_wdata;
        unit_issued_cycle[chan_cmd_unit] = cycle;
      end else begin
        observe_channel_read_command(chan_cmd_unit, chan_cmd_tag);
      end

      begin
        channel_command_t command;
        command.write = chan_cmd_write;
        command.unit = chan_cmd_unit;
        command.tag = chan_cmd_tag;
        command.data = chan_cmd_wdata;
        command.due = cycle + environment_random.range(channel_latency_min, channel_latency_max);
        channel_pending.push_back(command);
      end
    endfunction

    function void observe_channel_read();
      channel_read_t read;
      request_record record;
      unit_t data;
      if (!chan_rd_valid)
        return;
      if (!reads_in_flight.exists(chan_rd_tag)) begin
        report_error($sformatf("bench delivered read tag %0d that is not in flight", chan_rd_tag));
        return;
      end
      read = reads_in_flight[chan_rd_tag];
      reads_in_flight.delete(chan_rd_tag);
      if (cycle - read.issue_cycle > max_round_trip)
        max_round_trip = cycle - read.issue_cycle;
      if (read.serial < 0 || !requests.exists(read.serial))
        return;

      record = requests[read.serial];
      data = chan_rd_data;
      record.read_pending = 0;
      record.reads_returned++;
      record.last_return_cycle = cycle;
      if (record.found || record.double_miss())
        return;

      if (unit_holds(data, record.address)) begin
        record.found = 1;
        record.found_way = read.unit[0];
        record.found_cycle = cycle;
        record.found_first = record.reads_returned == 1;
        hit_count++;
        if (!record.found_first)
          mispredict_count++;
        predictor.record_hit(record.address, read.unit[0]);
        if (record.opcode == OPCODE_READ)
          release_set(set_of(record.address), read.serial);
      end else begin
        record.misses++;
      end
    endfunction

    function void observe_memory_request();
      bit [20:0] set;
      request_record record;
      bit hold_broken;

      // east requests hold until taken
      hold_broken = memory_request_waiting && (!mem_req_valid || mem_req_victim != memory_request_victim
                    || mem_req_addr != memory_request_address
                    || (!mem_req_victim && mem_req_tag != memory_request_tag)
                    || (mem_req_victim && mem_req_data != memory_request_data));
      if (hold_broken)
        report_error("east request changed or dropped before mem_req_ready");
      memory_request_waiting = mem_req_valid && !mem_req_ready;
      memory_request_victim = mem_req_victim;
      memory_request_address = mem_req_addr;
      memory_request_tag = mem_req_tag;
      memory_request_data = mem_req_data;
      if (!(mem_req_valid && mem_req_ready))
        return;
      last_progress_cycle = cycle;

      set = set_of(mem_req_addr);
      record = null;
      if (set_queue.exists(set) && set_queue[set].size() > 0)
        record = requests[set_queue[set][0]];

      if (mem_req_victim) begin
        unit_t way0;
        unit_t way1;
        bit good;
        way0 = issued_value({set, 1'b0});
        way1 = issued_value({set, 1'b1});
        good = (unit_holds(way0, mem_req_addr) && unit_dirty(way0) && unit_line(way0) == mem_req_data)
               || (unit_holds(way1, mem_req_addr) && unit_dirty(way1) && unit_line(way1) == mem_req_data);
        if (!good)
          report_error($sformatf("victim %h is not a dirty line of the channel model with that data", mem_req_addr));
        if (record == null || !record.double_miss())
          report_error($sformatf("victim %h sent with no double miss in its set", mem_req_addr));
        else
          record.victim_cycle = cycle;
        last_victim_data[mem_req_addr] = mem_req_data;
        last_victim_cycle[mem_req_addr] = cycle;
        victims_accepted++;
      end else begin
        if (record == null || record.address != mem_req_addr || record.opcode != OPCODE_READ || !record.double_miss())
          report_error($sformatf("miss %h sent east, but the set's oldest request is not a read that missed",
                                 mem_req_addr));
        else begin
          if (record.miss_sent)
            report_error($sformatf("second miss of %h for one request", mem_req_addr));
          if (misses_by_tag.exists(mem_req_tag) && misses_by_tag[mem_req_tag].size() != 0)
            report_error($sformatf("east tag %h reused while its miss is in flight", mem_req_tag));
          record.miss_sent = 1;
          record.miss_cycle = cycle;
          misses_by_tag[mem_req_tag].push_back(record.serial);
        misses_in_flight++;
        if (misses_in_flight > max_misses_in_flight)
          max_misses_in_flight = misses_in_flight;
        end
        misses_accepted++;
      end

      begin
        memory_command_t command;
        command.victim = mem_req_victim;
        command.address = mem_req_addr;
        command.tag = mem_req_tag;
        command.data = mem_req_data;
        command.due = cycle + environment_random.range(memory_latency_min, memory_latency_max);
        if (mem_req_victim)
          command.due += victim_extra_latency;
        memory_pending.push_back(command);
      end
    endfunction

    function void observe_fill();
      if (!mem_fill_valid || !mem_fill_ready)
        return;
      fill_presenting = 0;
      last_progress_cycle = cycle;
      misses_in_flight--;
      if (!misses_by_tag.exists(fill_current.tag) || misses_by_tag[fill_current.tag].size() == 0)
        return;
      begin
        int serial;
        serial = misses_by_tag[fill_current.tag].pop_front();
        if (requests.exists(serial)) begin
          requests[serial].fill_seen = 1;
          requests[serial].fill_cycle = cycle;
          requests[serial].fill_data = fill_current.data;
        end
      end
    endfunction

    function void observe_request();
      request_record record;
      if (!(mesh_req_valid && mesh_req_ready))
        return;
      last_progress_cycle = cycle;
      mesh_presenting = 0;
      if (requests_forbidden)
        report_error($sformatf("request %h accepted while ENABLE = 0", mesh_current.address));

      record = new();
      record.serial = next_serial++;
      record.id = mesh_current_id;
      record.opcode = mesh_current.opcode;
      record.address = mesh_current.address;
      record.write_data = mesh_current.data;
      record.accept_cycle = cycle;
      if (record.opcode == OPCODE_READ) begin
        record.expected = lines.current(record.address);
        lines.alternatives_of(record.address, record.expected_alternatives);
        record.expected_generation = lines.generation_of(record.address);
      end
      if (record.opcode == OPCODE_WRITE) begin
        record.previous = lines.current(record.address);
        lines.alternatives_of(record.address, record.previous_alternatives);
        lines.write(record.address, record.write_data);
      end
      if (record.opcode == OPCODE_READ || record.opcode == OPCODE_WRITE) begin
        record.predicted = predictor.predict(record.address);
        set_queue[set_of(record.address)].push_back(record.serial);
      end
      requests[record.serial] = record;
      serial_of_id[record.id] = record.serial;
      accepted_total++;
      accept_cycles.push_back(cycle);
      if (serial_of_id.num() > max_in_flight)
        max_in_flight = serial_of_id.num();
      if (record.opcode == OPCODE_WRITE) begin
        writes_in_flight++;
        if (writes_in_flight > max_writes_in_flight)
          max_writes_in_flight = writes_in_flight;
      end
      if (cycle >= window_start && cycle < window_end)
        window_accepts++;
    endfunction

    function void observe_credit();
      if (chan_cmd_credit)
        bench_credits++;
    endfunction

    // Port rules

    function void check_port_rules();
      if (outputs_unknown)
        report_error("control output unknown after reset");
      if (cycle - reset_rise_cycle < 128 && mesh_req_ready)
        report_error($sformatf("mesh_req_ready high %0d cycles after the core reset ended", cycle - reset_rise_cycle));
      if (requests_forbidden && mesh_req_ready)
        report_error("mesh_req_ready high while ENABLE = 0");
      if (mesh_req_ready) begin
        configured = 1;
        ready_cycle = cycle;
      end
      if (configured && !mem_fill_ready)
        report_error("mem_fill_ready low while the core is out of reset and configured");
      if (mesh_rsp_write && !mesh_rsp_valid)
        report_error("mesh_rsp_write high without mesh_rsp_valid");
    endfunction

    function void check_quiet_in_reset();
      if (mesh_req_ready || mesh_rsp_valid || mesh_rsp_write || chan_cmd_valid || mem_req_valid || mem_fill_ready)
        report_error($sformatf("port active %0d cycles into a core reset (ready %0d, rsp %0d, write %0d, cmd %0d, mem %0d, fill ready %0d)",
                               cycle - reset_fall_cycle, mesh_req_ready, mesh_rsp_valid, mesh_rsp_write, chan_cmd_valid,
                               mem_req_valid, mem_fill_ready));
    endfunction

    // One cycle

    function void environment_step();
      cycle++;
      if (!rst_n) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          reset_fall_cycle = cycle;
          reset_neighbours();
        end
        drive_idle_inputs();
        serve_victims_in_reset();
        if (cycle - reset_fall_cycle >= reset_quiet_after)
          check_quiet_in_reset();
        return;
      end
      if (core_in_reset) begin
        core_in_reset = 0;
        reset_rise_cycle = cycle;
        configured = 0;
        last_progress_cycle = cycle;
      end

      channel_drive();
      memory_drive();
      mesh_drive();

      check_port_rules();
      if (trace && mesh_req_valid && !mesh_req_ready)
        $display("trace %0d: request waits, %0d in flight", cycle, requests.num());
      observe_response();
      observe_channel_command();
      observe_memory_request();
      observe_channel_read();
      observe_fill();
      observe_request();
      observe_credit();

      if (requests.num() > 0 && cycle - last_progress_cycle > 20000)
        fatal("no progress for 20000 cycles with requests in flight");
    endfunction

    // Stimulus

    function void send(bit [1:0] opcode, address_t address, int gap = 0);
      stimulus_t stimulus;
      stimulus.opcode = opcode;
      stimulus.address = address;
      stimulus.gap = gap;
      stimulus.data = opcode == OPCODE_WRITE ? stimulus_random.line() : '0;
      mesh_queue.push_back(stimulus);
      if (opcode == OPCODE_READ || opcode == OPCODE_WRITE)
        touched[address] = 1;
    endfunction

    function address_t random_address();
      return make_address(14'(stimulus_random.next()), 21'(stimulus_random.next()));
    endfunction

    function address_t other_tag(address_t address, int step);
      return make_address(tag_of(address) + 14'(step), set_of(address));
    endfunction

    // Put a line into the channel model. A dirty line it replaces is written
    // back to the memory model, so no line is lost by the setup itself.
    function void preload(address_t address, bit way, bit dirty);
      bit [21:0] unit;
      bit [21:0] other;
      unit_t old;
      line_t data;
      if (requests.num() != 0 || channel_pending.size() != 0 || memory_pending.size() != 0)
        fatal("preload with traffic in flight");
      unit = unit_address(address, way);
      other = unit_address(address, !way);
      old = dram_value(unit);
      if (unit_valid(old) && unit_dirty(old))
        memory[make_address(unit_tag(old), set_of(address))] = unit_line(old);
      old = dram_value(other);
      if (unit_holds(old, address)) begin
        if (unit_dirty(old))
          memory[address] = unit_line(old);
        dram[other] = '0;
        dram_issued[other] = '0;
      end
      if (dirty) begin
        data = stimulus_random.line();
        lines.write(address, data);
      end else begin
        data = memory_value(address);
      end
      dram[unit] = make_unit(data, tag_of(address), 1, dirty);
      dram_issued[unit] = dram[unit];
      unit_issued_cycle[unit] = cycle;
      touched[address] = 1;
    endfunction

    function void clear_set(bit [20:0] set);
      for (int way = 0; way < 2; way++) begin
        unit_t old;
        old = dram_value({set, 1'(way)});
        if (unit_valid(old) && unit_dirty(old))
          memory[make_address(unit_tag(old), set)] = unit_line(old);

        // tag and dirty of an invalid unit must be ignored
        dram[{set, 1'(way)}] = make_unit(stimulus_random.line(), 14'(stimulus_random.next()), 0, stimulus_random.chance(50));
        dram_issued[{set, 1'(way)}] = dram[{set, 1'(way)}];
        unit_issued_cycle[{set, 1'(way)}] = cycle;
      end
    endfunction

    // A pool of sets with a few tags each, partly preloaded
    function void make_pool(int set_count, int tags_per_set, int preload_percent, int dirty_percent);
      pool_sets.delete();
      pool_tags.delete();
      pool_tags_per_set = tags_per_set;
      for (int index = 0; index < set_count; index++) begin
        bit [20:0] set;
        bit [13:0] first_tag;
        set = 21'(stimulus_random.next());
        first_tag = 14'(stimulus_random.next());
        pool_sets.push_back(set);
        for (int tag = 0; tag < tags_per_set; tag++)
          pool_tags.push_back(first_tag + 14'(tag * 37));
        for (int way = 0; way < 2 && way < tags_per_set; way++)
          if (stimulus_random.chance(preload_percent))
            preload(make_address(pool_tags[index * tags_per_set + way], set), stimulus_random.chance(50),
                    stimulus_random.chance(dirty_percent));
      end
    endfunction

    function address_t pool_address();
      int index;
      index = stimulus_random.range(0, pool_sets.size() - 1);
      return make_address(pool_tags[index * pool_tags_per_set + stimulus_random.range(0, pool_tags_per_set - 1)],
                          pool_sets[index]);
    endfunction

    function void random_traffic(int count, int read_percent, int write_percent, int gap_max,
                                           int burst_percent);
      for (int index = 0; index < count; index++) begin
        int roll;
        bit [1:0] opcode;
        roll = stimulus_random.range(0, 99);
        if (roll < read_percent)
          opcode = OPCODE_READ;
        else if (roll < read_percent + write_percent)
          opcode = OPCODE_WRITE;
        else
          opcode = stimulus_random.chance(50) ? 2'd2 : 2'd3;
        send(opcode, pool_address(), stimulus_random.chance(burst_percent) ? 0 : stimulus_random.range(0, gap_max));
      end
    endfunction

    // A page-ordered read stream over distinct sets, each line valid in its
    // preferred way
    function void hit_stream(int count, ref address_t stream[$]);
      bit [14:0] page_base;
      page_base = 15'(stimulus_random.next());
      stream.delete();
      for (int page = 0; stream.size() < count; page++) begin
        bit [13:0] tag;
        bit [14:0] page_set;
        tag = 14'(stimulus_random.next());
        page_set = page_base + 15'(page * 709);
        for (int line = 0; line < 64 && stream.size() < count; line++)
          stream.push_back(make_address(tag, {page_set, 6'(line)}));
      end
      foreach (stream[index])
        preload(stream[index], preferred_way(stream[index]), 0);
    endfunction

    function void check_lines();
      int checked;
      checked = 0;
      foreach (touched[address]) begin
        unit_t way0;
        unit_t way1;
        bit [20:0] set;
        set = set_of(address);
        way0 = dram_value({set, 1'b0});
        way1 = dram_value({set, 1'b1});
        checked++;
        if (unit_holds(way0, address) && unit_holds(way1, address)) begin
          report_error($sformatf("line %h is valid in both ways", address));
        end else if (unit_holds(way0, address) || unit_holds(way1, address)) begin
          unit_t unit;
          unit = unit_holds(way0, address) ? way0 : way1;
          if (!lines.allows(address, unit_line(unit)))
            report_error($sformatf("line %h lost: the cache holds other data than its last write", address));
          if (!unit_dirty(unit) && unit_line(unit) != memory_value(address))
            report_error($sformatf("clean line %h differs from backing memory", address));
        end else if (!lines.allows(address, memory_value(address))) begin
          report_error($sformatf("line %h lost: backing memory holds other data than its last write", address));
        end
      end
      $display("lines checked at the end: %0d", checked);
    endfunction
  endclass

endpackage
