// Reference model of the slice, as seen at its ports
package msc_model;

  typedef bit [511:0] line_t;
  typedef bit [575:0] unit_t;
  typedef bit [34:0] address_t;

  localparam bit [1:0] OPCODE_READ = 2'd0;
  localparam bit [1:0] OPCODE_WRITE = 2'd1;

  localparam int CHANNEL_CREDITS = 32;
  localparam int BIAS_RESET = 218;

  // Register map
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_BIAS = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_HIT_COUNT = 12'h010;
  localparam bit [11:0] REG_MISPREDICT_COUNT = 12'h014;

  // Specification's latency bounds in cycles
  localparam int BOUND_ACCEPT_TO_ISSUE = 7;
  localparam int BOUND_READ_TO_REISSUE = 5;
  localparam int BOUND_READ_TO_HIT_LINE = 7;
  localparam int BOUND_FILL_TO_LINE = 6;

  // Wait bound for responses and payload-port readers is 192 + R + 32
  localparam int WAIT_BOUND_BASE = 192 + 32;

  // Address fields
  function automatic bit [20:0] set_of(address_t address);
    return address[20:0];
  endfunction

  function automatic bit [13:0] tag_of(address_t address);
    return address[34:21];
  endfunction

  function automatic bit [28:0] region_of(address_t address);
    return address[34:6];
  endfunction

  function automatic address_t make_address(bit [13:0] tag, bit [20:0] set);
    return {tag, set};
  endfunction

  function automatic bit preferred_way(address_t address);
    return ^address[34:21];
  endfunction

  function automatic bit [21:0] unit_address(address_t address, bit way);
    return {address[20:0], way};
  endfunction

  // Unit format: line, tag, valid, dirty, zero
  function automatic unit_t make_unit(line_t data, bit [13:0] tag, bit valid, bit dirty);
    unit_t unit;
    unit = '0;
    unit[511:0] = data;
    unit[525:512] = tag;
    unit[526] = valid;
    unit[527] = dirty;
    return unit;
  endfunction

  function automatic line_t unit_line(unit_t unit);
    return unit[511:0];
  endfunction

  function automatic bit [13:0] unit_tag(unit_t unit);
    return unit[525:512];
  endfunction

  function automatic bit unit_valid(unit_t unit);
    return unit[526];
  endfunction

  function automatic bit unit_dirty(unit_t unit);
    return unit[527];
  endfunction

  function automatic bit unit_format_good(unit_t unit);
    return unit[575:528] == '0;
  endfunction

  function automatic bit unit_holds(unit_t unit, address_t address);
    return unit_valid(unit) && unit_tag(unit) == tag_of(address);
  endfunction

  // Backing-memory content of a line never written
  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value ^ (value >> 31);
    value = value * 64'h7FB5D329728EA185;
    value = value ^ (value >> 27);
    value = value * 64'h81DADEF4BC2DD44D;
    value = value ^ (value >> 33);
    return value;
  endfunction

  function automatic line_t initial_line(address_t address);
    line_t line;
    bit [63:0] seed;
    seed = {29'd0, address} ^ 64'h9E3779B97F4A7C15;
    for (int lane = 0; lane < 8; lane++) begin
      seed = mix64(seed + 64'(lane));
      line[64 * lane +: 64] = seed;
    end
    return line;
  endfunction

  // Stimulus random source (xorshift64*), independent of $urandom
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'hD1B54A32D192ED03);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int word = 0; word < 16; word++)
        value[32 * word +: 32] = next();
      return value;
    endfunction
  endclass

  // Line semantics: a read returns the last write to its line accepted
  // before it, else the content the cache or backing memory holds. A core
  // reset drops writes in flight, so their lines may hold any of a few
  // values until a read or a write settles them.
  class line_model;
    line_t value [address_t];
    line_t alternatives [address_t][$];
    int generation [address_t];

    function line_t current(address_t address);
      if (value.exists(address))
        return value[address];
      return initial_line(address);
    endfunction

    function int generation_of(address_t address);
      if (generation.exists(address))
        return generation[address];
      return 0;
    endfunction

    function bit uncertain(address_t address);
      return alternatives.exists(address);
    endfunction

    function void alternatives_of(address_t address, ref line_t list[$]);
      list.delete();
      if (alternatives.exists(address))
        list = alternatives[address];
    endfunction

    function bit allows(address_t address, line_t data);
      if (data == current(address))
        return 1;
      if (alternatives.exists(address)) begin
        line_t list [$];
        list = alternatives[address];
        foreach (list[index])
          if (list[index] == data)
            return 1;
      end
      return 0;
    endfunction

    function void write(address_t address, line_t data);
      value[address] = data;
      alternatives.delete(address);
      generation[address] = generation_of(address) + 1;
    endfunction

    // Outcome of a reset: last is the newest possible value
    function void make_uncertain(address_t address, line_t last, line_t others[$]);
      value[address] = last;
      alternatives.delete(address);
      foreach (others[index])
        if (others[index] != last)
          alternatives[address].push_back(others[index]);
      generation[address] = generation_of(address) + 1;
    endfunction

    // A read saw this value, so the line holds it
    function void settle(address_t address, line_t data);
      if (!alternatives.exists(address))
        return;
      value[address] = data;
      alternatives.delete(address);
      generation[address] = generation_of(address) + 1;
    endfunction
  endclass

  // Way predictor and install steering
  class predictor_model;
    bit lookup_valid [256];
    bit lookup_way [256];
    bit [20:0] lookup_region [256];
    bit install_valid [256];
    bit install_way_table [256];
    bit [20:0] install_region [256];
    bit [28:0] recent_region [$];
    bit recent_way [$];
    bit predict_enable;
    bit steer_enable;
    int bias;

    function new();
      predict_enable = 1;
      steer_enable = 1;
      bias = BIAS_RESET;
      clear();
    endfunction

    function void clear();
      for (int index = 0; index < 256; index++) begin
        lookup_valid[index] = 0;
        lookup_way[index] = 0;
        lookup_region[index] = 0;
        install_valid[index] = 0;
        install_way_table[index] = 0;
        install_region[index] = 0;
      end
      recent_region.delete();
      recent_way.delete();
    endfunction

    // Install way known for a region, or -1
    function int known_install_way(bit [28:0] region);
      foreach (recent_region[index])
        if (recent_region[index] == region)
          return recent_way[index];
      if (install_valid[region[7:0]] && install_region[region[7:0]] == region[28:8])
        return install_way_table[region[7:0]];
      return -1;
    endfunction

    function int predict(address_t address);
      bit [28:0] region;
      int way;
      if (!predict_enable)
        return preferred_way(address);
      region = region_of(address);
      if (lookup_valid[region[7:0]] && lookup_region[region[7:0]] == region[28:8])
        return lookup_way[region[7:0]];
      way = known_install_way(region);
      if (way >= 0)
        return way;
      return preferred_way(address);
    endfunction

    // Install way of a double miss, or -1 when it is the pseudo-random choice
    function int install_way(address_t address);
      int way;
      if (steer_enable) begin
        way = known_install_way(region_of(address));
        if (way >= 0)
          return way;
      end
      if (bias == 0)
        return !preferred_way(address);
      return -1;
    endfunction

    function void record_hit(address_t address, bit way);
      bit [28:0] region;
      region = region_of(address);
      lookup_valid[region[7:0]] = 1;
      lookup_way[region[7:0]] = way;
      lookup_region[region[7:0]] = region[28:8];
    endfunction

    // The recent-install buffer holds the last 8 decisions
    function void record_install(address_t address, bit way);
      bit [28:0] region;
      region = region_of(address);
      install_valid[region[7:0]] = 1;
      install_way_table[region[7:0]] = way;
      install_region[region[7:0]] = region[28:8];
      recent_region.push_front(region);
      recent_way.push_front(way);
      if (recent_region.size() > 8) begin
        void'(recent_region.pop_back());
        void'(recent_way.pop_back());
      end
    endfunction
  endclass

endpackage
