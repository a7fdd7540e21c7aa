// Reciprocal unit testbench
module bci_reciprocal_tb;
  import bci_pkg::*;

  localparam int SIGNIFICAND_COUNT = 1 << 23;
  localparam int RANDOM_COUNT = 1 << 20;
  localparam int REPORTED_FAILURES = 10;

  logic        clk;
  logic        start;
  logic [31:0] a;
  logic        a_valid;
  logic [31:0] reciprocal;

  bci_reciprocal dut (
    .clk        (clk),
    .a          (a),
    .reciprocal (reciprocal)
  );

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  // Return whether result is rcp(operand). A finite operand with a nonzero fraction has
  // 1/m in (1/2, 1), and the rounded significand stays below 2^24, so the result exponent is
  // fixed and the significand q is correct exactly when 2^47/m lies strictly between
  // q - 1/2 and q + 1/2 (a tie cannot occur). Both bounds are compared in 64-bit integers.
  function automatic bit is_reciprocal(logic [31:0] operand, logic [31:0] result);
    logic            sign;
    logic [7:0]      exponent;
    logic [22:0]     fraction;
    longint unsigned mantissa;
    longint unsigned quotient;
    longint unsigned dividend;
    sign = operand[31];
    exponent = operand[30:23];
    fraction = operand[22:0];

    if (exponent == 8'hFF && fraction != '0) begin
      return result == 32'h7FC0_0000;
    end
    if (exponent == 8'hFF) begin
      return result == {sign, 31'd0};
    end
    if (exponent == 8'h00) begin
      return result == {sign, 8'hFF, 23'd0};
    end
    if (fraction == '0) begin
      if (exponent == 8'hFE) begin
        return result == {sign, 31'd0};
      end
      return result == {sign, 8'd254 - exponent, 23'd0};
    end
    if (exponent >= 8'd253) begin
      return result == {sign, 31'd0};
    end

    if (result[31:23] != {sign, 8'd253 - exponent}) begin
      return 1'b0;
    end
    mantissa = {40'd0, 1'b1, fraction};
    quotient = {40'd0, 1'b1, result[22:0]};
    dividend = 64'd1 << 48;
    return mantissa * (2 * quotient - 1) < dividend && dividend < mantissa * (2 * quotient + 1);
  endfunction

  // Check each result against the operand that entered RCP_LATENCY cycles earlier, and
  // against its known word where one is given.
  logic [31:0] operand_pipe [RCP_LATENCY];
  logic        valid_pipe [RCP_LATENCY];
  logic        known_pipe [RCP_LATENCY];
  logic [31:0] known_result_pipe [RCP_LATENCY];
  logic        a_known;
  logic [31:0] a_known_result;
  int          passed;
  int          failed;
  int          rejected;

  always @(posedge clk) begin
    operand_pipe[0] <= a;
    valid_pipe[0] <= a_valid && !start;
    known_pipe[0] <= a_known;
    known_result_pipe[0] <= a_known_result;
    for (int stage = 1; stage < RCP_LATENCY; stage++) begin
      operand_pipe[stage] <= operand_pipe[stage - 1];
      valid_pipe[stage] <= valid_pipe[stage - 1];
      known_pipe[stage] <= known_pipe[stage - 1];
      known_result_pipe[stage] <= known_result_pipe[stage - 1];
    end
  end

  always @(negedge clk) begin
    logic [31:0] operand;
    logic        correct;
    operand = operand_pipe[RCP_LATENCY - 1];
    correct = is_reciprocal(operand, reciprocal);
    if (known_pipe[RCP_LATENCY - 1] && reciprocal != known_result_pipe[RCP_LATENCY - 1]) begin
      correct = 1'b0;
    end
    if (valid_pipe[RCP_LATENCY - 1] && !start) begin
      if (correct) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        if (failed < REPORTED_FAILURES) begin
          $display("FAIL rcp(%08h) gave %08h", operand, reciprocal);
        end
      end
    end
  end

  // present one operand per cycle, changed at the falling edge
  task automatic apply(logic [31:0] operand);
    @(negedge clk);
    a = operand;
    a_valid = 1'b1;
    a_known = 1'b0;
  endtask

  task automatic apply_known(logic [31:0] operand, logic [31:0] result);
    @(negedge clk);
    a = operand;
    a_valid = 1'b1;
    a_known = 1'b1;
    a_known_result = result;
  endtask

  // xorshift32 for repeatable operands
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Known words, checked against the word itself so that is_reciprocal is checked too.
  typedef struct packed {
    logic [31:0] operand;
    logic [31:0] result;
  } known_case_t;

  localparam known_case_t KNOWN_CASES [18] = '{
    '{32'h3F80_0000, 32'h3F80_0000},  // 1 gives 1
    '{32'h4000_0000, 32'h3F00_0000},  // 2 gives 0.5
    '{32'h4040_0000, 32'h3EAA_AAAB},  // 3 rounds up
    '{32'hC0A0_0000, 32'hBE4C_CCCD},  // -5 rounds up
    '{32'h40E0_0000, 32'h3E12_4925},  // 7 rounds up
    '{32'h3FFF_FFFF, 32'h3F00_0001},  // largest significand
    '{32'h3F80_0001, 32'h3F7F_FFFE},  // smallest fraction
    '{32'h0080_0000, 32'h7E80_0000},  // 2^-126 gives 2^126
    '{32'h7E80_0000, 32'h0080_0000},  // 2^126 gives 2^-126
    '{32'h7E80_0001, 32'h0000_0000},  // just above 2^126 flushes
    '{32'h7F00_0000, 32'h0000_0000},  // 2^127 flushes
    '{32'hFF7F_FFFF, 32'h8000_0000},  // largest negative flushes to -0
    '{32'h0000_0001, 32'h7F80_0000},  // denormal reads as +0
    '{32'h8000_0000, 32'hFF80_0000},  // -0 gives -inf
    '{32'h7F80_0000, 32'h0000_0000},  // +inf gives +0
    '{32'hFF80_0000, 32'h8000_0000},  // -inf gives -0
    '{32'h7F80_0001, 32'h7FC0_0000},  // signalling NaN
    '{32'hFFFF_FFFF, 32'h7FC0_0000}   // negative NaN
  };

  logic [31:0] random_state;

  initial begin
    start = 1'b1;
    a = '0;
    a_valid = 1'b0;
    a_known = 1'b0;
    a_known_result = '0;
    passed = 0;
    failed = 0;
    rejected = 0;
    random_state = 32'h2545_F491;
    $display("bci_reciprocal_tb: latency %0d cycles", RCP_LATENCY);

    // flush the check pipeline
    repeat (RCP_LATENCY) @(negedge clk);
    start = 1'b0;

    // confirm that the checker accepts the known words, then run them
    foreach (KNOWN_CASES[index]) begin
      if (!is_reciprocal(KNOWN_CASES[index].operand, KNOWN_CASES[index].result)) begin
        rejected++;
        $display("FAIL checker rejects rcp(%08h) = %08h", KNOWN_CASES[index].operand,
                 KNOWN_CASES[index].result);
      end
    end
    foreach (KNOWN_CASES[index]) begin
      apply_known(KNOWN_CASES[index].operand, KNOWN_CASES[index].result);
    end
    $display("known words: %0d", $size(KNOWN_CASES));

    // sweep every significand at one exponent
    for (int fraction = 0; fraction < SIGNIFICAND_COUNT; fraction++) begin
      apply({fraction[0] ^ fraction[11], 8'd127, fraction[22:0]});
      if ((fraction + 1) % (1 << 20) == 0) begin
        $display("significand sweep: %0d of %0d", fraction + 1, SIGNIFICAND_COUNT);
      end
    end

    // sweep every exponent and sign over chosen and random fractions
    for (int exponent = 0; exponent < 256; exponent++) begin
      for (int sign = 0; sign < 2; sign++) begin
        apply({sign[0], exponent[7:0], 23'h00_0000});
        apply({sign[0], exponent[7:0], 23'h00_0001});
        apply({sign[0], exponent[7:0], 23'h00_0002});
        apply({sign[0], exponent[7:0], 23'h3F_FFFF});
        apply({sign[0], exponent[7:0], 23'h40_0000});
        apply({sign[0], exponent[7:0], 23'h55_5555});
        apply({sign[0], exponent[7:0], 23'h7F_FFFE});
        apply({sign[0], exponent[7:0], 23'h7F_FFFF});
        for (int draw = 0; draw < 16; draw++) begin
          random_state = next_random(random_state);
          apply({sign[0], exponent[7:0], random_state[22:0]});
        end
      end
    end
    $display("exponent sweep: 256 exponents, both signs");

    // random words
    for (int draw = 0; draw < RANDOM_COUNT; draw++) begin
      random_state = next_random(random_state);
      apply(random_state);
    end
    $display("random words: %0d", RANDOM_COUNT);

    // drain the pipeline
    @(negedge clk);
    a_valid = 1'b0;
    repeat (RCP_LATENCY + 1) @(negedge clk);

    failed += rejected;
    $display("bci_reciprocal_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bci_reciprocal_tb failed");
    end
    $finish;
  end

endmodule
