// Goldeye-BCI testbench
module goldeye_bci_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_SLICE_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_QUAD_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_REQUEST_COUNT = 8'h14;

  localparam int CLK_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam real REGISTER_PERIOD_NS = 5.0;
  localparam real REGISTER_PHASE_NS = 1.37;
  localparam int SATURATING_DROPS = 65600;

  // STATUS reads
  localparam int RISE_HISTORY = 8192;
  localparam real EDGE_MARGIN_NS = 0.02;
  localparam int IDLE_REGISTER_CYCLES = 4;
  localparam int STATUS_GAP_MIN = 36;
  localparam int SWEEP_OFFSETS = 24;

  // SLICE_ENABLE writes of release 1.4
  localparam int SLICE_REQUEST_CYCLES = 4;
  localparam int HEADER_WAIT_CYCLES = 32;
  localparam int HEADER_WAIT_LIMIT = 2000;
  localparam int HEADER_RELEASE_LIMIT = 2000;

  // Aim the read window at the two cycles after the value beat of an uncontended derivative
  // request (cycle 14 after acceptance) and before its derivative half (cycle 17). The edge
  // offsets give the first and the last window in which bit 2 must read set.
  localparam int GAP_OFFSET = 15;
  localparam int FIRST_SET_OFFSET = 3;
  localparam int LAST_SET_OFFSET = 17;

  // Four requests a quad: rates over 3,000 cycles after 1,000 cycles of start
  localparam int FOUR_REQUEST_START_CYCLES = 1000;
  localparam int FOUR_REQUEST_WINDOW_CYCLES = 3000;

  // Requests after their quad's last request. The first variant starts no earlier than cycle 71 after
  // time 0, where release 1.5 was seen to stop both request ports. A variant fails when a request
  // still has no result LAST_ORDER_LIMIT cycles after its last planned request.
  localparam int MAX_SCHEDULE = 1024;
  localparam int LAST_ORDER_FIRST_CYCLE = 71;
  localparam int LAST_ORDER_LIMIT = 200;
  localparam int ANNOUNCE_LIMIT = 400;

  // clocks and resets
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  real          period_ns = 0.943;
  bit           clocks_running = 1'b0;

  // ports of the block
  logic         quad_valid;
  logic [63:0]  quad_data;
  logic         quad_ready;
  logic         setup_valid;
  logic [127:0] setup_data;
  logic         setup_ready;
  logic         vary_handle_valid;
  logic [5:0]   vary_handle;
  logic         vary0_valid;
  logic [23:0]  vary0_data;
  logic         vary0_ready;
  logic         vary1_valid;
  logic [23:0]  vary1_data;
  logic         vary1_ready;
  logic         result0_valid;
  logic         result0_kind;
  logic [11:0]  result0_tag;
  logic         result0_hi_valid;
  logic [11:0]  result0_tag_hi;
  logic [127:0] result0_data;
  logic         result1_valid;
  logic         result1_kind;
  logic [11:0]  result1_tag;
  logic         result1_hi_valid;
  logic [11:0]  result1_tag_hi;
  logic [127:0] result1_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // run state
  string        test_name = "workload";
  int           seed = 1;
  logic [31:0]  expected_ident = 32'd0;
  int           errors = 0;
  int           watchdog_cycles = 100000;
  bit           background_registers = 1'b0;
  bit           background_running = 1'b0;
  logic [31:0]  model_scratch = 32'd0;
  logic [31:0]  model_slice_enable = 32'h0000_00FF;
  int           model_drops_cleared = 0;
  int           sweep_outcomes [4] = '{0, 0, 0, 0};
  real          last_clk_edge = 0.0;
  real          last_register_edge = 0.0;
  bit           clk_reset_done = 1'b0;
  bit           register_reset_done = 1'b0;

  // STATUS reader
  semaphore     register_port = new(1);
  bit           status_reader_on = 1'b0;
  bit           status_reader_running = 1'b0;
  int unsigned  status_random = 32'h6A09_E667;
  int           status_reads = 0;
  int           status_narrow_reads = 0;
  int           status_compared [3] = '{0, 0, 0};
  int           status_compared_set [3] = '{0, 0, 0};
  real          rise_ns [RISE_HISTORY];
  int           last_rise_cycle = 0;

  // value beats against the enabled slices
  bit           beat_watch_on = 1'b0;
  int           beat_watch_slices = 8;
  int           beat_watch_most = 0;
  int           beat_watch_excess = 0;
  int           value_beat_history [SLICE_REQUEST_CYCLES] = '{0, 0, 0, 0};

  // schedule of the last_order case
  logic [47:0]  schedule_words [MAX_SCHEDULE];
  int           schedule_total = 0;

  goldeye_bci dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .quad_valid        (quad_valid),
    .quad_data         (quad_data),
    .quad_ready        (quad_ready),
    .setup_valid       (setup_valid),
    .setup_data        (setup_data),
    .setup_ready       (setup_ready),
    .vary_handle_valid (vary_handle_valid),
    .vary_handle       (vary_handle),
    .vary0_valid       (vary0_valid),
    .vary0_data        (vary0_data),
    .vary0_ready       (vary0_ready),
    .vary1_valid       (vary1_valid),
    .vary1_data        (vary1_data),
    .vary1_ready       (vary1_ready),
    .result0_valid     (result0_valid),
    .result0_kind      (result0_kind),
    .result0_tag       (result0_tag),
    .result0_hi_valid  (result0_hi_valid),
    .result0_tag_hi    (result0_tag_hi),
    .result0_data      (result0_data),
    .result1_valid     (result1_valid),
    .result1_kind      (result1_kind),
    .result1_tag       (result1_tag),
    .result1_hi_valid  (result1_hi_valid),
    .result1_tag_hi    (result1_tag_hi),
    .result1_data      (result1_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  bci_traffic u_traffic (
    .clk               (clk),
    .rst_n             (rst_n),
    .quad_valid        (quad_valid),
    .quad_data         (quad_data),
    .quad_ready        (quad_ready),
    .setup_valid       (setup_valid),
    .setup_data        (setup_data),
    .setup_ready       (setup_ready),
    .vary_handle_valid (vary_handle_valid),
    .vary_handle       (vary_handle),
    .vary0_valid       (vary0_valid),
    .vary0_data        (vary0_data),
    .vary0_ready       (vary0_ready),
    .vary1_valid       (vary1_valid),
    .vary1_data        (vary1_data),
    .vary1_ready       (vary1_ready),
    .result0_valid     (result0_valid),
    .result0_kind      (result0_kind),
    .result0_tag       (result0_tag),
    .result0_hi_valid  (result0_hi_valid),
    .result0_tag_hi    (result0_tag_hi),
    .result0_data      (result0_data),
    .result1_valid     (result1_valid),
    .result1_kind      (result1_kind),
    .result1_tag       (result1_tag),
    .result1_hi_valid  (result1_hi_valid),
    .result1_tag_hi    (result1_tag_hi),
    .result1_data      (result1_data)
  );

  bci_register_driver u_registers (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // clk from +period_ns, split into whole picoseconds
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clocks_running = 1'b1;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      last_clk_edge = $realtime / 1ns;
      #(high_ps * 1ps);
      clk = 1'b0;
      last_clk_edge = $realtime / 1ns;
    end
  end

  // Start reg_clk off the clk edges; its edges then drift across the clk cycle
  initial begin
    #(REGISTER_PHASE_NS * 1ns);
    forever begin
      reg_clk = 1'b1;
      last_register_edge = $realtime / 1ns;
      #(REGISTER_PERIOD_NS / 2.0 * 1ns);
      reg_clk = 1'b0;
      last_register_edge = $realtime / 1ns;
      #(REGISTER_PERIOD_NS / 2.0 * 1ns);
    end
  end

  // Record the time at which each clk cycle begins
  initial begin
    for (int index = 0; index < RISE_HISTORY; index++) begin
      rise_ns[index] = 0.0;
    end
  end

  always @(posedge clk) begin
    last_rise_cycle = u_traffic.cycle + 1;
    rise_ns[last_rise_cycle % RISE_HISTORY] = $realtime / 1ns;
  end

  // Move an asynchronous reset edge off both clocks' edges, so that every simulator sees one order.
  function automatic bit near_edge(real edge_time, real half_period);
    real since = $realtime / 1ns - edge_time;
    return since < 0.02 || half_period - since < 0.02;
  endfunction

  task automatic step_off_clock_edges();
    for (int step = 0; step < 4; step++) begin
      if (!near_edge(last_clk_edge, period_ns / 2.0) && !near_edge(last_register_edge, REGISTER_PERIOD_NS / 2.0)) begin
        break;
      end
      #0.05ns;
    end
  endtask

  // Errors and the end of a run
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", u_traffic.cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_traffic.errors + u_registers.errors;
  endfunction

  task automatic finish_run();
    int count = total_errors();
    $display("cycle %0d: run %s ends with %0d errors, %0d register accesses", u_traffic.cycle, test_name,
             count, u_registers.accesses);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (clocks_running);
    forever begin
      @(negedge clk);
      if (u_traffic.cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run %s is still going after %0d cycles", test_name, watchdog_cycles));
        u_traffic.dump_state();
        finish_run();
      end
      if (total_errors() >= 100) begin
        $display("cycle %0d: stopping after 100 errors", u_traffic.cycle);
        finish_run();
      end
    end
  end

  // Check in every clk cycle that no control output is unknown once its domain's first reset has ended
  function automatic void check_control_outputs();
    logic controls [8] = '{quad_ready, setup_ready, vary0_ready, vary1_ready, vary_handle_valid, result0_valid,
                           result1_valid, reg_ack};
    bit checked [8] = '{clk_reset_done, clk_reset_done, clk_reset_done, clk_reset_done, clk_reset_done,
                        clk_reset_done, clk_reset_done, register_reset_done};
    string names [8] = '{"quad_ready", "setup_ready", "vary0_ready", "vary1_ready", "vary_handle_valid",
                         "result0_valid", "result1_valid", "reg_ack"};
    string unknown = "";
    foreach (controls[index]) begin
      if (checked[index] && $isunknown(controls[index])) begin
        unknown = {unknown, " ", names[index]};
      end
    end
    if (unknown != "") begin
      fail($sformatf("control output unknown after reset:%s", unknown));
    end
  endfunction

  always @(negedge clk) begin
    check_control_outputs();
  end

  // Count the value beats of the last four clk cycles. A slice gives at most one value beat in four
  // cycles, so more beats than enabled slices show a primitive placed on a slice that is not enabled.
  always @(negedge clk) begin
    int beats;
    beats = 0;
    for (int index = SLICE_REQUEST_CYCLES - 1; index > 0; index--) begin
      value_beat_history[index] = value_beat_history[index - 1];
    end
    value_beat_history[0] = int'(result0_valid === 1'b1 && result0_kind === 1'b0) +
                            int'(result1_valid === 1'b1 && result1_kind === 1'b0);
    foreach (value_beat_history[index]) begin
      beats += value_beat_history[index];
    end
    if (beat_watch_on && beats > beat_watch_most) begin
      beat_watch_most = beats;
    end
    if (beat_watch_on && beats > beat_watch_slices) begin
      if (beat_watch_excess == 0) begin
        fail($sformatf("%0d value beats in four cycles with %0d slices enabled (SLICE_ENABLE %08h)", beats,
                       beat_watch_slices, model_slice_enable));
      end
      beat_watch_excess++;
    end
  end

  // Register model
  function automatic int dropped_since_clear();
    return u_traffic.drops_since_reset - model_drops_cleared;
  endfunction

  function automatic logic [31:0] register_model(logic [7:0] address);
    case (address)
      ADDRESS_IDENT:        return expected_ident;
      ADDRESS_SCRATCH:      return model_scratch;
      ADDRESS_SLICE_ENABLE: return model_slice_enable;
      ADDRESS_DROP_COUNT:   return dropped_since_clear() > 32'hFFFF ? 32'hFFFF : dropped_since_clear();
      ADDRESS_QUAD_COUNT:   return u_traffic.quads_since_reset;
      ADDRESS_REQUEST_COUNT: return u_traffic.requests_since_reset;
      default:              return 32'd0;
    endcase
  endfunction

  // Give SLICE_ENABLE after a write of data to it. A write with bits 7:0 clear is ignored.
  function automatic logic [31:0] enable_after_write(logic [31:0] previous, logic [31:0] data);
    if (data[7:0] == 8'd0) begin
      return previous;
    end
    return {24'd0, data[7:0]};
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    u_registers.write(address, data);
    if (address == ADDRESS_SCRATCH) begin
      model_scratch = data;
    end
    if (address == ADDRESS_SLICE_ENABLE) begin
      model_slice_enable = enable_after_write(model_slice_enable, data);
    end
    if (address == ADDRESS_DROP_COUNT) begin
      model_drops_cleared = u_traffic.drops_since_reset;
    end
  endtask

  task automatic check_register(input logic [7:0] address, input string name);
    u_registers.read_check(address, register_model(address), name);
  endtask

  task automatic check_quiet_registers(input logic [31:0] status);
    check_register(ADDRESS_IDENT, "IDENT");
    check_register(ADDRESS_SCRATCH, "SCRATCH");
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE");
    u_registers.read_check(ADDRESS_STATUS, status, "STATUS");
    check_register(ADDRESS_DROP_COUNT, "DROP_COUNT");
    check_register(ADDRESS_QUAD_COUNT, "QUAD_COUNT");
    check_register(ADDRESS_REQUEST_COUNT, "REQUEST_COUNT");
  endtask

  // Resets

  // The block's assertions are held off from time 0 until both resets have been held for their
  // minimum lengths. From a random start the synchronized resets inside may read high before the
  // pins have acted, so the assertions would check state that no reset has set.
  initial begin
    $assertoff;
  end

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    model_drops_cleared = 0;
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        clk_reset_done = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_reset_done = 1'b1;
      end
    join

    // Switch the assertions on once both resets have acted
    $asserton;
    model_scratch = 32'd0;
    model_slice_enable = 32'h0000_00FF;
    repeat (4) @(posedge clk);
    u_traffic.checks_on = 1'b1;
    u_registers.checks_on = 1'b1;
    $display("cycle %0d: both resets released", u_traffic.cycle);
  endtask

  // Assert rst_n just after a clk edge, for exactly its minimum length
  task automatic clk_reset();
    @(posedge clk);
    #0.1ns;
    step_off_clock_edges();
    rst_n = 1'b0;
    model_drops_cleared = 0;
    $display("cycle %0d: rst_n asserted for %0d cycles", u_traffic.cycle, CLK_RESET_CYCLES);
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    model_slice_enable = 32'h0000_00FF;
  endtask

  // Assert reg_rst_n just after a reg_clk edge and access the port in the first cycle after it
  task automatic register_reset();
    @(posedge reg_clk);
    #1ns;
    reg_rst_n = 1'b0;
    $display("cycle %0d: reg_rst_n asserted for %0d reg_clk cycles", u_traffic.cycle, REGISTER_RESET_CYCLES);
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    #1ns;
    reg_rst_n = 1'b1;
    model_scratch = 32'd0;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack is not low when reg_rst_n ends");
    end
    check_register(ADDRESS_SCRATCH, "SCRATCH after reg_rst_n");
  endtask

  // Assert both resets together, each for its minimum length
  task automatic both_resets();
    @(posedge reg_clk);
    #1ns;
    step_off_clock_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    model_drops_cleared = 0;
    $display("cycle %0d: rst_n and reg_rst_n asserted together", u_traffic.cycle);
    fork
      begin
        #(CLK_RESET_CYCLES * period_ns * 1ns);
        rst_n = 1'b1;
      end
      begin
        #(REGISTER_RESET_CYCLES * REGISTER_PERIOD_NS * 1ns);
        reg_rst_n = 1'b1;
        if (reg_ack !== 1'b0) begin
          fail("reg_ack is not low when reg_rst_n ends");
        end
        model_scratch = 32'd0;
        model_slice_enable = 32'h0000_00FF;
        check_register(ADDRESS_SCRATCH, "SCRATCH after both resets");
      end
    join
  endtask

  // Passes
  task automatic wait_pass();
    while (!u_traffic.pass_done()) begin
      @(posedge clk);
      if (u_traffic.pass_stalled) begin
        finish_run();
      end
    end
    u_traffic.end_pass();
    u_traffic.print_port_cycles($sformatf("pass of %0d cycles", u_traffic.pass_end_cycle - u_traffic.pass_start_cycle),
                                1'b0);

    // Anything that arrives now has no request
    repeat (50) @(posedge clk);
    $display("cycle %0d: pass of case %s done in %0d cycles, value beats after %0d to %0d cycles, %0d paired halves",
             u_traffic.cycle, u_traffic.case_name, u_traffic.pass_end_cycle - u_traffic.pass_start_cycle,
             u_traffic.latency_min, u_traffic.latency_max, u_traffic.pairs_seen);
  endtask

  task automatic run_pass();
    @(posedge clk);
    u_traffic.start_pass();
    wait_pass();
  endtask

  task automatic load(input string name);
    if (!u_traffic.load_case(name)) begin
      finish_run();
    end
  endtask

  function automatic void set_gaps(int percent);
    u_traffic.setup_gap_percent = percent;
    u_traffic.quad_gap_percent = percent;
    u_traffic.vary_gap_percent = percent;
  endfunction

  // Random register accesses beside the traffic
  task automatic register_background();
    background_running = 1'b1;
    while (background_registers) begin
      int unsigned pick = u_traffic.next_random();
      repeat (pick % 16) @(negedge reg_clk);
      register_port.get(1);
      if (pick[4]) begin
        write_register(ADDRESS_SCRATCH, u_traffic.next_random());
        check_register(ADDRESS_SCRATCH, "SCRATCH");
      end else begin
        int earlier = u_traffic.quads_since_reset;
        logic [31:0] value;
        u_registers.read(ADDRESS_QUAD_COUNT, value);
        if (int'(value) > u_traffic.quads_since_reset || int'(value) + 8 < earlier) begin
          fail($sformatf("QUAD_COUNT reads %0d while %0d to %0d quads were accepted", value, earlier,
                         u_traffic.quads_since_reset));
        end
      end
      register_port.put(1);
    end
    background_running = 1'b0;
  endtask

  // STATUS reads against the model

  // Give the first clk cycle that begins after a time, or -1 when the history no longer holds it
  function automatic int cycle_after(real time_ns);
    int found = last_rise_cycle;
    if (rise_ns[found % RISE_HISTORY] <= time_ns) begin
      return found + 1;
    end
    while (found > 1 && rise_ns[(found - 1) % RISE_HISTORY] > time_ns) begin
      found--;
      if (last_rise_cycle - found >= RISE_HISTORY - 2) begin
        return -1;
      end
    end
    return found;
  endfunction

  // Give the clk cycles from which the last read may have taken STATUS. After an idle port the value
  // is taken in the cycle that begins at the second or third clk edge after the second reg_clk edge
  // with reg_req high; a clk edge within EDGE_MARGIN_NS of that reg_clk edge may count on either
  // side. Otherwise any cycle from reg_req to reg_ack may hold it.
  function automatic void read_window(bit narrow, output int first, output int last);
    if (narrow) begin
      real register_edge = u_registers.request_ns + 1.5 * REGISTER_PERIOD_NS;
      int next = cycle_after(register_edge);
      first = next + 1;
      last = next + 2;
      if (next > 1 && rise_ns[next % RISE_HISTORY] - register_edge < EDGE_MARGIN_NS) begin
        last++;
      end
      if (next > 1 && register_edge - rise_ns[(next - 1) % RISE_HISTORY] < EDGE_MARGIN_NS) begin
        first--;
      end
    end else begin
      first = cycle_after(u_registers.request_ns) - 1;
      last = cycle_after(u_registers.ack_ns) - 1;
    end
  endfunction

  // Plan the first window cycle of a read whose reg_req rises lead reg_clk cycles after this
  // falling edge of reg_clk
  function automatic int planned_window(int lead);
    real register_edge = $realtime / 1ns + (real'(lead) + 1.5) * REGISTER_PERIOD_NS;
    real last_rise = rise_ns[last_rise_cycle % RISE_HISTORY];
    real period = last_rise - rise_ns[(last_rise_cycle - 1) % RISE_HISTORY];
    return last_rise_cycle + $rtoi((register_edge - last_rise) / period) + 2;
  endfunction

  // Compare each bit with the model where the model holds one known value over the whole window
  function automatic void check_status_read(logic [31:0] data, int first, int last);
    string names [3] = '{"bit 0 (a quad is in flight)", "bit 1 (a primitive is open)",
                         "bit 2 (a request is in flight)"};
    status_reads++;
    if (first < 1 || last < first || last - first >= u_traffic.STATUS_HISTORY / 2 || last > u_traffic.cycle) begin
      fail($sformatf("STATUS read from %0.3f to %0.3f ns has no window in the model (cycles %0d to %0d)",
                     u_registers.request_ns, u_registers.ack_ns, first, last));
      return;
    end
    for (int position = 0; position < 3; position++) begin
      bit known = 1'b1;
      logic expected = 1'b0;
      for (int window_cycle = first; window_cycle <= last && known; window_cycle++) begin
        int index = window_cycle % u_traffic.STATUS_HISTORY;
        if (u_traffic.status_cycle[index] != window_cycle || !u_traffic.status_known[index][position]) begin
          known = 1'b0;
        end else if (window_cycle == first) begin
          expected = u_traffic.status_value[index][position];
        end else if (u_traffic.status_value[index][position] !== expected) begin
          known = 1'b0;
        end
      end
      if (known) begin
        status_compared[position]++;
        if (expected) begin
          status_compared_set[position]++;
        end
        if (data[position] !== expected) begin
          fail($sformatf("STATUS reads %08h from clk cycles %0d to %0d, %s expected %0d", data, first, last,
                         names[position], expected));
        end
      end
    end
    if (data[31:3] !== 29'd0) begin
      fail($sformatf("STATUS reads %08h, bits 31:3 expected clear", data));
    end
  endfunction

  // Read STATUS and wait until the model covers the read's window
  task automatic read_status(output logic [31:0] data, output int first, output int last, output bit narrow);
    real previous_finish = u_registers.finish_ns;
    int previous_accesses = u_registers.finished;
    u_registers.read(ADDRESS_STATUS, data);
    narrow = previous_accesses > 0 &&
             u_registers.request_ns - previous_finish >= IDLE_REGISTER_CYCLES * REGISTER_PERIOD_NS;
    read_window(narrow, first, last);
    wait (u_traffic.cycle > last);
    if (narrow) begin
      status_narrow_reads++;
    end
  endtask

  task automatic read_and_check_status();
    logic [31:0] data;
    int first;
    int last;
    bit narrow;
    register_port.get(1);
    read_status(data, first, last, narrow);
    register_port.put(1);
    if (u_registers.acknowledged) begin
      check_status_read(data, first, last);
    end
  endtask

  task automatic status_reader();
    status_reader_running = 1'b1;
    while (status_reader_on) begin
      status_random = status_random ^ (status_random << 13);
      status_random = status_random ^ (status_random >> 17);
      status_random = status_random ^ (status_random << 5);
      repeat (status_random % 16) @(negedge reg_clk);
      if (!status_reader_on) begin
        break;
      end
      read_and_check_status();
    end
    status_reader_running = 1'b0;
  endtask

  function automatic void clear_status_counts();
    status_reads = 0;
    status_narrow_reads = 0;
    status_compared = '{0, 0, 0};
    status_compared_set = '{0, 0, 0};
  endfunction

  task automatic start_status_reader();
    clear_status_counts();
    status_reader_on = 1'b1;
    fork
      status_reader();
    join_none
  endtask

  // Report the comparisons, and fail a reader that never compared bit 2
  function automatic void report_status_reads(string label);
    $display("cycle %0d: %s: %0d STATUS reads, %0d after an idle port; bit 0 compared %0d times (%0d set), bit 1 %0d (%0d set), bit 2 %0d (%0d set)",
             u_traffic.cycle, label, status_reads, status_narrow_reads, status_compared[0], status_compared_set[0],
             status_compared[1], status_compared_set[1], status_compared[2], status_compared_set[2]);
    if (status_compared[2] == 0) begin
      fail($sformatf("%s: no STATUS read compared bit 2", label));
    end
  endfunction

  // Stop the reader, then read twice more once the pass has settled, where every bit is known
  task automatic stop_status_reader(string label);
    status_reader_on = 1'b0;
    wait (!status_reader_running);
    repeat (2) begin
      read_and_check_status();
    end
    report_status_reads(label);
  endtask

  // Runs

  // Check that the steady-state window closed while every slice still had request lines left, then report
  // what held the ports back inside it
  task automatic check_window(output int cycles, output int requests);
    cycles = u_traffic.window_end_cycle - u_traffic.window_start_cycle;
    requests = u_traffic.window_end_requests - u_traffic.window_start_requests;
    if (u_traffic.window_start_cycle < 0 || cycles <= 0) begin
      fail("no steady-state window was measured");
      return;
    end
    if (u_traffic.window_end_slices < u_traffic.SLICES) begin
      fail($sformatf("steady-state window ends with request lines left for only %0d of %0d slices",
                     u_traffic.window_end_slices, u_traffic.SLICES));
    end
    $display("steady state from cycle %0d to %0d: %0d requests completed in %0d cycles",
             u_traffic.window_start_cycle, u_traffic.window_end_cycle, requests, cycles);
    u_traffic.print_port_cycles("steady state", 1'b1);
  endtask

  task automatic run_workload();
    int cycles;
    int requests;
    load("workload");
    u_traffic.policy = u_traffic.POLICY_SLICE;
    start_status_reader();
    run_pass();
    stop_status_reader("workload");
    check_window(cycles, requests);
    if (cycles <= 0) begin
      return;
    end
    $display("FIGURE pixel_components_per_cycle %0.3f", 4.0 * real'(requests) / real'(cycles));
    $display("FIGURE workload_window_start_ns %0.1f", u_traffic.window_start_cycle * period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", u_traffic.window_end_cycle * period_ns);
    run_four_request(1'b0);
  endtask

  task automatic run_derivative();
    int cycles;
    int requests;
    load("derivative");
    u_traffic.policy = u_traffic.POLICY_SLICE;
    start_status_reader();
    run_pass();
    stop_status_reader("derivative");
    check_window(cycles, requests);
    if (cycles <= 0 || requests <= 0) begin
      return;
    end
    $display("FIGURE derivative_cycles_per_request %0.3f", 8.0 * real'(cycles) / real'(requests));
    run_four_request(1'b1);
  endtask

  // Send four-quad primitives with four requests a quad, giving each slice its next request on either
  // port as its lane frees, and measure over a window of fixed cycles from the start of the pass
  task automatic run_four_request(input bit derivative);
    int cycles;
    int requests;
    load(derivative ? "four_request/derivative" : "four_request/plain");
    u_traffic.policy = u_traffic.POLICY_LANE;
    u_traffic.window_offset_cycles = FOUR_REQUEST_START_CYCLES;
    u_traffic.window_length_cycles = FOUR_REQUEST_WINDOW_CYCLES;
    run_pass();
    check_window(cycles, requests);
    u_traffic.window_length_cycles = 0;
    if (cycles <= 0 || requests <= 0) begin
      return;
    end
    if (cycles != FOUR_REQUEST_WINDOW_CYCLES) begin
      fail($sformatf("the four-request window holds %0d cycles, expected %0d", cycles, FOUR_REQUEST_WINDOW_CYCLES));
    end
    if (derivative) begin
      $display("FIGURE four_request_derivative_cycles_per_request %0.3f", 8.0 * real'(cycles) / real'(requests));
    end else begin
      $display("FIGURE four_request_pixel_components_per_cycle %0.3f", 4.0 * real'(requests) / real'(cycles));
    end
  endtask

  task automatic run_four_request_both();
    run_four_request(1'b0);
    run_four_request(1'b1);
  endtask

  task automatic run_latency();
    int largest;

    // Present one request at a time
    load("latency");
    u_traffic.policy = u_traffic.POLICY_SINGLE;
    run_pass();
    if (u_traffic.latency_count != u_traffic.line_total) begin
      fail("not every request of the latency case was measured");
      return;
    end
    largest = u_traffic.latency_max;

    // Present two requests of different slices in one cycle, one on each port
    u_traffic.policy = u_traffic.POLICY_PAIR;
    u_traffic.change_tags();
    run_pass();
    $display("cycle %0d: %0d pairs of requests were accepted in one cycle, %0d were not", u_traffic.cycle,
             u_traffic.pairs_together, u_traffic.pairs_apart);
    if (u_traffic.latency_count != u_traffic.line_total) begin
      fail("not every request of the paired pass was measured");
      return;
    end
    if (u_traffic.pairs_apart != 0 || u_traffic.pairs_together != u_traffic.line_total / 2) begin
      fail($sformatf("only %0d of %0d pairs of requests were accepted in the cycle they were presented",
                     u_traffic.pairs_together, u_traffic.line_total / 2));
    end
    if (u_traffic.latency_max > largest) begin
      largest = u_traffic.latency_max;
    end
    $display("FIGURE request_latency_cycles %0d", largest);
  endtask

  task automatic run_plain(input string name, input int policy);
    load(name);
    u_traffic.policy = policy;
    run_pass();
  endtask

  task automatic run_special();
    run_plain("special", u_traffic.POLICY_ALTERNATE);

    // Follow with a NaN in one A or B coefficient of one plane, which the special case leaves out
    $display("cycle %0d: case nan_planes", u_traffic.cycle);
    run_plain("nan_planes", u_traffic.POLICY_ALTERNATE);
  endtask

  task automatic run_overtake();
    load("overtake");
    u_traffic.policy = u_traffic.POLICY_OVERTAKE;
    run_pass();
    $display("cycle %0d: %0d last requests were accepted while an earlier request of their quad had no value beat",
             u_traffic.cycle, u_traffic.last_requests_ahead);
    if (u_traffic.last_requests_ahead == 0) begin
      fail("no last request was accepted ahead of an earlier request of its quad");
    end
  endtask

  task automatic run_empty();
    run_plain("empty", u_traffic.POLICY_ALTERNATE);

    // Repeat the case on slice 0 alone. Every setup beat then goes through one write queue,
    // which fills behind the lane reads, so planes are read while their beats are queued.
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0001);
    $display("cycle %0d: case empty again with only slice 0 enabled", u_traffic.cycle);
    load("empty");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    u_traffic.change_tags();
    run_pass();
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00FF);
  endtask

  task automatic run_mixed();
    load("mixed");
    u_traffic.policy = u_traffic.POLICY_RANDOM;
    set_gaps(25);
    u_traffic.setup_stall_cycles = 80;
    background_registers = 1'b1;
    fork
      register_background();
    join_none
    start_status_reader();
    run_pass();
    background_registers = 1'b0;
    wait (!background_running);
    stop_status_reader("mixed");
    check_quiet_registers(32'h2);
  endtask

  task automatic run_drop();
    load("reset");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    set_gaps(10);
    u_traffic.drop_percent = 10;
    u_traffic.drops_to_inject = 60;
    start_status_reader();
    @(posedge clk);
    u_traffic.start_pass();
    for (int index = 0; index < 6; index++) begin
      u_traffic.queue_drop(index % 2);
    end
    wait_pass();
    stop_status_reader("drop");
    $display("cycle %0d: %0d requests were sent for handles not in flight", u_traffic.cycle,
             u_traffic.drops_accepted);
    if (u_traffic.drops_accepted < 30) begin
      fail($sformatf("only %0d dropped requests were sent", u_traffic.drops_accepted));
    end
    check_quiet_registers(32'h2);

    // Clear the count by a write
    write_register(ADDRESS_DROP_COUNT, 32'hFFFF_FFFF);
    u_registers.read_check(ADDRESS_DROP_COUNT, 32'd0, "DROP_COUNT after its write");
    check_quiet_registers(32'h2);

    // Saturate the count with a flood of dropped requests ahead of a small case
    load("warp");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    set_gaps(0);
    u_traffic.drops_to_inject = 0;
    start_status_reader();
    @(posedge clk);
    u_traffic.start_pass();
    for (int index = 0; index < SATURATING_DROPS; index++) begin
      u_traffic.queue_drop(index % 2);
    end
    $display("cycle %0d: %0d dropped requests queued ahead of case warp", u_traffic.cycle, SATURATING_DROPS);
    wait_pass();
    stop_status_reader("saturating drops");
    u_registers.read_check(ADDRESS_DROP_COUNT, 32'h0000_FFFF, "DROP_COUNT after saturation");
    check_quiet_registers(32'h2);
    write_register(ADDRESS_DROP_COUNT, 32'd0);
    u_registers.read_check(ADDRESS_DROP_COUNT, 32'd0, "DROP_COUNT cleared after saturation");

    // Run the requests after their quad's last request here as well, since the bench has at most twelve runs
    run_last_order();
  endtask

  // Requests after their quad's last request

  function automatic int schedule_variant(int entry);
    return int'(schedule_words[entry][47:40]);
  endfunction

  function automatic int schedule_item(int entry);
    return int'(schedule_words[entry][39:24]);
  endfunction

  function automatic int schedule_offset(int entry);
    return int'(schedule_words[entry][23:16]);
  endfunction

  function automatic bit schedule_late(int entry);
    return schedule_words[entry][11];
  endfunction

  function automatic int schedule_port(int entry);
    return int'(schedule_words[entry][10]);
  endfunction

  // Give the quad that an entry names
  function automatic int schedule_quad(int entry);
    return schedule_late(entry) ? schedule_item(entry) : u_traffic.line_quad(schedule_item(entry));
  endfunction

  // Read the schedule of a case: the number of entries, then one entry a line
  function automatic bit load_schedule(string name);
    string path = $sformatf("tests/cases/%s/schedule.hex", name);
    if (!u_traffic.file_exists(path)) begin
      fail($sformatf("schedule %s cannot be opened", path));
      return 1'b0;
    end
    foreach (schedule_words[entry]) begin
      schedule_words[entry] = '0;
    end
    $readmemh(path, schedule_words);
    schedule_total = int'(schedule_words[0]);
    if (schedule_total <= 0 || schedule_total >= MAX_SCHEDULE) begin
      fail($sformatf("schedule %s holds %0d entries, outside 1 to %0d", path, schedule_total, MAX_SCHEDULE - 1));
      return 1'b0;
    end
    for (int entry = 0; entry < schedule_total; entry++) begin
      schedule_words[entry] = schedule_words[entry + 1];
      if ((schedule_late(entry) && schedule_item(entry) >= u_traffic.quad_total) ||
          (!schedule_late(entry) && schedule_item(entry) >= u_traffic.line_total)) begin
        fail($sformatf("schedule entry %0d (%012h) names no quad or line of case %s", entry, schedule_words[entry], name));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string line_progress(int line);
    case (u_traffic.line_state[line])
      u_traffic.LINE_QUEUED:    return "was never presented";
      u_traffic.LINE_PRESENTED: return "was presented and not accepted";
      u_traffic.LINE_ACCEPTED:  return $sformatf("was accepted in cycle %0d and has no value beat",
                                                 u_traffic.line_accept_cycle[line]);
      u_traffic.LINE_VALUE:     return $sformatf("was accepted in cycle %0d and has no derivative half",
                                                 u_traffic.line_accept_cycle[line]);
      default:                  return "is done";
    endcase
  endfunction

  // Report a variant whose requests stopped: every request without its result, and DROP_COUNT, which
  // must count each late request, since a dropped request never holds its port
  task automatic report_stalled_variant(input int variant, input int first, input int last);
    logic [31:0] status;
    fail($sformatf("watchdog: variant %0d still has requests without results %0d cycles after its last planned request",
                   variant, LAST_ORDER_LIMIT));
    $display("cycle %0d: vary0_ready %b, vary1_ready %b, %0d late requests accepted", u_traffic.cycle, vary0_ready,
             vary1_ready, u_traffic.late_requests_accepted);
    for (int entry = first; entry < last; entry++) begin
      int line = schedule_item(entry);
      if (!schedule_late(entry) && u_traffic.line_state[line] != u_traffic.LINE_DONE) begin
        fail($sformatf("variant %0d: %s on port %0d %s", variant, u_traffic.describe_line(line),
                       schedule_port(entry), line_progress(line)));
      end
    end
    check_register(ADDRESS_DROP_COUNT, "DROP_COUNT with requests stopped behind a late request");
    u_registers.read(ADDRESS_STATUS, status);
    $display("cycle %0d: STATUS reads %08h", u_traffic.cycle, status);
    u_traffic.dump_state();
  endtask

  // A last request may leave only once its quad's earlier request has left and that request's lane is
  // free. In these variants nothing else holds it, so its value beat comes no later than the earlier
  // request's value beat plus that lane time, or 14 cycles after its acceptance.
  function automatic void check_last_dispatch(int variant, int first, int last);
    for (int entry = first; entry < last; entry++) begin
      int line = schedule_item(entry);
      int earlier = -1;
      int bound;
      if (schedule_late(entry) || !u_traffic.line_last(line)) begin
        continue;
      end
      for (int other = first; other < last; other++) begin
        int candidate = schedule_item(other);
        if (!schedule_late(other) && candidate != line &&
            u_traffic.line_quad(candidate) == u_traffic.line_quad(line) &&
            (earlier < 0 || u_traffic.line_value_cycle[candidate] > u_traffic.line_value_cycle[earlier])) begin
          earlier = candidate;
        end
      end
      if (earlier < 0) begin
        continue;
      end
      bound = u_traffic.line_value_cycle[earlier] +
              (u_traffic.line_derivative(earlier) ? u_traffic.DERIVATIVE_LANE_CYCLES : u_traffic.PLAIN_LANE_CYCLES);
      if (u_traffic.line_accept_cycle[line] + u_traffic.UNCONTENDED_LATENCY > bound) begin
        bound = u_traffic.line_accept_cycle[line] + u_traffic.UNCONTENDED_LATENCY;
      end
      if (u_traffic.line_value_cycle[line] > bound) begin
        fail($sformatf("variant %0d: value beat of %s in cycle %0d, after cycle %0d, by which the value beat of line %0d in cycle %0d lets it come",
                       variant, u_traffic.describe_line(line), u_traffic.line_value_cycle[line], bound, earlier,
                       u_traffic.line_value_cycle[earlier]));
      end
    end
  endfunction

  // Present the entries of one variant from its start cycle, once its quads are announced
  task automatic run_order_variant(input int first, input int last);
    int variant = schedule_variant(first);
    int newest_quad = 0;
    int start_cycle;
    int final_cycle;
    int waited = 0;
    bit done = 1'b0;

    // Release the variant's quads and wait for their announcements
    for (int entry = first; entry < last; entry++) begin
      if (schedule_quad(entry) > newest_quad) begin
        newest_quad = schedule_quad(entry);
      end
    end
    u_traffic.quad_limit = newest_quad + 1;
    while (u_traffic.quads_announced <= newest_quad) begin
      @(posedge clk);
      if (++waited > ANNOUNCE_LIMIT) begin
        fail($sformatf("variant %0d: only %0d of its quads up to %0d were announced within %0d cycles", variant,
                       u_traffic.quads_announced, newest_quad, ANNOUNCE_LIMIT));
        u_traffic.dump_state();
        finish_run();
      end
    end

    // Schedule its requests
    start_cycle = u_traffic.cycle + 2;
    if (start_cycle < LAST_ORDER_FIRST_CYCLE) begin
      start_cycle = LAST_ORDER_FIRST_CYCLE;
    end
    final_cycle = start_cycle;
    for (int entry = first; entry < last; entry++) begin
      int at_cycle = start_cycle + schedule_offset(entry);
      if (schedule_late(entry)) begin
        logic [47:0] word = schedule_words[entry];
        u_traffic.script_late(schedule_port(entry), schedule_item(entry), int'(word[3:0]), word[9], word[8], at_cycle);
      end else begin
        u_traffic.script_line(schedule_port(entry), schedule_item(entry), at_cycle);
      end
      if (at_cycle > final_cycle) begin
        final_cycle = at_cycle;
      end
    end

    // Wait for every result
    while (!done) begin
      @(posedge clk);
      done = u_traffic.script_empty();
      for (int entry = first; entry < last && done; entry++) begin
        done = schedule_late(entry) || u_traffic.line_state[schedule_item(entry)] == u_traffic.LINE_DONE;
      end
      if (!done && u_traffic.cycle > final_cycle + LAST_ORDER_LIMIT) begin
        report_stalled_variant(variant, first, last);
        finish_run();
      end
    end
    for (int entry = first; entry < last; entry++) begin
      int line = schedule_item(entry);
      if (!schedule_late(entry)) begin
        $display("cycle %0d: variant %0d: %s on port %0d, planned for cycle %0d, accepted in %0d, value beat in %0d, done in %0d",
                 u_traffic.cycle, variant, u_traffic.describe_line(line), schedule_port(entry),
                 start_cycle + schedule_offset(entry), u_traffic.line_accept_cycle[line],
                 u_traffic.line_value_cycle[line], u_traffic.line_done_cycle[line]);
      end
    end
    check_last_dispatch(variant, first, last);

    // Read DROP_COUNT once the late requests are settled
    waited = 0;
    while (!u_traffic.drops_settled()) begin
      @(posedge clk);
      if (++waited > LAST_ORDER_LIMIT) begin
        fail($sformatf("variant %0d: a late request was not retired within %0d cycles of the last result", variant,
                       LAST_ORDER_LIMIT));
        break;
      end
    end
    check_register(ADDRESS_DROP_COUNT, $sformatf("DROP_COUNT after variant %0d", variant));
  endtask

  // Present each variant of the sequence that stopped both request ports of release 1.5, one variant
  // at a time with the block otherwise idle
  task automatic run_last_order();
    int first = 0;
    int variants = 0;
    int late_before = u_traffic.drops_accepted;
    load("last_order");
    if (!load_schedule("last_order")) begin
      return;
    end
    u_traffic.policy = u_traffic.POLICY_SCRIPT;
    u_traffic.quad_limit = 0;
    @(posedge clk);
    u_traffic.start_pass();
    while (first < schedule_total) begin
      int last = first;
      while (last < schedule_total && schedule_variant(last) == schedule_variant(first)) begin
        last++;
      end
      run_order_variant(first, last);
      variants++;
      first = last;
    end
    u_traffic.quad_limit = 32'h7FFF_FFFF;
    wait_pass();
    $display("cycle %0d: %0d variants done, %0d late requests dropped", u_traffic.cycle, variants,
             u_traffic.drops_accepted - late_before);
    check_quiet_registers(32'h2);
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
  endtask

  task automatic run_registers();
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h8000_0001,
                                  32'h0123_4567};
    logic [7:0] unmapped [9] = '{8'h02, 8'h0F, 8'h15, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h80, 8'hFF};
    logic [31:0] status;
    logic [31:0] quad_count;
    int earlier_quads;
    int open_quads;

    // Reset values
    check_quiet_registers(32'h0);
    foreach (unmapped[index]) begin
      check_register(unmapped[index], "unmapped address");
    end

    // Scratch patterns
    foreach (patterns[index]) begin
      write_register(ADDRESS_SCRATCH, patterns[index]);
      check_register(ADDRESS_SCRATCH, "SCRATCH");
    end

    // Writes to read-only and unmapped addresses change nothing
    u_registers.write(ADDRESS_IDENT, 32'h0000_0000);
    u_registers.write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    u_registers.write(ADDRESS_QUAD_COUNT, 32'h0000_0005);
    u_registers.write(ADDRESS_REQUEST_COUNT, 32'h0000_0005);
    foreach (unmapped[index]) begin
      u_registers.write(unmapped[index], 32'hFFFF_FFFF);
    end
    check_quiet_registers(32'h0);
    foreach (unmapped[index]) begin
      check_register(unmapped[index], "unmapped address");
    end

    // A write with bits 7:0 clear is ignored, so setup headers go on
    write_register(ADDRESS_SLICE_ENABLE, 32'hFFFF_FF00);
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write with bits 7:0 clear");
    load("special");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    @(posedge clk);
    u_traffic.start_pass();
    for (int wait_cycle = 0; wait_cycle < 400 && u_traffic.quads_announced < 2; wait_cycle++) begin
      @(posedge clk);
    end
    if (u_traffic.quads_accepted == 0 || u_traffic.quads_announced == 0) begin
      fail($sformatf("%0d quads entered intake and %0d were announced after a write of ffffff00 to SLICE_ENABLE",
                     u_traffic.quads_accepted, u_traffic.quads_announced));
    end
    earlier_quads = u_traffic.quads_since_reset;
    u_registers.read(ADDRESS_QUAD_COUNT, quad_count);
    if (quad_count == 32'd0 || int'(quad_count) > u_traffic.quads_since_reset || int'(quad_count) + 8 < earlier_quads) begin
      fail($sformatf("QUAD_COUNT reads %0d after a write of ffffff00 to SLICE_ENABLE, while %0d to %0d quads were accepted",
                     quad_count, earlier_quads, u_traffic.quads_since_reset));
    end

    // Two slices, then hold requests and read the status with quads in flight
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0024);
    while (u_traffic.lines_done < u_traffic.line_total / 3) begin
      @(posedge clk);
    end
    u_traffic.hold_requests = 1'b1;
    repeat (40) @(posedge clk);
    open_quads = 0;
    for (int quad = 0; quad < u_traffic.quad_total; quad++) begin
      if (u_traffic.quad_accepted[quad] &&
          u_traffic.line_state[u_traffic.quad_last_line[quad]] < u_traffic.LINE_ACCEPTED) begin
        open_quads++;
      end
    end
    if (open_quads == 0) begin
      fail("no quad is in flight while requests are held");
    end

    // A waiting quad may have closed every open primitive, so only bit 0 is known here
    u_registers.read(ADDRESS_STATUS, status);
    if (status[0] !== 1'b1 || status[31:2] !== 30'd0) begin
      fail($sformatf("STATUS reads %08h with quads in flight, expected bit 0 set and bits 31:2 clear", status));
    end
    u_traffic.hold_requests = 1'b0;
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00FF);
    wait_pass();
    check_quiet_registers(32'h2);

    // Check that no access to a reg_clk register or an unused address crossed to clk
    u_registers.check_acknowledge_times();
    run_status();

    // Run the checks of release 1.4 here as well, since the bench has at most twelve runs
    run_revision();
  endtask

  // Release 1.4

  function automatic int headers_sent();
    int count = 0;
    for (int beat = 0; beat < u_traffic.setup_next; beat++) begin
      if (u_traffic.beat_is_header[beat]) begin
        count++;
      end
    end
    return count;
  endfunction

  // A setup beat presented and not taken, seen just after the traffic's step
  function automatic bit setup_stalled();
    return u_traffic.setup_active && setup_ready !== 1'b1;
  endfunction

  // Give the primitive of a setup beat
  function automatic int beat_primitive(int beat);
    int found = 0;
    while (found < u_traffic.primitive_total - 1 && u_traffic.primitive_end_beat[found] <= beat) begin
      found++;
    end
    return found;
  endfunction

  // Wait until every beat of a primitive has been sent, which needs its header accepted. On a stall,
  // write SLICE_ENABLE again from the model, so that the case can end and later checks still run.
  task automatic wait_primitive_sent(int index, string label);
    int start_cycle = u_traffic.cycle;
    while (u_traffic.setup_next < u_traffic.primitive_end_beat[index]) begin
      @(posedge clk);
      if (u_traffic.cycle - start_cycle > HEADER_RELEASE_LIMIT) begin
        fail($sformatf("%s: primitive %0d still has %0d setup beats to send after %0d cycles", label, index,
                       u_traffic.primitive_end_beat[index] - u_traffic.setup_next, HEADER_RELEASE_LIMIT));
        write_register(ADDRESS_SLICE_ENABLE, model_slice_enable);
        return;
      end
    end
    $display("cycle %0d: %s: the last beat of primitive %0d was sent %0d cycles later", u_traffic.cycle, label,
             index, u_traffic.cycle - start_cycle);
  endtask

  function automatic void start_beat_watch();
    beat_watch_slices = $countones(model_slice_enable[7:0]);
    beat_watch_most = 0;
    beat_watch_excess = 0;
    beat_watch_on = 1'b1;
  endfunction

  // Report the busiest four cycles, and fail unless they filled every enabled slice's lane, since
  // the check tells the enabled slices from more only where the traffic reaches their number
  function automatic void stop_beat_watch(string label);
    beat_watch_on = 1'b0;
    $display("cycle %0d: %s: at most %0d value beats in four cycles with %0d slices enabled (SLICE_ENABLE %08h)",
             u_traffic.cycle, label, beat_watch_most, beat_watch_slices, model_slice_enable);
    if (beat_watch_excess > 0) begin
      fail($sformatf("%s: %0d spans of four cycles held more value beats than the %0d enabled slices give",
                     label, beat_watch_excess, beat_watch_slices));
    end
    if (beat_watch_most < beat_watch_slices) begin
      fail($sformatf("%s: no span of four cycles held %0d value beats, so the slices in use were not seen",
                     label, beat_watch_slices));
    end
  endfunction

  task automatic check_ident_revision();
    logic [31:0] ident;
    u_registers.read(ADDRESS_IDENT, ident);
    $display("cycle %0d: IDENT reads %08h, layout number %02h", u_traffic.cycle, ident, ident[7:0]);
    if (ident !== expected_ident) begin
      fail($sformatf("IDENT reads %08h, expected %08h (layout number %02h)", ident, expected_ident,
                     expected_ident[7:0]));
    end
  endtask

  // Write zero twice while primitives still arrive for two enabled slices. The register keeps its
  // value, and the rest of the case goes on through the same two slices with every result checked.
  task automatic zero_write_in_traffic();
    logic [31:0] zero_writes [2] = '{32'h0000_0000, 32'hFFFF_FF00};
    int headers_before;
    int quads_before;
    int next_primitive;

    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0042);
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE");
    load("reset");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    u_traffic.change_tags();
    start_beat_watch();
    @(posedge clk);
    u_traffic.start_pass();
    while (u_traffic.lines_done < u_traffic.line_total / 4) begin
      @(posedge clk);
    end

    // Write zero with bits 31:8 clear and set
    foreach (zero_writes[index]) begin
      write_register(ADDRESS_SLICE_ENABLE, zero_writes[index]);
      check_register(ADDRESS_SLICE_ENABLE, $sformatf("SLICE_ENABLE after a write of %08h", zero_writes[index]));
    end
    headers_before = headers_sent();
    quads_before = u_traffic.quads_accepted;
    next_primitive = beat_primitive(u_traffic.setup_next) + 1;
    $display("cycle %0d: SLICE_ENABLE written zero with %0d of %0d setup headers and %0d of %0d quads accepted",
             u_traffic.cycle, headers_before, u_traffic.primitive_total, quads_before, u_traffic.quad_total);
    if (next_primitive >= u_traffic.primitive_total) begin
      fail("case reset has no primitive left whose header follows the writes of zero");
    end else begin
      wait_primitive_sent(next_primitive, "after the writes of zero");
    end

    wait_pass();
    stop_beat_watch("zero writes in traffic");
    $display("cycle %0d: %0d setup headers and %0d quads were accepted after the writes of zero", u_traffic.cycle,
             headers_sent() - headers_before, u_traffic.quads_accepted - quads_before);
    check_quiet_registers(32'h2);
  endtask

  // Hold the quads, so that eight open primitives fill the open list and the next setup header waits
  // for a slot with its first data beat behind it, which stalls the setup port. Then write zero. Once
  // the quads go, that header must be accepted with no other write.
  task automatic zero_write_while_headers_wait();
    int stalled_cycles = 0;
    int stalled_beat;
    int waiting_primitive;

    load("overtake");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    u_traffic.change_tags();
    u_traffic.hold_quads = 1'b1;
    start_beat_watch();
    @(posedge clk);
    u_traffic.start_pass();
    while (stalled_cycles < HEADER_WAIT_CYCLES) begin
      @(negedge clk);
      #0.1ns;
      stalled_cycles = setup_stalled() ? stalled_cycles + 1 : 0;
      if (u_traffic.cycle - u_traffic.pass_start_cycle > HEADER_WAIT_LIMIT) begin
        fail($sformatf("the setup port did not stall for %0d cycles within %0d cycles of holding the quads",
                       HEADER_WAIT_CYCLES, HEADER_WAIT_LIMIT));
        u_traffic.dump_state();
        finish_run();
      end
    end
    stalled_beat = u_traffic.setup_next;
    waiting_primitive = beat_primitive(stalled_beat);
    $display("cycle %0d: with the quads held, %0d setup headers were accepted and the setup port has stalled %0d cycles at beat %0d, so the header of primitive %0d waits",
             u_traffic.cycle, headers_sent(), stalled_cycles, stalled_beat, waiting_primitive);

    // Write zero while the header waits
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0000);
    @(negedge clk);
    #0.1ns;
    if (u_traffic.setup_next != stalled_beat || !setup_stalled()) begin
      fail("the setup port moved on before the write of zero was acknowledged");
    end
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write of zero while a setup header waits");

    // Release the quads, after which the waiting primitive's beats must go on
    u_traffic.hold_quads = 1'b0;
    wait_primitive_sent(waiting_primitive, "quads released after a write of zero while its header waited");
    wait_pass();
    stop_beat_watch("zero write while a header waits");
    check_quiet_registers(32'h2);
  endtask

  // After a write of zero, a write of each single bit applies, with bits 31:8 set. The last leaves
  // slice 7 alone for new primitives, and a further write of zero in traffic keeps it so.
  task automatic single_bit_writes();
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0000);
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write of zero");
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic [31:0] data = 32'hA5A5_A500 | (32'd1 << bit_index);
      write_register(ADDRESS_SLICE_ENABLE, data);
      check_register(ADDRESS_SLICE_ENABLE, $sformatf("SLICE_ENABLE after a write of %08h", data));
    end

    load("overtake");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    u_traffic.change_tags();
    start_beat_watch();
    @(posedge clk);
    u_traffic.start_pass();
    while (u_traffic.lines_done < u_traffic.line_total / 2) begin
      @(posedge clk);
    end
    write_register(ADDRESS_SLICE_ENABLE, 32'hFFFF_FF00);
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write of ffffff00 with one slice enabled");
    wait_pass();
    stop_beat_watch("one slice");
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00FF);
    check_quiet_registers(32'h2);
  endtask

  task automatic run_revision();
    $display("cycle %0d: release 1.4 checks of IDENT and SLICE_ENABLE", u_traffic.cycle);
    check_ident_revision();
    zero_write_in_traffic();
    zero_write_while_headers_wait();
    single_bit_writes();
  endtask

  // Read STATUS at offsets from the acceptance of a quad's only request, a derivative request, one
  // quad at a time. Every even quad aims the read between the request's value beat and its
  // derivative half, where bit 2 must read set while bit 0 may already read clear. The odd quads
  // sweep the offsets in turn or take the edge offsets.
  task automatic run_status();
    int gap_reads = 0;
    int gap_quad_clear = 0;
    load("status");
    u_traffic.policy = u_traffic.POLICY_TIMED;
    u_traffic.timed_cycle = 32'h7FFF_FFFF;
    u_traffic.quads_one_at_a_time = 1'b1;
    check_register(ADDRESS_IDENT, "IDENT");
    clear_status_counts();
    @(posedge clk);
    u_traffic.start_pass();
    for (int quad = 0; quad < u_traffic.quad_total; quad++) begin
      int line = u_traffic.quad_last_line[quad];
      int offset = GAP_OFFSET;
      int lead = 1;
      int first;
      int last;
      bit narrow;
      bit in_gap;
      logic [31:0] data;

      // Choose the offset
      if (quad % 4 == 1) begin
        offset = (quad / 4) % SWEEP_OFFSETS;
      end else if (quad % 4 == 3) begin
        offset = (quad % 8 == 3) ? FIRST_SET_OFFSET : LAST_SET_OFFSET;
      end

      // Wait for the quad and an idle register port
      wait (u_traffic.quad_announced[quad]);
      @(negedge reg_clk);
      while ($realtime / 1ns - u_registers.finish_ns < IDLE_REGISTER_CYCLES * REGISTER_PERIOD_NS) begin
        @(negedge reg_clk);
      end

      // Time the request so that the read's window begins offset cycles after its acceptance
      while (planned_window(lead) - offset < u_traffic.cycle + 2) begin
        lead++;
      end
      u_traffic.timed_cycle = planned_window(lead) - offset;
      repeat (lead - 1) @(negedge reg_clk);
      #0.1ns;
      read_status(data, first, last, narrow);
      check_status_read(data, first, last);

      // Place the window against the request's value beat and derivative half
      wait (u_traffic.line_state[line] == u_traffic.LINE_DONE);
      u_traffic.timed_cycle = 32'h7FFF_FFFF;
      in_gap = narrow && first > u_traffic.line_value_cycle[line] && last < u_traffic.line_done_cycle[line];
      $display("cycle %0d: quad %0d: request accepted in cycle %0d, value beat in %0d, derivative half in %0d; STATUS %08h from cycles %0d to %0d%s",
               u_traffic.cycle, quad, u_traffic.line_accept_cycle[line], u_traffic.line_value_cycle[line],
               u_traffic.line_done_cycle[line], data, first, last,
               u_traffic.select_text(in_gap, ", between the two", ""));
      if (in_gap) begin
        gap_reads++;
        if (data[2] !== 1'b1) begin
          fail($sformatf("STATUS reads %08h between the value beat and the derivative half of quad %0d, bit 2 expected set",
                         data, quad));
        end
        if (data[0] === 1'b0) begin
          gap_quad_clear++;
        end
      end
    end
    wait_pass();
    u_traffic.quads_one_at_a_time = 1'b0;
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    report_status_reads("status");
    if (status_compared_set[2] == 0 || status_compared_set[2] == status_compared[2]) begin
      fail("the STATUS sweep did not compare bit 2 both set and clear");
    end
    $display("FIGURE status_reads_between_value_and_half %0d", gap_reads);
    $display("FIGURE status_quad_bit_clear_between_value_and_half %0d", gap_quad_clear);
    if (gap_reads < STATUS_GAP_MIN) begin
      fail($sformatf("only %0d STATUS reads fell between a value beat and its derivative half, at least %0d expected",
                     gap_reads, STATUS_GAP_MIN));
    end
  endtask

  // Register accesses crossing to clk while rst_n is asserted in each of their cycles. A negative
  // offset starts the access that many clk cycles into the reset instead.
  task automatic access_during_clk_reset(input bit write, input int offset);
    logic [31:0] value = write ? 32'h0000_0011 + 32'((offset + 16) * 7) : 32'd0;
    logic [31:0] written = enable_after_write(32'h0000_00FF, value);
    logic [31:0] old = model_slice_enable;
    logic [31:0] result;
    logic [31:0] readback;
    bit done;
    real fall_time;
    real release_time;
    real request_time;
    real ack_time;

    fork
      begin
        if (offset < 0) begin
          wait (rst_n === 1'b0);
          repeat (-offset) @(posedge clk);
        end
        @(negedge reg_clk);
        u_registers.access(write, ADDRESS_SLICE_ENABLE, value, result, done);
      end
      begin
        if (offset >= 0) begin
          wait (u_registers.state == u_registers.STATE_WAIT_ACK);
          repeat (offset) @(posedge clk);
        end else begin
          @(posedge clk);
        end
        #0.1ns;
        step_off_clock_edges();
        rst_n = 1'b0;
        model_drops_cleared = 0;
        fall_time = $realtime / 1ns;
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #0.1ns;
        rst_n = 1'b1;
        release_time = $realtime / 1ns;
      end
    join
    request_time = u_registers.request_ns;
    ack_time = u_registers.ack_ns;
    if (!done) begin
      fail($sformatf("%s of SLICE_ENABLE with rst_n asserted at offset %0d was not acknowledged",
                     u_traffic.select_text(write, "write", "read"), offset));
      return;
    end
    repeat (8) @(posedge clk);
    u_registers.read(ADDRESS_SLICE_ENABLE, readback);

    // An access that starts during the reset is held and performed after it
    if (request_time > fall_time) begin
      sweep_outcomes[3]++;
      if (ack_time < release_time) begin
        fail($sformatf("access started %0d clk cycles into rst_n is acknowledged before rst_n ends", -offset));
      end
      if (!write && result !== 32'h0000_00FF) begin
        fail($sformatf("read started %0d clk cycles into rst_n returns %08h, expected 000000ff", -offset, result));
      end
      model_slice_enable = write ? written : 32'h0000_00FF;

    // One that started before completes before the reset, after it, or has its acknowledge in flight across it
    end else if (ack_time < fall_time) begin
      sweep_outcomes[0]++;
      if (!write && result !== old) begin
        fail($sformatf("read before rst_n returns %08h, expected %08h", result, old));
      end
      model_slice_enable = 32'h0000_00FF;
    end else if (ack_time > release_time) begin
      sweep_outcomes[2]++;
      if (!write && result !== 32'h0000_00FF) begin
        fail($sformatf("read held through rst_n (offset %0d) returns %08h, expected the reset value 000000ff",
                       offset, result));
      end
      model_slice_enable = write ? written : 32'h0000_00FF;
    end else begin
      sweep_outcomes[1]++;
      if (!write && result !== old && result !== 32'h0000_00FF) begin
        fail($sformatf("read acknowledged during rst_n (offset %0d) returns %08h, expected %08h or 000000ff",
                       offset, result, old));
      end
      model_slice_enable = (write && readback === written) ? written : 32'h0000_00FF;
    end
    if (readback !== model_slice_enable) begin
      fail($sformatf("after a %s with rst_n asserted at offset %0d, SLICE_ENABLE reads %08h, expected %08h",
                     u_traffic.select_text(write, "write", "read"), offset, readback, model_slice_enable));
      model_slice_enable = readback;
    end
  endtask

  // Register accesses cut by reg_rst_n in each of their cycles
  task automatic access_during_register_reset(input bit write, input int offset);
    logic [31:0] value = write ? 32'h0000_0033 + 32'(offset * 5) : 32'd0;
    logic [31:0] old = model_slice_enable;
    logic [31:0] written = enable_after_write(old, value);
    logic [31:0] result;
    logic [31:0] readback;
    bit done;

    write_register(ADDRESS_SCRATCH, 32'hC0DE_0000 + 32'(offset));
    @(negedge reg_clk);
    fork
      u_registers.access(write, ADDRESS_SLICE_ENABLE, value, result, done);
      begin
        wait (u_registers.state == u_registers.STATE_WAIT_ACK);
        #(real'(offset) * period_ns * 1ns + 0.05ns);
        step_off_clock_edges();
        reg_rst_n = 1'b0;
        #(REGISTER_RESET_CYCLES * REGISTER_PERIOD_NS * 1ns);
        reg_rst_n = 1'b1;
        if (reg_ack !== 1'b0) begin
          fail("reg_ack is not low when reg_rst_n ends");
        end
      end
    join
    model_scratch = 32'd0;

    // The next access is served as usual
    u_registers.read(ADDRESS_SLICE_ENABLE, readback);
    sweep_outcomes[done ? 0 : 1]++;
    if (done) begin
      if (!write && result !== old) begin
        fail($sformatf("read acknowledged before reg_rst_n returns %08h, expected %08h", result, old));
      end
      model_slice_enable = write ? written : old;
    end else begin
      model_slice_enable = (write && readback === written) ? written : old;
    end
    if (readback !== model_slice_enable) begin
      fail($sformatf("after a %s cut by reg_rst_n %0d clk cycles into it, SLICE_ENABLE reads %08h, expected %08h",
                     u_traffic.select_text(write, "write", "read"), offset, readback, model_slice_enable));
      model_slice_enable = readback;
    end
    check_register(ADDRESS_SCRATCH, "SCRATCH after reg_rst_n");
  endtask

  task automatic run_resets();
    int crossing_cycles;
    real start_time;
    logic [31:0] data;

    load("reset");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    set_gaps(10);
    check_quiet_registers(32'h0);

    // reg_rst_n alone in mid-traffic
    write_register(ADDRESS_SCRATCH, 32'h5EED_0001);
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_007F);
    @(posedge clk);
    u_traffic.start_pass();
    while (u_traffic.lines_done < u_traffic.line_total / 4) begin
      @(posedge clk);
    end
    register_reset();
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after reg_rst_n");
    wait_pass();
    check_quiet_registers(32'h2);

    // rst_n alone in mid-traffic, after which the pass starts again
    write_register(ADDRESS_SCRATCH, 32'h5EED_0002);
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00BF);
    u_traffic.change_tags();
    u_traffic.restart_on_reset = 1'b1;
    @(posedge clk);
    u_traffic.start_pass();
    while (u_traffic.lines_done < u_traffic.line_total / 4) begin
      @(posedge clk);
    end
    clk_reset();
    wait_pass();
    check_quiet_registers(32'h2);

    // Both resets together in mid-traffic
    write_register(ADDRESS_SCRATCH, 32'h5EED_0003);
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00DF);
    u_traffic.change_tags();
    @(posedge clk);
    u_traffic.start_pass();
    while (u_traffic.lines_done < u_traffic.line_total / 4) begin
      @(posedge clk);
    end
    both_resets();
    wait_pass();
    check_quiet_registers(32'h2);
    u_traffic.restart_on_reset = 1'b0;

    // Measure an undisturbed crossing
    @(negedge reg_clk);
    start_time = $realtime / 1ns;
    u_registers.read(ADDRESS_SLICE_ENABLE, data);
    if (data !== model_slice_enable) begin
      fail($sformatf("SLICE_ENABLE reads %08h, expected %08h", data, model_slice_enable));
    end
    crossing_cycles = $rtoi((u_registers.finish_ns - start_time) / period_ns) + 4;
    $display("cycle %0d: a clk register access takes %0d clk cycles; sweeping resets over %0d cycles",
             u_traffic.cycle, crossing_cycles - 4, crossing_cycles);

    // Sweep rst_n over every cycle of a crossing
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_005A);
    for (int offset = -10; offset <= crossing_cycles; offset++) begin
      access_during_clk_reset(1'b1, offset);
      write_register(ADDRESS_SLICE_ENABLE, 32'h0000_005A);
      access_during_clk_reset(1'b0, offset);
    end
    $display("cycle %0d: rst_n swept over register accesses: %0d started during it, %0d acknowledged before it, %0d while it was asserted, %0d after it",
             u_traffic.cycle, sweep_outcomes[3], sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
    sweep_outcomes = '{0, 0, 0, 0};

    // Sweep reg_rst_n over every cycle of a crossing
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00A5);
    for (int offset = 0; offset <= crossing_cycles; offset++) begin
      access_during_register_reset(1'b1, offset);
      access_during_register_reset(1'b0, offset);
    end
    $display("cycle %0d: reg_rst_n swept over register accesses: %0d acknowledged before it, %0d cut by it",
             u_traffic.cycle, sweep_outcomes[0], sweep_outcomes[1]);

    // Traffic still completes after the sweeps
    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00FF);
    load("latency");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    set_gaps(0);
    u_traffic.change_tags();
    run_pass();
    check_register(ADDRESS_QUAD_COUNT, "QUAD_COUNT");
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Take the IDENT value of the layout under test from the design file's plusargs
    if (!$value$plusargs("ident=%h", expected_ident)) begin
      fail("no +ident plusarg: the bench expects the IDENT value of the layout under test from its design file");
      finish_run();

      // Stop here, since $finish takes effect only at the end of the time step
      wait (1'b0);
    end
    $display("run %s: IDENT expected to read %08h", test_name, expected_ident);

    u_traffic.random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    u_registers.random_state = 32'h2545_F491 ^ 32'(seed * 32'hC2B2_AE35);
    status_random = 32'h6A09_E667 ^ 32'(seed * 32'h9E37_79B9);
    case (test_name)
      "workload":   watchdog_cycles = 25000;
      "derivative": watchdog_cycles = 22000;
      "four_request": watchdog_cycles = 20000;
      "large":      watchdog_cycles = 30000;
      "mixed":      watchdog_cycles = 20000;
      "drop":       watchdog_cycles = 60000;
      "registers":  watchdog_cycles = 40000;
      "revision":   watchdog_cycles = 20000;
      "status":     watchdog_cycles = 30000;
      "resets":     watchdog_cycles = 60000;
      default:      watchdog_cycles = 10000;
    endcase
    wait (clocks_running);
    $display("run %s: clk period %0.3f ns, reg_clk period %0.1f ns, seed %0d", test_name, period_ns,
             REGISTER_PERIOD_NS, seed);
    power_up();
    case (test_name)
      "workload":   run_workload();
      "derivative": run_derivative();
      "latency":    run_latency();
      "special":    run_special();
      "large":      run_plain("large", u_traffic.POLICY_ALTERNATE);
      "warp":       run_plain("warp", u_traffic.POLICY_ALTERNATE);
      "overtake":   run_overtake();
      "empty":      run_empty();
      "mixed":      run_mixed();
      "drop":       run_drop();
      "registers":  run_registers();
      "status":     run_status();
      "revision":   run_revision();
      "resets":     run_resets();
      "four_request": run_four_request_both();
      "last_order": run_last_order();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
