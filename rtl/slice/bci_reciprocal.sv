// FP32 reciprocal
module bci_reciprocal (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] reciprocal
);

  // The seed approximates 2^39/M, for the 24-bit significand M, by one line on each 1/64 of
  // the significand. A line is the chord of its segment, lowered by half its peak error and
  // by half a step of the slope operand, and rounded down. Every seed lies in [2^15, 2^16),
  // so the tables and the seed hold only the 15 bits below the leading one.
  function automatic logic [14:0] seed_base(int segment);
    longint start;
    longint finish;
    start = 64 + longint'(segment);
    finish = start + 1;
    return 15'(((64'd1 << 22) * finish * (start + finish) - (64'd1 << 13) * (start + finish)
                - (64'd1 << 20)) / (start * finish * (start + finish)));
  endfunction

  function automatic logic [8:0] seed_slope(int segment);
    longint start;
    longint finish;
    start = 64 + longint'(segment);
    finish = start + 1;
    return 9'(((64'd1 << 21) + start * finish / 2) / (start * finish));
  endfunction

  logic [14:0] base_table [64];
  logic [8:0]  slope_table [64];

  for (genvar segment = 0; segment < 64; segment++) begin : g_seed_table
    assign base_table[segment] = seed_base(segment);
    assign slope_table[segment] = seed_slope(segment);
  end

  // stage 1, seed and result class

  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [5:0]  segment;
  logic [7:0]  step;
  logic [9:0]  seed_decrement;
  logic [14:0] seed;
  logic        power_of_two;
  logic        result_sign;
  logic [7:0]  result_exponent;
  logic        use_quotient;
  logic        quiet;

  assign exponent = a[30:23];
  assign fraction = a[22:0];
  assign segment = fraction[22:17];
  assign step = fraction[16:9];

  // evaluate the segment's line
  assign seed_decrement = 10'((17'(slope_table[segment]) * 17'(step)) >> 7);
  assign seed = base_table[segment] - 15'(seed_decrement);

  // classify the operand
  assign power_of_two = fraction == '0;

  always_comb begin
    result_sign = a[31];
    result_exponent = '0;
    use_quotient = 1'b0;
    quiet = 1'b0;
    if (exponent == 8'hFF) begin
      if (!power_of_two) begin
        result_sign = 1'b0;
        result_exponent = 8'hFF;
        quiet = 1'b1;
      end
    end else if (exponent == 8'h00) begin
      result_exponent = 8'hFF;
    end else if (power_of_two) begin
      result_exponent = 8'd254 - exponent;
    end else if (exponent < 8'd253) begin
      result_exponent = 8'd253 - exponent;
      use_quotient = 1'b1;
    end
  end

  logic [22:0] stage1_fraction;
  logic [14:0] stage1_seed;
  logic        stage1_sign;
  logic [7:0]  stage1_exponent;
  logic        stage1_use_quotient;
  logic        stage1_quiet;

  always_ff @(posedge clk) begin
    stage1_fraction <= fraction;
    stage1_seed <= seed;
    stage1_sign <= result_sign;
    stage1_exponent <= result_exponent;
    stage1_use_quotient <= use_quotient;
    stage1_quiet <= quiet;
  end

  // stage 2, seed product

  // The error 2^39 - M * seed lies within 2^26, so only the low 27 bits of M * seed are
  // formed and registered.
  logic [26:0] seed_product;

  assign seed_product = 27'({1'b1, stage1_fraction}) * 27'({1'b1, stage1_seed});

  logic [22:0] stage2_fraction;
  logic [14:0] stage2_seed;
  logic [26:0] stage2_product;
  logic        stage2_sign;
  logic [7:0]  stage2_exponent;
  logic        stage2_use_quotient;
  logic        stage2_quiet;

  always_ff @(posedge clk) begin
    stage2_fraction <= stage1_fraction;
    stage2_seed <= stage1_seed;
    stage2_product <= seed_product;
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_use_quotient <= stage1_use_quotient;
    stage2_quiet <= stage1_quiet;
  end

  // stage 3, seed correction

  // The upper 14 product bits, inverted, give the seed error less up to one unit of their
  // last bit. The correction is error * seed / 2^31, rounded down after an offset that
  // allows for that unit. The estimate 2^8 * seed + correction then lies between 1.5 below
  // and 0.5 above 2^47/M for every significand, which is the range that one remainder in
  // stage 4 can round.
  localparam logic signed [25:0] CORRECTION_OFFSET = 26'sd3072;

  logic [13:0]        seed_error;
  logic signed [25:0] error_product;
  logic [11:0]        correction;

  assign seed_error = ~stage2_product[26:13];
  assign error_product = 26'($signed(seed_error)) * 26'($signed({2'b01, stage2_seed[14:4]}));
  assign correction = 12'((error_product + CORRECTION_OFFSET) >>> 14);

  logic [22:0] stage3_fraction;
  logic [14:0] stage3_seed;
  logic [11:0] stage3_correction;
  logic [16:0] stage3_product;
  logic        stage3_sign;
  logic [7:0]  stage3_exponent;
  logic        stage3_use_quotient;
  logic        stage3_quiet;

  always_ff @(posedge clk) begin
    stage3_fraction <= stage2_fraction;
    stage3_seed <= stage2_seed;
    stage3_correction <= correction;
    stage3_product <= stage2_product[16:0];
    stage3_sign <= stage2_sign;
    stage3_exponent <= stage2_exponent;
    stage3_use_quotient <= stage2_use_quotient;
    stage3_quiet <= stage2_quiet;
  end

  // stage 4, rounding and result

  // With the estimate n = 2^8 * seed + correction, the remainder at the rounding midpoint,
  // 2^48 - M * (2n + 1), lies within 2^25 and is never zero. Its negation modulo 2^26 is
  // 2^9 * (M * seed mod 2^17) + M * (2 * correction + 1), so bit 25 of that sum is set
  // exactly when the quotient rounds up.
  logic signed [25:0] midpoint_product;
  logic               round_up;
  logic [22:0]        estimate;
  logic [22:0]        estimate_next;
  logic [22:0]        quotient;
  logic [22:0]        mantissa;

  assign midpoint_product = 26'($signed({1'b0, 1'b1, stage3_fraction}))
                          * 26'($signed({stage3_correction, 1'b1}));
  assign round_up = 1'(({stage3_product, 9'd0} + midpoint_product) >> 25);

  // select the rounded significand
  assign estimate = {stage3_seed, 8'd0} + 23'($signed(stage3_correction));
  assign estimate_next = estimate + 23'd1;
  assign quotient = round_up ? estimate_next : estimate;
  assign mantissa = stage3_use_quotient ? quotient : {stage3_quiet, 22'd0};

  always_ff @(posedge clk) begin
    reciprocal <= {stage3_sign, stage3_exponent, mantissa};
  end

endmodule
