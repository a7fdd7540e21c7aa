// Power controller testbench
module bci_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLK_PERIOD_PS = 943;
  localparam int SLOW_CLK_PERIOD_PS = 10000;
  localparam real REGISTER_PERIOD_NS = 5.0;
  localparam real REGISTER_PHASE_NS = 1.37;
  localparam int CLK_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam int PRINTED_ERRORS = 20;

  // STATUS read window
  localparam int RISE_HISTORY = 4096;
  localparam real EDGE_MARGIN_NS = 0.02;
  localparam int IDLE_REGISTER_CYCLES = 4;

  // Controller timing, in clk cycles
  // After a restart the ports stay held for QUIET_AFTER_RESTART cycles, longer than any result
  // pipeline, so that a beat held up by the stop is seen before new traffic can explain it.
  localparam int STOP_MIN = 20;
  localparam int STOP_SPAN = 280;
  localparam int QUIET_AFTER_RESTART = 40;
  localparam int SWEEP_DELAYS = 16;
  localparam int WATCHDOG_CYCLES = 200000;

  // Least figures that show the rule was exercised
  localparam int STOPS_MIN = 20;
  localparam int SPLIT_READS_MIN = 4;

  // clocks and resets
  int           clk_period_ps = CLK_PERIOD_PS;
  logic         free_clk = 1'b0;
  logic         clk_enable = 1'b1;
  logic         clk;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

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

  // input ports as the core's side drives and sees them, before the controller's hold
  logic         core_quad_valid;
  logic         core_quad_ready;
  logic         core_setup_valid;
  logic         core_setup_ready;
  logic         core_vary0_valid;
  logic         core_vary0_ready;
  logic         core_vary1_valid;
  logic         core_vary1_ready;

  // controller state
  int           controller_bit = 2;
  int           seed = 1;
  int unsigned  random_state;
  int           errors = 0;
  int           free_cycles = 0;
  int           clk_cycles = 0;
  bit           quiet = 1'b0;
  real          quiet_since_ns = 0.0;
  real          last_offer_ns = -1.0;
  real          rise_ns [RISE_HISTORY];
  int           last_beat_cycle = -1;
  int           accepted_at_pins = 0;
  real          register_fall_ns = 0.0;
  int           reads = 0;
  int           split_reads = 0;
  int           stops = 0;
  int           stopped_cycles = 0;
  int           beats_after_window = 0;
  int           stops_with_pieces_owed = 0;
  int           beats_while_quiet = 0;
  bit           port_hold = 1'b0;
  int           beats_seen = 0;
  int           phase_stops = 0;
  bit           controller_on = 1'b0;
  bit           controller_running = 1'b0;
  int           controller_mode = 0;

  assign clk = free_clk & clk_enable;

  // Hold the input ports
  // The hold takes back valid at the block and ready at the core's side, so a held transfer is
  // neither offered nor taken, as the interface allows for every input port.
  assign quad_valid = core_quad_valid & ~port_hold;
  assign core_quad_ready = quad_ready & ~port_hold;
  assign setup_valid = core_setup_valid & ~port_hold;
  assign core_setup_ready = setup_ready & ~port_hold;
  assign vary0_valid = core_vary0_valid & ~port_hold;
  assign core_vary0_ready = vary0_ready & ~port_hold;
  assign vary1_valid = core_vary1_valid & ~port_hold;
  assign core_vary1_ready = vary1_ready & ~port_hold;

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

  // The core's side runs on the stopped clock, the register software on reg_clk
  bci_traffic u_traffic (
    .clk               (clk),
    .rst_n             (rst_n),
    .quad_valid        (core_quad_valid),
    .quad_data         (quad_data),
    .quad_ready        (core_quad_ready),
    .setup_valid       (core_setup_valid),
    .setup_data        (setup_data),
    .setup_ready       (core_setup_ready),
    .vary_handle_valid (vary_handle_valid),
    .vary_handle       (vary_handle),
    .vary0_valid       (core_vary0_valid),
    .vary0_data        (vary0_data),
    .vary0_ready       (core_vary0_ready),
    .vary1_valid       (core_vary1_valid),
    .vary1_data        (vary1_data),
    .vary1_ready       (core_vary1_ready),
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

  // Free-running clock, gated while free_clk is low so that clk never glitches
  initial begin
    forever begin
      #((clk_period_ps - clk_period_ps / 2) * 1ps);
      free_clk = 1'b1;
      #((clk_period_ps / 2) * 1ps);
      free_clk = 1'b0;
    end
  end

  initial begin
    #(REGISTER_PHASE_NS * 1ns);
    forever begin
      reg_clk = 1'b1;
      #(REGISTER_PERIOD_NS / 2.0 * 1ns);
      reg_clk = 1'b0;
      #(REGISTER_PERIOD_NS / 2.0 * 1ns);
    end
  end

  always @(posedge free_clk) begin
    free_cycles++;
    if (free_cycles >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d clock periods", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // Errors and the end of the run
  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("POWER ERROR clk cycle %0d: %s", clk_cycles, message);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void finish_run();
    int total = errors + u_traffic.errors + u_registers.errors;
    $display("POWER %0d STATUS reads, %0d with bit 0 clear and bit 2 set, %0d stops of clk (%0d clock periods stopped)",
             reads, split_reads, stops, stopped_cycles);
    $display("POWER %0d result beats seen, %0d clk cycles, controller on bit %0d", beats_seen, clk_cycles,
             controller_bit);
    $display("POWER %0d beats after a clear read's window, %0d stops with result pieces owed, %0d beats after a clear read returned",
             beats_after_window, stops_with_pieces_owed, beats_while_quiet);
    $display("POWER %0d errors (%0d of the power rule, %0d of the traffic, %0d of the register port)", total,
             errors, u_traffic.errors, u_registers.errors);
    if (total == 0) begin
      $display("POWER RULE PASS");
    end else begin
      $display("POWER RULE FAIL");
    end
    $finish;
  endfunction

  function automatic void check_quiet(int port, logic [11:0] tag);
    beats_seen++;
    if (quiet) begin
      beats_while_quiet++;
      fail($sformatf("result%0d carries a beat of tag %0d after STATUS read clear at %0.3f ns", port, tag,
                     quiet_since_ns));
    end
  endfunction

  // Watch the ports on the running clock
  // A transfer offered on any input port marks the time, and no result beat may follow a read
  // that returned the controller's bit clear until the ports are given back.
  always @(posedge clk) begin
    if (result0_valid === 1'b1 || result1_valid === 1'b1) begin
      last_beat_cycle = clk_cycles;
    end
    clk_cycles++;
    rise_ns[clk_cycles % RISE_HISTORY] = $realtime / 1ns;
    if ((vary0_valid === 1'b1 && vary0_ready === 1'b1) || (vary1_valid === 1'b1 && vary1_ready === 1'b1)) begin
      accepted_at_pins++;
    end
    if (quad_valid === 1'b1 || setup_valid === 1'b1 || vary0_valid === 1'b1 || vary1_valid === 1'b1) begin
      last_offer_ns = $realtime / 1ns;
    end
    if (result0_valid === 1'b1) begin
      check_quiet(0, result0_tag);
    end
    if (result1_valid === 1'b1) begin
      check_quiet(1, result1_tag);
    end
  end

  // Resets at their minimum lengths
  initial begin
    $assertoff;
  end

  task automatic power_up();
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    $asserton;
    repeat (4) @(posedge clk);
    u_traffic.checks_on = 1'b1;
    u_registers.checks_on = 1'b1;
    $display("clk cycle %0d: both resets released", clk_cycles);
  endtask

  always @(negedge reg_clk) begin
    register_fall_ns = $realtime / 1ns;
  end

  // Stop clk for a while, then run it again with the ports still held
  task automatic stop_clock();
    int length = STOP_MIN + int'(next_random() % STOP_SPAN);
    @(negedge free_clk);
    clk_enable = 1'b0;
    if (u_traffic.lines_accepted != u_traffic.lines_done) begin
      stops_with_pieces_owed++;
      fail($sformatf("clk stops while %0d accepted requests still owe result pieces",
                     u_traffic.lines_accepted - u_traffic.lines_done));
    end
    for (int count = 0; count < length; count++) begin
      @(posedge free_clk);
      stopped_cycles++;
    end
    @(negedge free_clk);
    clk_enable = 1'b1;
    stops++;
    phase_stops++;
    repeat (QUIET_AFTER_RESTART) @(posedge clk);
  endtask

  // Give the last clk cycle in which the read just done may have taken STATUS
  // After an idle register port that is the cycle that begins at the third clk edge after the
  // second reg_clk edge with reg_req high, or one later when a clk edge lies within
  // EDGE_MARGIN_NS of that reg_clk edge.
  function automatic int window_last();
    real register_edge = u_registers.request_ns + 1.5 * REGISTER_PERIOD_NS;
    int next = clk_cycles;
    while (next > 1 && clk_cycles - next < RISE_HISTORY - 2 && rise_ns[(next - 1) % RISE_HISTORY] > register_edge) begin
      next--;
    end
    if (rise_ns[next % RISE_HISTORY] - register_edge < EDGE_MARGIN_NS ||
        register_edge - rise_ns[(next - 1) % RISE_HISTORY] < EDGE_MARGIN_NS) begin
      return next + 3;
    end
    return next + 2;
  endfunction

  // One attempt of the controller: hold, read STATUS, stop clk if the chosen bit is clear
  // It starts just after a clk edge, where the hold changes away from both sides' sampling.
  task automatic attempt(input int drain_cycles);
    logic [31:0] status;
    int last;
    #0.04ns;
    port_hold = 1'b1;
    repeat (drain_cycles) @(posedge clk);

    // Read after an idle register port, so that the read's window is two cycles
    while ($realtime / 1ns - u_registers.finish_ns < IDLE_REGISTER_CYCLES * REGISTER_PERIOD_NS) begin
      @(negedge reg_clk);
    end
    if ($realtime / 1ns - register_fall_ns < 0.05) begin
      #0.1ns;
    end
    u_registers.read(ADDRESS_STATUS, status);
    last = window_last();
    reads++;
    if (last_offer_ns >= u_registers.request_ns) begin
      fail($sformatf("a transfer was offered at %0.3f ns, after reg_req of the STATUS read rose at %0.3f ns",
                     last_offer_ns, u_registers.request_ns));
    end
    if (status[2] === 1'b1 && status[0] === 1'b0) begin
      split_reads++;
    end
    if (status[controller_bit] === 1'b0) begin
      if (last_beat_cycle > last) begin
        beats_after_window++;
        fail($sformatf("a result beat in clk cycle %0d follows cycle %0d, the last in which the STATUS read could take bit %0d clear",
                       last_beat_cycle, last, controller_bit));
      end
      quiet_since_ns = u_registers.ack_ns;
      quiet = 1'b1;
      stop_clock();
      quiet = 1'b0;
    end
    @(posedge clk);
    #0.05ns;
    port_hold = 1'b0;
  endtask

  // Power controller
  // Mode 0 holds the ports 0 to 15 cycles after each accepted request and reads at once, so that
  // reads land on both sides of the request's last beat. Mode 1 acts at random times and
  // sometimes lets the block drain before it reads.
  task automatic controller();
    int sweep = 0;
    int accepted = accepted_at_pins;
    controller_running = 1'b1;
    while (controller_on) begin
      if (controller_mode == 0) begin
        @(posedge clk);
        #0.01ns;
        if (accepted_at_pins == accepted) begin
          continue;
        end
        accepted = accepted_at_pins;
        repeat (sweep % SWEEP_DELAYS) @(posedge clk);
        sweep++;
        attempt(0);
      end else begin
        repeat (1 + next_random() % 64) @(posedge clk);
        attempt(next_random() % 2 == 0 ? 0 : int'(next_random() % 40));
      end
    end
    controller_running = 1'b0;
  endtask

  // One pass of a case under the controller
  task automatic run_pass(input string name, input int mode);
    if (!u_traffic.load_case(name)) begin
      finish_run();
    end
    controller_mode = mode;
    phase_stops = 0;
    @(posedge clk);
    u_traffic.start_pass();
    controller_on = 1'b1;
    fork
      controller();
    join_none
    while (!u_traffic.pass_done()) begin
      @(posedge clk);
      if (u_traffic.pass_stalled) begin
        finish_run();
      end
    end
    controller_on = 1'b0;
    wait (!controller_running);
    u_traffic.end_pass();
    repeat (50) @(posedge clk);
    $display("clk cycle %0d: pass of case %s done, %0d stops of clk, %0d STATUS reads so far", clk_cycles, name,
             phase_stops, reads);
  endtask

  initial begin
    if (!$value$plusargs("controller_bit=%d", controller_bit)) begin
      controller_bit = 2;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h6A09_E667 ^ 32'(seed * 32'h27D4_EB2F);
    u_traffic.random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    u_registers.random_state = 32'h2545_F491 ^ 32'(seed * 32'hC2B2_AE35);
    $display("power rule run: the controller stops clk on STATUS bit %0d clear, seed %0d", controller_bit, seed);
    power_up();

    // One quad at a time, each with one derivative request
    u_traffic.policy = u_traffic.POLICY_SINGLE;
    u_traffic.quads_one_at_a_time = 1'b1;
    run_pass("status", 0);

    // Random gaps, ports and dropped requests
    u_traffic.policy = u_traffic.POLICY_RANDOM;
    u_traffic.quads_one_at_a_time = 1'b0;
    u_traffic.setup_gap_percent = 25;
    u_traffic.quad_gap_percent = 25;
    u_traffic.vary_gap_percent = 25;
    u_traffic.drop_percent = 10;
    u_traffic.drops_to_inject = 40;
    run_pass("mixed", 1);

    // One quad at a time again, with clk slower than reg_clk
    u_traffic.policy = u_traffic.POLICY_SINGLE;
    u_traffic.quads_one_at_a_time = 1'b1;
    u_traffic.setup_gap_percent = 0;
    u_traffic.quad_gap_percent = 0;
    u_traffic.vary_gap_percent = 0;
    u_traffic.drop_percent = 0;
    clk_period_ps = SLOW_CLK_PERIOD_PS;
    run_pass("status", 0);

    if (stops < STOPS_MIN) begin
      fail($sformatf("only %0d stops of clk, fewer than %0d", stops, STOPS_MIN));
    end
    if (split_reads < SPLIT_READS_MIN) begin
      fail($sformatf("only %0d STATUS reads with bit 0 clear and bit 2 set, fewer than %0d", split_reads,
                     SPLIT_READS_MIN));
    end
    finish_run();
  end

endmodule
