// APB master and register checks

bit [31:0] ctrl_shadow;
bit [31:0] bias_shadow;

// One APB master process serves every transfer, so that the tests stay small
bit apb_pending;
bit apb_write_request;
bit [11:0] apb_address_request;
bit [31:0] apb_data_request;
bit [31:0] apb_read_result;
bit apb_error_result;
int apb_waits_result;
bit apb_aborted_result;

// Rising pclk edges, and the edge at which the last transfer completed
int pclk_edges = 0;
int apb_complete_edge_result;

always @(posedge apb_pclk)
  pclk_edges++;

// Drive at the falling pclk edge, sample a quarter period before the rising one
initial begin
  apb_pending = 0;
  forever begin
    wait (apb_pending);
    apb_aborted_result = 0;
    apb_waits_result = 0;
    apb_read_result = 0;
    apb_error_result = 0;
    apb_complete_edge_result = -1;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_write_request;
    apb_paddr = apb_address_request;
    apb_pwdata = apb_data_request;
    @(negedge apb_pclk);
    apb_penable = 1;
    forever begin
      #(pclk_period_ns / 4.0);
      if ($test$plusargs("apb_trace")) $display("%t apb %h write %0d pready %0d prdata %h", $realtime, apb_paddr, apb_pwrite, apb_pready, apb_prdata);
      if (!apb_presetn) begin
        apb_aborted_result = 1;
        break;
      end
      if (apb_pready) begin
        apb_complete_edge_result = pclk_edges + 1;
        break;
      end
      @(negedge apb_pclk);
      apb_waits_result++;
      if (apb_waits_result > 400) begin
        env.report_error($sformatf("APB access to %h never completed", apb_address_request));
        apb_aborted_result = 1;
        break;
      end
    end
    apb_read_result = apb_prdata;
    apb_error_result = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pending = 0;
  end
end

task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                          output bit [31:0] read_data, output bit slave_error, output int waits,
                          output bit aborted);
  apb_write_request = write;
  apb_address_request = address;
  apb_data_request = write_data;
  apb_pending = 1;
  wait (!apb_pending);
  read_data = apb_read_result;
  slave_error = apb_error_result;
  waits = apb_waits_result;
  aborted = apb_aborted_result;
endtask

function automatic void apply_configuration_to_model();
  env.predictor.predict_enable = ctrl_shadow[1];
  env.predictor.steer_enable = ctrl_shadow[2];
  env.predictor.bias = int'(bias_shadow[7:0]);
endfunction

function automatic void reset_shadows();
  ctrl_shadow = 32'h6;
  bias_shadow = BIAS_RESET;
  apply_configuration_to_model();
endfunction

function automatic bit [31:0] register_expected(bit [11:0] address);
  case (address)
    REG_CTRL: return ctrl_shadow & 32'h7;
    REG_BIAS: return bias_shadow & 32'hFF;
    default: return 32'h0;
  endcase
endfunction

task automatic register_write(bit [11:0] address, bit [31:0] data);
  bit [31:0] read_data;
  bit slave_error;
  int waits;
  bit aborted;
  apb_access(1, address, data, read_data, slave_error, waits, aborted);
  if (aborted)
    return;
  if (waits != 0)
    env.report_error($sformatf("APB write to %h took %0d wait states", address, waits));
  if (slave_error)
    env.report_error($sformatf("APB write to %h answered with pslverr", address));
  if (address == REG_CTRL)
    ctrl_shadow = data;
  if (address == REG_BIAS)
    bias_shadow = data;
  apply_configuration_to_model();
endtask

// Reads of CTRL, BIAS and unmapped addresses
task automatic register_check(bit [11:0] address, int allowed_waits = 0);
  bit [31:0] read_data;
  bit slave_error;
  int waits;
  bit aborted;
  apb_access(0, address, 0, read_data, slave_error, waits, aborted);
  if (aborted)
    return;
  if (waits > allowed_waits)
    env.report_error($sformatf("APB read of %h took %0d wait states", address, waits));
  if (slave_error)
    env.report_error($sformatf("APB read of %h answered with pslverr", address));
  if (read_data != register_expected(address))
    env.report_error($sformatf("APB read of %h gave %h, expected %h", address, read_data, register_expected(address)));
endtask

task automatic status_check(bit [31:0] expected);
  bit [31:0] read_data;
  bit slave_error;
  int waits;
  bit aborted;
  apb_access(0, REG_STATUS, 0, read_data, slave_error, waits, aborted);
  if (waits != 0 || slave_error || aborted)
    env.report_error($sformatf("STATUS read took %0d wait states, pslverr %0d", waits, slave_error));
  if (read_data != expected)
    env.report_error($sformatf("STATUS reads %h, expected %h", read_data, expected));
endtask

task automatic counter_read(bit [11:0] address, output bit [31:0] value, output bit slave_error,
                            output int waits, output bit aborted);
  apb_access(0, address, 0, value, slave_error, waits, aborted);
endtask

// Counters against the bench's own count, with traffic drained
task automatic check_counters();
  bit [31:0] value;
  bit slave_error;
  int waits;
  bit aborted;
  counter_read(REG_HIT_COUNT, value, slave_error, waits, aborted);
  if (slave_error || aborted)
    env.report_error("HIT_COUNT read failed");
  else if (value != env.hit_count)
    env.report_error($sformatf("HIT_COUNT is %0d, the bench counted %0d", value, env.hit_count));
  counter_read(REG_MISPREDICT_COUNT, value, slave_error, waits, aborted);
  if (slave_error || aborted)
    env.report_error("MISPREDICT_COUNT read failed");
  else if (value != env.mispredict_count)
    env.report_error($sformatf("MISPREDICT_COUNT is %0d, the bench counted %0d", value, env.mispredict_count));
endtask

// A counter read while the core is in reset, or cut by a core reset
task automatic check_counter_read_refused(bit [11:0] address, bit immediate);
  bit [31:0] value;
  bit slave_error;
  int waits;
  bit aborted;
  counter_read(address, value, slave_error, waits, aborted);
  if (aborted)
    env.report_error("counter read during core reset did not complete");
  else if (!slave_error || value != 0)
    env.report_error($sformatf("counter read during core reset gave pslverr %0d, prdata %h", slave_error, value));
  else if (immediate && waits != 0)
    env.report_error($sformatf("counter read during core reset took %0d wait states", waits));
endtask

// Counters read during traffic: every hit answered before the read started is
// in, and nothing accepted after it completed
task automatic check_counters_in_traffic();
  bit [31:0] value;
  bit slave_error;
  int waits;
  bit aborted;
  int hits_low;
  int mispredicts_low;
  hits_low = env.hit_responses;
  mispredicts_low = env.mispredict_responses;
  counter_read(REG_HIT_COUNT, value, slave_error, waits, aborted);
  if (slave_error || aborted || waits > 8)
    env.report_error($sformatf("HIT_COUNT read in traffic: pslverr %0d, %0d wait states", slave_error, waits));
  else if (int'(value) < hits_low || int'(value) > env.hit_count + env.requests.num())
    env.report_error($sformatf("HIT_COUNT %0d in traffic, expected %0d to %0d", value, hits_low,
                               env.hit_count + env.requests.num()));
  counter_read(REG_MISPREDICT_COUNT, value, slave_error, waits, aborted);
  if (slave_error || aborted || waits > 8)
    env.report_error($sformatf("MISPREDICT_COUNT read in traffic: pslverr %0d, %0d wait states", slave_error, waits));
  else if (int'(value) < mispredicts_low || int'(value) > env.mispredict_count + env.requests.num())
    env.report_error($sformatf("MISPREDICT_COUNT %0d in traffic, expected %0d to %0d", value, mispredicts_low,
                               env.mispredict_count + env.requests.num()));
endtask

// pslverr only in the completing cycle of an aborted counter read
always @(negedge apb_pclk)
  if (apb_presetn && environment_running) begin
    #(pclk_period_ns / 4.0);
    if (apb_pslverr && !(apb_psel && apb_penable && apb_pready))
      env.report_error("apb_pslverr high outside a completing access");
  end
