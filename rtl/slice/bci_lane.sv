// FP32 lane
module bci_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a0,
  input  logic [31:0] in_d1,
  input  logic [31:0] in_d2,
  input  logic [31:0] in_b1,
  input  logic [31:0] in_b2,
  output logic        out_valid,
  output logic [31:0] out_value
);

  import bci_pkg::*;

  // products
  logic [31:0] product1;
  logic [31:0] product2;

  bci_fp32_mul u_product1 (
    .clk     (clk),
    .a       (in_b1),
    .b       (in_d1),
    .product (product1)
  );

  bci_fp32_mul u_product2 (
    .clk     (clk),
    .a       (in_b2),
    .b       (in_d2),
    .product (product2)
  );

  // delay a0 to meet the first product
  logic [31:0] a0_delay [MUL_LATENCY];

  always_ff @(posedge clk) begin
    a0_delay[0] <= in_a0;
    for (int stage = 1; stage < MUL_LATENCY; stage++) begin
      a0_delay[stage] <= a0_delay[stage - 1];
    end
  end

  // first sum
  logic [31:0] partial;

  bci_fp32_add u_partial (
    .clk (clk),
    .a   (a0_delay[MUL_LATENCY - 1]),
    .b   (product1),
    .sum (partial)
  );

  // delay the second product to meet the first sum
  logic [31:0] product2_delay [ADD_LATENCY];

  always_ff @(posedge clk) begin
    product2_delay[0] <= product2;
    for (int stage = 1; stage < ADD_LATENCY; stage++) begin
      product2_delay[stage] <= product2_delay[stage - 1];
    end
  end

  // second sum
  bci_fp32_add u_value (
    .clk (clk),
    .a   (partial),
    .b   (product2_delay[ADD_LATENCY - 1]),
    .sum (out_value)
  );

  // valid pipeline
  logic [LANE_STAGES-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LANE_STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LANE_STAGES-1];

endmodule
