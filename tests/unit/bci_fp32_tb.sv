// FP32 arithmetic unit testbench
module bci_fp32_tb;
  import bci_pkg::*;

  localparam int MAX_CASES = 1 << 17;
  localparam int REPORTED_ERRORS = 10;
  localparam int PROGRESS_INTERVAL = 10000;
  localparam int RESET_RUN = 200;
  localparam int RESET_AT = 100;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  // cases
  logic [31:0]  case_sizes [3];
  logic [95:0]  mul_cases [MAX_CASES];
  logic [95:0]  add_cases [MAX_CASES];
  logic [191:0] lane_cases [MAX_CASES];
  int           mul_count;
  int           add_count;
  int           lane_count;

  // units under test
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic        lane_valid;
  logic [31:0] lane_a0;
  logic [31:0] lane_d1;
  logic [31:0] lane_d2;
  logic [31:0] lane_b1;
  logic [31:0] lane_b2;
  logic        lane_out_valid;
  logic [31:0] lane_out_value;

  bci_fp32_mul dut_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  bci_fp32_add dut_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  bci_lane dut_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_valid),
    .in_a0     (lane_a0),
    .in_d1     (lane_d1),
    .in_d2     (lane_d2),
    .in_b1     (lane_b1),
    .in_b2     (lane_b2),
    .out_valid (lane_out_valid),
    .out_value (lane_out_value)
  );

  // Track the case in each pipeline stage. The lane's copy clears on reset, as its valid bits do.
  int mul_index;
  int add_index;
  int lane_index;
  int mul_pipe [MUL_LATENCY] = '{default: -1};
  int add_pipe [ADD_LATENCY] = '{default: -1};
  int lane_pipe [LANE_STAGES] = '{default: -1};

  always @(posedge clk) begin
    mul_pipe[0] <= mul_index;
    add_pipe[0] <= add_index;
    lane_pipe[0] <= (rst_n && lane_valid) ? lane_index : -1;
    for (int stage = 1; stage < MUL_LATENCY; stage++) begin
      mul_pipe[stage] <= mul_pipe[stage - 1];
    end
    for (int stage = 1; stage < ADD_LATENCY; stage++) begin
      add_pipe[stage] <= add_pipe[stage - 1];
    end
    for (int stage = 1; stage < LANE_STAGES; stage++) begin
      lane_pipe[stage] <= rst_n ? lane_pipe[stage - 1] : -1;
    end
  end

  // check every output at the falling edge
  int errors;
  int mul_checked;
  int add_checked;
  int lane_checked;
  int lane_checked_after_reset;
  bit after_reset;

  task automatic report(string what, int index, logic [31:0] seen, logic [31:0] wanted);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR: %s case %0d gave %08h, expected %08h", what, index, seen, wanted);
    end
  endtask

  task automatic check_outputs();
    int mul_case;
    int add_case;
    int lane_case;
    mul_case = mul_pipe[MUL_LATENCY - 1];
    add_case = add_pipe[ADD_LATENCY - 1];
    lane_case = lane_pipe[LANE_STAGES - 1];

    // multiplier
    if (mul_case >= 0) begin
      mul_checked++;
      if (mul_product !== mul_cases[mul_case][31:0]) begin
        report("mul", mul_case, mul_product, mul_cases[mul_case][31:0]);
      end
    end

    // adder
    if (add_case >= 0) begin
      add_checked++;
      if (add_sum !== add_cases[add_case][31:0]) begin
        report("add", add_case, add_sum, add_cases[add_case][31:0]);
      end
    end

    // lane
    if (lane_out_valid !== (lane_case >= 0)) begin
      report("lane out_valid", lane_case, 32'(lane_out_valid), 32'(lane_case >= 0));
    end else if (lane_case >= 0) begin
      lane_checked++;
      if (after_reset) begin
        lane_checked_after_reset++;
      end
      if (lane_out_value !== lane_cases[lane_case][31:0]) begin
        report("lane", lane_case, lane_out_value, lane_cases[lane_case][31:0]);
      end
    end
  endtask

  always @(negedge clk) begin
    check_outputs();
  end

  // present one case per cycle, changed at the falling edge
  task automatic present_mul(int index);
    mul_index = index;
    {mul_a, mul_b} = (index >= 0) ? mul_cases[index][95:32] : 64'd0;
  endtask

  task automatic present_add(int index);
    add_index = index;
    {add_a, add_b} = (index >= 0) ? add_cases[index][95:32] : 64'd0;
  endtask

  task automatic present_lane(int index);
    lane_index = index;
    lane_valid = index >= 0;
    if (index >= 0) begin
      {lane_a0, lane_d1, lane_d2, lane_b1, lane_b2} = lane_cases[index][191:32];
    end else begin
      {lane_a0, lane_d1, lane_d2} = {$urandom, $urandom, $urandom};
      {lane_b1, lane_b2} = {$urandom, $urandom};
    end
  endtask

  task automatic drain();
    repeat (LANE_STAGES + 2) begin
      @(negedge clk);
      present_mul(-1);
      present_add(-1);
      present_lane(-1);
    end
  endtask

  initial begin
    string folder;
    int    cycle;
    int    next_mul;
    int    next_add;
    int    next_lane;
    int    lane_dropped;

    // read the cases
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/fp32";
    end
    // Fill with all-ones words first, so that a short file fails instead of reading as zeros.
    case_sizes = '{default: '1};
    for (int index = 0; index < MAX_CASES; index++) begin
      mul_cases[index] = '1;
      add_cases[index] = '1;
      lane_cases[index] = '1;
    end
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    mul_count = int'(case_sizes[0]);
    add_count = int'(case_sizes[1]);
    lane_count = int'(case_sizes[2]);
    if (mul_count <= 0 || add_count <= 0 || lane_count <= RESET_RUN
        || mul_count > MAX_CASES || add_count > MAX_CASES || lane_count > MAX_CASES) begin
      $fatal(1, "FAIL: cannot read the case sizes in %s", folder);
    end
    $readmemh({folder, "/mul.hex"}, mul_cases, 0, mul_count - 1);
    $readmemh({folder, "/add.hex"}, add_cases, 0, add_count - 1);
    $readmemh({folder, "/lane.hex"}, lane_cases, 0, lane_count - 1);
    if (mul_cases[mul_count - 1] === '1 || add_cases[add_count - 1] === '1
        || lane_cases[lane_count - 1] === '1) begin
      $fatal(1, "FAIL: a case file in %s is missing or short", folder);
    end
    $display("read %0d mul, %0d add and %0d lane cases from %s", mul_count, add_count, lane_count,
             folder);
    $display("latencies: mul %0d, add %0d, lane %0d cycles", MUL_LATENCY, ADD_LATENCY, LANE_STAGES);

    // Hold reset with random lane inputs, which must never come out.
    $display("phase 1: reset with lane inputs presented");
    rst_n = 1'b0;
    present_mul(-1);
    present_add(-1);
    present_lane(-1);
    repeat (LANE_STAGES + 2) begin
      @(negedge clk);
      present_lane(0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    present_lane(-1);

    // Run every case, the lane back to back for its first half and with random gaps after.
    $display("phase 2: every case, one per cycle");
    next_mul = 0;
    next_add = 0;
    next_lane = 0;
    cycle = 0;
    while (next_mul < mul_count || next_add < add_count || next_lane < lane_count) begin
      @(negedge clk);
      present_mul(next_mul < mul_count ? next_mul : -1);
      present_add(next_add < add_count ? next_add : -1);
      if (next_lane < lane_count && (next_lane < lane_count / 2 || $urandom_range(3) != 0)) begin
        present_lane(next_lane);
        next_lane++;
      end else begin
        present_lane(-1);
      end
      next_mul++;
      next_add++;
      cycle++;
      if (cycle % PROGRESS_INTERVAL == 0) begin
        $display("cycle %0d: mul %0d, add %0d, lane %0d checked, %0d errors", cycle, mul_checked,
                 add_checked, lane_checked, errors);
      end
    end
    drain();

    // Assert the lane reset for one cycle in mid-traffic and present the next case at once.
    // The reset drops the case presented with it and the LANE_STAGES - 1 cases in flight.
    $display("phase 3: lane reset in mid-traffic");
    for (int index = 0; index < RESET_RUN; index++) begin
      @(negedge clk);
      rst_n = index != RESET_AT;
      present_lane(index);
      after_reset = index > RESET_AT;
    end
    drain();
    lane_dropped = LANE_STAGES;

    // results
    if (mul_checked != mul_count || add_checked != add_count) begin
      $display("ERROR: %0d mul and %0d add results checked, expected %0d and %0d", mul_checked,
               add_checked, mul_count, add_count);
      errors++;
    end
    if (lane_checked != lane_count + RESET_RUN - lane_dropped) begin
      $display("ERROR: %0d lane results checked, expected %0d", lane_checked,
               lane_count + RESET_RUN - lane_dropped);
      errors++;
    end
    if (lane_checked_after_reset != RESET_RUN - RESET_AT - 1) begin
      $display("ERROR: %0d lane results after the reset, expected %0d", lane_checked_after_reset,
               RESET_RUN - RESET_AT - 1);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors (mul %0d, add %0d, lane %0d checked)", errors, mul_checked,
             add_checked, lane_checked);
    end
    $display("PASS: mul %0d, add %0d, lane %0d results checked", mul_checked, add_checked,
             lane_checked);
    $finish;
  end

endmodule
