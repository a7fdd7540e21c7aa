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
  localparam logic [31:0] IDENT_VALUE = 32'h4243_4901;

  localparam int CLK_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam real REGISTER_PERIOD_NS = 5.0;
  localparam real REGISTER_PHASE_NS = 1.37;
  localparam int SATURATING_DROPS = 65600;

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

  // Register model
  function automatic int dropped_since_clear();
    return u_traffic.drops_since_reset - model_drops_cleared;
  endfunction

  function automatic logic [31:0] register_model(logic [7:0] address);
    case (address)
      ADDRESS_IDENT:        return IDENT_VALUE;
      ADDRESS_SCRATCH:      return model_scratch;
      ADDRESS_SLICE_ENABLE: return model_slice_enable;
      ADDRESS_DROP_COUNT:   return dropped_since_clear() > 32'hFFFF ? 32'hFFFF : dropped_since_clear();
      ADDRESS_QUAD_COUNT:   return u_traffic.quads_since_reset;
      ADDRESS_REQUEST_COUNT: return u_traffic.requests_since_reset;
      default:              return 32'd0;
    endcase
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    u_registers.write(address, data);
    if (address == ADDRESS_SCRATCH) begin
      model_scratch = data;
    end
    if (address == ADDRESS_SLICE_ENABLE) begin
      model_slice_enable = {24'd0, data[7:0]};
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
    end
    background_running = 1'b0;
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
    run_pass();
    check_window(cycles, requests);
    if (cycles <= 0) begin
      return;
    end
    $display("FIGURE pixel_components_per_cycle %0.3f", 4.0 * real'(requests) / real'(cycles));
    $display("FIGURE workload_window_start_ns %0.1f", u_traffic.window_start_cycle * period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", u_traffic.window_end_cycle * period_ns);
  endtask

  task automatic run_derivative();
    int cycles;
    int requests;
    load("derivative");
    u_traffic.policy = u_traffic.POLICY_SLICE;
    run_pass();
    check_window(cycles, requests);
    if (cycles <= 0 || requests <= 0) begin
      return;
    end
    $display("FIGURE derivative_cycles_per_request %0.3f", 8.0 * real'(cycles) / real'(requests));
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
    run_pass();
    background_registers = 1'b0;
    wait (!background_running);
    check_quiet_registers(32'h2);
  endtask

  task automatic run_drop();
    load("reset");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    set_gaps(10);
    u_traffic.drop_percent = 10;
    u_traffic.drops_to_inject = 60;
    @(posedge clk);
    u_traffic.start_pass();
    for (int index = 0; index < 6; index++) begin
      u_traffic.queue_drop(index % 2);
    end
    wait_pass();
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
    @(posedge clk);
    u_traffic.start_pass();
    for (int index = 0; index < SATURATING_DROPS; index++) begin
      u_traffic.queue_drop(index % 2);
    end
    $display("cycle %0d: %0d dropped requests queued ahead of case warp", u_traffic.cycle, SATURATING_DROPS);
    wait_pass();
    u_registers.read_check(ADDRESS_DROP_COUNT, 32'h0000_FFFF, "DROP_COUNT after saturation");
    check_quiet_registers(32'h2);
    write_register(ADDRESS_DROP_COUNT, 32'd0);
    u_registers.read_check(ADDRESS_DROP_COUNT, 32'd0, "DROP_COUNT cleared after saturation");
  endtask

  task automatic run_registers();
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h8000_0001,
                                  32'h0123_4567};
    logic [7:0] unmapped [7] = '{8'h02, 8'h0F, 8'h15, 8'h1F, 8'h20, 8'h80, 8'hFF};
    logic [31:0] status;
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

    // With no slice enabled, setup headers wait
    write_register(ADDRESS_SLICE_ENABLE, 32'hFFFF_FF00);
    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE");
    load("special");
    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
    @(posedge clk);
    u_traffic.start_pass();
    repeat (400) @(posedge clk);
    if (u_traffic.quads_accepted > 2 || u_traffic.quads_announced != 0) begin
      fail($sformatf("%0d quads entered intake and %0d were announced with SLICE_ENABLE clear",
                     u_traffic.quads_accepted, u_traffic.quads_announced));
    end
    u_registers.read_check(ADDRESS_QUAD_COUNT, 32'd0, "QUAD_COUNT with SLICE_ENABLE clear");
    u_registers.read_check(ADDRESS_STATUS, 32'd0, "STATUS with SLICE_ENABLE clear");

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
  endtask

  // Register accesses crossing to clk while rst_n is asserted in each of their cycles. A negative
  // offset starts the access that many clk cycles into the reset instead.
  task automatic access_during_clk_reset(input bit write, input int offset);
    logic [31:0] value = write ? 32'h0000_0011 + 32'((offset + 16) * 7) : 32'd0;
    logic [31:0] written = {24'd0, value[7:0]};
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
      model_slice_enable = write ? {24'd0, value[7:0]} : old;
    end else begin
      model_slice_enable = (write && readback === {24'd0, value[7:0]}) ? {24'd0, value[7:0]} : old;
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
    u_traffic.random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    u_registers.random_state = 32'h2545_F491 ^ 32'(seed * 32'hC2B2_AE35);
    case (test_name)
      "workload":   watchdog_cycles = 12000;
      "derivative": watchdog_cycles = 10000;
      "large":      watchdog_cycles = 30000;
      "mixed":      watchdog_cycles = 20000;
      "drop":       watchdog_cycles = 60000;
      "registers":  watchdog_cycles = 20000;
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
      "special":    run_plain("special", u_traffic.POLICY_ALTERNATE);
      "large":      run_plain("large", u_traffic.POLICY_ALTERNATE);
      "warp":       run_plain("warp", u_traffic.POLICY_ALTERNATE);
      "overtake":   run_overtake();
      "empty":      run_empty();
      "mixed":      run_mixed();
      "drop":       run_drop();
      "registers":  run_registers();
      "resets":     run_resets();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
