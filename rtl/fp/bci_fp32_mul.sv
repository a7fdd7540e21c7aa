// FP32 multiplier
module bci_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  import bci_pkg::*;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // classify operands
  logic zero_a;
  logic zero_b;
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;

  assign zero_a = a[30:23] == 8'h00;
  assign zero_b = b[30:23] == 8'h00;
  assign infinite_a = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign infinite_b = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // decide special results
  logic       sign;
  logic       special_nan;
  logic       special_infinite;
  logic       special_zero;

  assign sign = a[31] ^ b[31];
  assign special_nan = nan_a | nan_b | (zero_a & infinite_b) | (infinite_a & zero_b);
  assign special_infinite = infinite_a | infinite_b;
  assign special_zero = zero_a | zero_b;

  // add biased exponents
  logic signed [9:0] exponent_base;

  assign exponent_base = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;

  // form partial products on the two halves of b
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [35:0] partial_low;
  logic [35:0] partial_high;

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign partial_low = significand_a * significand_b[11:0];
  assign partial_high = significand_a * significand_b[23:12];

  // stage register, present at a latency of two
  logic              sign_q;
  logic              special_nan_q;
  logic              special_infinite_q;
  logic              special_zero_q;
  logic signed [9:0] exponent_base_q;
  logic [35:0]       partial_high_q;
  logic [23:0]       partial_middle_q;
  logic              partial_sticky_q;

  if (MUL_LATENCY == 2) begin : g_stage
    always_ff @(posedge clk) begin
      sign_q <= sign;
      special_nan_q <= special_nan;
      special_infinite_q <= special_infinite;
      special_zero_q <= special_zero;
      exponent_base_q <= exponent_base;
      partial_high_q <= partial_high;
      partial_middle_q <= partial_low[35:12];
      partial_sticky_q <= |partial_low[11:0];
    end
  end else begin : g_direct
    assign sign_q = sign;
    assign special_nan_q = special_nan;
    assign special_infinite_q = special_infinite;
    assign special_zero_q = special_zero;
    assign exponent_base_q = exponent_base;
    assign partial_high_q = partial_high;
    assign partial_middle_q = partial_low[35:12];
    assign partial_sticky_q = |partial_low[11:0];
  end

  // sum partial products, bits 47:12 of the full product
  logic [35:0] upper;

  assign upper = partial_high_q + {12'd0, partial_middle_q};

  // Round both alignments in parallel, so the product's top bit only picks one at the end.
  // Bit 23 of the low alignment's sum is the carry into the leading one. The high alignment
  // never carries, since a product of two significands is at most 2^48 - 2^25 + 1.
  logic        sticky_high;
  logic        sticky_low;
  logic        round_high;
  logic        round_low;
  logic [22:0] rounded_high;
  logic [23:0] rounded_low;

  assign sticky_low = (|upper[9:0]) | partial_sticky_q;
  assign sticky_high = upper[10] | sticky_low;
  assign round_high = upper[11] & (sticky_high | upper[12]);
  assign round_low = upper[10] & (sticky_low | upper[11]);
  assign rounded_high = upper[34:12] + {22'd0, round_high};
  assign rounded_low = {1'b0, upper[33:11]} + {23'd0, round_low};

  // exponent field and range of each alignment
  logic       carry_low;
  logic [7:0] exponent_high;
  logic [7:0] exponent_low;
  logic       overflow_high;
  logic       overflow_low;
  logic       underflow_high;
  logic       underflow_low;

  assign carry_low = rounded_low[23];
  assign exponent_high = exponent_base_q[7:0] + 8'd1;
  assign exponent_low = exponent_base_q[7:0] + {7'd0, carry_low};
  assign overflow_high = exponent_base_q >= 10'sd254;
  assign overflow_low = (exponent_base_q >= 10'sd255) | ((exponent_base_q == 10'sd254) & carry_low);
  assign underflow_high = exponent_base_q <= -10'sd1;
  assign underflow_low = (exponent_base_q <= -10'sd1) | ((exponent_base_q == 10'sd0) & !carry_low);

  // select the alignment, saturate, flush and pack
  logic [31:0] result;

  always_comb begin
    if (special_nan_q) begin
      result = QUIET_NAN;
    end else if (special_infinite_q || (upper[35] ? overflow_high : overflow_low)) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (special_zero_q || (upper[35] ? underflow_high : underflow_low)) begin
      result = {sign_q, 31'd0};
    end else if (upper[35]) begin
      result = {sign_q, exponent_high, rounded_high};
    end else begin
      result = {sign_q, exponent_low, rounded_low[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
