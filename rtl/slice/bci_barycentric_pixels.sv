// Plane evaluation at pixels 1 to 3
module bci_barycentric_pixels (
  input  logic        clk,
  input  logic        load_pair,
  input  logic        load_base,
  input  logic        load_b,
  input  logic        load_ab,
  input  logic        send_base,
  input  logic [31:0] plane_a,
  input  logic [31:0] plane_b,
  input  logic [31:0] plane_b_late,
  input  logic [31:0] base,
  output logic [31:0] value
);

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] sum;

  // Operand a holds B for A+B, then v0 for the three pixel sums
  always_ff @(posedge clk) begin
    if (load_pair) begin
      operand_a <= plane_b;
    end else if (load_base) begin
      operand_a <= base;
    end
  end

  // Operand b holds A for A+B and v1, then B for v2, then A+B for v3
  always_ff @(posedge clk) begin
    if (load_pair) begin
      operand_b <= plane_a;
    end else if (load_b) begin
      operand_b <= plane_b_late;
    end else if (load_ab) begin
      operand_b <= sum;
    end
  end

  bci_fp32_add u_add (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .sum (sum)
  );

  // Stream v0 from the held operand, then v1 to v3 from the adder
  always_ff @(posedge clk) begin
    if (send_base) begin
      value <= operand_a;
    end else begin
      value <= sum;
    end
  end

endmodule
