// FP32 adder
module bci_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Count leading zeros as a tree of pairs, so that the count bits arrive from the top down.
  function automatic logic [4:0] leading_zeros(logic [31:0] value);
    logic       found [5][16];
    logic [4:0] count [5][16];
    for (int group = 0; group < 16; group++) begin
      found[0][group] = |value[2 * group +: 2];
      count[0][group] = {4'd0, !value[2 * group + 1]};
    end
    for (int level = 1; level < 5; level++) begin
      for (int group = 0; group < (16 >> level); group++) begin
        found[level][group] = found[level - 1][2 * group + 1] | found[level - 1][2 * group];
        if (found[level - 1][2 * group + 1]) begin
          count[level][group] = count[level - 1][2 * group + 1];
        end else begin
          count[level][group] = count[level - 1][2 * group] | 5'(1 << level);
        end
      end
    end
    return count[4][0];
  endfunction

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
  logic subtract;
  logic special_nan;
  logic special_infinite;
  logic exact_zero;
  logic zero_sign;

  assign subtract = a[31] ^ b[31];
  assign special_nan = nan_a | nan_b | (infinite_a & infinite_b & subtract);
  assign special_infinite = infinite_a | infinite_b;
  assign exact_zero = (zero_a & zero_b) | (subtract & (a[30:0] == b[30:0]));
  assign zero_sign = a[31] & b[31];

  // order operands by magnitude
  // A denormal compares below every normal, and its significand below is read as zero.
  logic        a_larger;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_big;
  logic [23:0] significand_small;
  logic [7:0]  exponent_big;
  logic        sign_big;

  assign a_larger = a[30:0] >= b[30:0];
  assign significand_a = {!zero_a, a[22:0] & {23{!zero_a}}};
  assign significand_b = {!zero_b, b[22:0] & {23{!zero_b}}};
  assign significand_big = a_larger ? significand_a : significand_b;
  assign significand_small = a_larger ? significand_b : significand_a;
  assign exponent_big = a_larger ? a[30:23] : b[30:23];
  assign sign_big = a_larger ? a[31] : b[31];

  // Form both shift amounts, capped at 26, while the magnitudes are compared.
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [4:0] shift_ab;
  logic [4:0] shift_ba;
  logic [4:0] shift;

  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];
  assign shift_ab = (difference_ab > 8'd26) ? 5'd26 : difference_ab[4:0];
  assign shift_ba = (difference_ba > 8'd26) ? 5'd26 : difference_ba[4:0];
  assign shift = a_larger ? shift_ab : shift_ba;

  // count trailing zeros of both significands, 24 for a zero
  logic [23:0] reversed_a;
  logic [23:0] reversed_b;
  logic [4:0]  trailing_a;
  logic [4:0]  trailing_b;
  logic [4:0]  trailing_small;

  assign reversed_a = {<<{significand_a}};
  assign reversed_b = {<<{significand_b}};
  assign trailing_a = leading_zeros({reversed_a, 8'hFF});
  assign trailing_b = leading_zeros({reversed_b, 8'hFF});

  assign trailing_small = a_larger ? trailing_b : trailing_a;

  // Align the smaller operand with guard and round bits. The sticky bit is set when a one
  // is shifted out, that is when the shift passes the trailing zeros and both extra bits.
  // A subtraction stores the complement, so the next stage adds with a carry in.
  logic [25:0] kept;
  logic        sticky;
  logic [26:0] aligned;

  assign kept = {significand_small, 2'b00} >> shift;
  assign sticky = ({1'b0, trailing_small} + 6'd2) < {1'b0, shift};
  assign aligned = {kept, sticky} ^ {27{subtract}};

  // stage register
  logic        special_nan_q;
  logic        special_infinite_q;
  logic        exact_zero_q;
  logic        zero_sign_q;
  logic        sign_q;
  logic        subtract_q;
  logic [7:0]  exponent_q;
  logic [23:0] significand_big_q;
  logic [26:0] aligned_q;

  always_ff @(posedge clk) begin
    special_nan_q <= special_nan;
    special_infinite_q <= special_infinite;
    exact_zero_q <= exact_zero;
    zero_sign_q <= zero_sign;
    sign_q <= sign_big;
    subtract_q <= subtract;
    exponent_q <= exponent_big;
    significand_big_q <= significand_big;
    aligned_q <= aligned;
  end

  // add magnitudes, leading one of the larger operand at bit 26
  logic [27:0] total;

  assign total = {1'b0, significand_big_q, 3'd0} + {subtract_q, aligned_q} + {27'd0, subtract_q};

  // Round the three one-bit normalizations in parallel, the only results that need rounding.
  // A carry out of total raises the exponent by one, a leading one at bit 26 keeps it, and one
  // at bit 25 lowers it. Bit 23 of each rounded fraction is the carry into the leading one.
  logic        round_up_high;
  logic        round_up_middle;
  logic        round_up_low;
  logic [23:0] rounded_high;
  logic [23:0] rounded_middle;
  logic [23:0] rounded_low;

  assign round_up_high = total[3] & ((|total[2:0]) | total[4]);
  assign round_up_middle = total[2] & ((|total[1:0]) | total[3]);
  assign round_up_low = total[1] & (total[0] | total[2]);
  assign rounded_high = {1'b0, total[26:4]} + {23'd0, round_up_high};
  assign rounded_middle = {1'b0, total[25:3]} + {23'd0, round_up_middle};
  assign rounded_low = {1'b0, total[24:2]} + {23'd0, round_up_low};

  // select the normalization
  logic [23:0] rounded;
  logic        carry;

  always_comb begin
    if (total[27]) begin
      rounded = rounded_high;
    end else if (total[26]) begin
      rounded = rounded_middle;
    end else begin
      rounded = rounded_low;
    end
  end

  assign carry = rounded[23];

  // exponent field and range of a rounded result
  logic [7:0] exponent_rounded;
  logic       overflow_rounded;
  logic       underflow_rounded;

  always_comb begin
    if (total[27]) begin
      exponent_rounded = exponent_q + (carry ? 8'd2 : 8'd1);
      overflow_rounded = (exponent_q >= 8'd254) | ((exponent_q == 8'd253) & carry);
      underflow_rounded = 1'b0;
    end else if (total[26]) begin
      exponent_rounded = exponent_q + {7'd0, carry};
      overflow_rounded = (exponent_q == 8'd254) & carry;
      underflow_rounded = 1'b0;
    end else begin
      exponent_rounded = exponent_q - {7'd0, !carry};
      overflow_rounded = 1'b0;
      underflow_rounded = (exponent_q == 8'd1) & !carry;
    end
  end

  // Normalize a cancellation of two or more bits, which is exact. The count starts at bit 24
  // of total and is not used when total is zero.
  logic [31:0] cancel_input;
  logic [4:0]  cancel_zeros;
  logic [31:0] cancel_normalized;

  assign cancel_input = {total[24:0], 7'd0};
  assign cancel_zeros = leading_zeros(cancel_input);

  always_comb begin
    cancel_normalized = cancel_input;
    for (int level = 4; level >= 0; level--) begin
      if (cancel_zeros[level]) begin
        cancel_normalized = cancel_normalized << (1 << level);
      end
    end
  end

  // exponent field of a cancellation
  logic [7:0] exponent_cancelled;

  assign exponent_cancelled = exponent_q - 8'd2 - {3'd0, cancel_zeros};

  // A cancellation falls below 2^-126 when total has no one at bit 27 - exponent or above.
  // Test that with a mask instead of the count, which arrives late.
  logic [24:0] underflow_mask;
  logic        underflow_cancelled;

  always_comb begin
    for (int bit_index = 0; bit_index <= 24; bit_index++) begin
      underflow_mask[bit_index] = {1'b0, exponent_q} >= 9'(27 - bit_index);
    end
  end

  assign underflow_cancelled = (total[24:0] & underflow_mask) == 25'd0;

  // select, saturate, flush and pack
  logic        cancellation;
  logic [31:0] result;

  assign cancellation = total[27:25] == 3'b000;

  always_comb begin
    if (special_nan_q) begin
      result = QUIET_NAN;
    end else if (special_infinite_q || (!cancellation && overflow_rounded)) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (exact_zero_q) begin
      result = {zero_sign_q, 31'd0};
    end else if (cancellation ? underflow_cancelled : underflow_rounded) begin
      result = {sign_q, 31'd0};
    end else if (cancellation) begin
      result = {sign_q, exponent_cancelled, cancel_normalized[30:8]};
    end else begin
      result = {sign_q, exponent_rounded, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
