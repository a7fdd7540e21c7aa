// Barycentric unit
module bci_barycentric_unit
  import bci_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [2:0]             in_entry,
  input  logic [COORD_BITS-1:0]  in_column,
  input  logic [COORD_BITS-1:0]  in_row,
  input  logic [3:0]             in_coverage,
  input  logic [287:0]           in_planes,
  output logic                   pixel_valid,
  output logic [2:0]             pixel_entry,
  output logic [1:0]             pixel_index,
  output logic [31:0]            pixel_b1,
  output logic [31:0]            pixel_b2,
  output logic                   diff_valid,
  output logic [2:0]             diff_entry,
  output logic [3:0]             diff_coverage,
  output logic [31:0]            diff_dxb1,
  output logic [31:0]            diff_dyb1,
  output logic [31:0]            diff_dxb2,
  output logic [31:0]            diff_dyb2
);

  // latencies from in_valid
  localparam int BARY_PIXEL_LATENCY = 2 * MUL_LATENCY + 3 * ADD_LATENCY + RCP_LATENCY + 2;
  localparam int BARY_DIFF_LATENCY = BARY_PIXEL_LATENCY + ADD_LATENCY + 5;

  // schedule of plane 0 (1/w), planes 1 and 2 follow one and two cycles later
  localparam int BASE_START = 1 + MUL_LATENCY + ADD_LATENCY;
  localparam int BASE_READY = BASE_START + ADD_LATENCY;
  localparam int PAIR_TAP = BASE_READY - 2;
  localparam int LATE_TAP = BASE_READY;
  localparam int BASE_TAP = BASE_START - 1;

  // Clock windows, in cycles from in_valid (quad_at index), in which each group of the datapath
  // captures data of a quad. The front (centres, plane lines, plane products and v0) captures in
  // cycles 0 to LATE_TAP + 2, the last plane on b_line[LATE_TAP]; the middle (pixel sums,
  // reciprocal, b1 and b2) in BASE_READY - 1 to BARY_PIXEL_LATENCY + 2, from the first pixel
  // operand to the last pixel product; the back (differences) in BARY_PIXEL_LATENCY to
  // BARY_DIFF_LATENCY - 1, from the held pixel 0 to the last difference. Each window is one cycle
  // wider than that at each end, except the front's start, which is in_valid itself.
  localparam int FRONT_LAST = LATE_TAP + 3;
  localparam int MIDDLE_FIRST = BASE_READY - 2;
  localparam int MIDDLE_LAST = BARY_PIXEL_LATENCY + 3;
  localparam int BACK_FIRST = BARY_PIXEL_LATENCY - 1;
  localparam int BACK_LAST = BARY_DIFF_LATENCY;

  // quad fields held for the outputs
  localparam int INFO_PIXEL_STAGES = BARY_PIXEL_LATENCY / 4 + 1;
  localparam int INFO_DIFF_STAGES = (BARY_DIFF_LATENCY - BARY_PIXEL_LATENCY + 3) / 4;
  localparam int INFO_STAGES = INFO_PIXEL_STAGES + INFO_DIFF_STAGES;

  // Load the first stage within two cycles of in_valid, while the caller still holds the quad.
  function automatic int info_load(input int stage);
    if (stage == 1 && BARY_PIXEL_LATENCY - 1 < 4 * (INFO_PIXEL_STAGES - 1)) begin
      return 0;
    end
    if (stage <= INFO_PIXEL_STAGES) begin
      return BARY_PIXEL_LATENCY - 1 - 4 * (INFO_PIXEL_STAGES - stage);
    end
    return BARY_DIFF_LATENCY - 1 - 4 * (INFO_STAGES - stage);
  endfunction

  // exponent and leading fraction bits of 2 * coordinate + 0.5, exact for every coordinate
  function automatic logic [COORD_BITS+8:0] pixel_centre(input logic [COORD_BITS-1:0] coordinate);
    logic [COORD_BITS+1:0] scaled;
    logic [COORD_BITS:0] fraction;
    logic [7:0] exponent;
    int top;
    scaled = {coordinate, 2'b01};
    top = 0;
    for (int i = 1; i < COORD_BITS + 2; i++) begin
      if (scaled[i]) begin
        top = i;
      end
    end
    fraction = scaled[COORD_BITS:0] << (COORD_BITS + 1 - top);
    exponent = 8'(126 + top);
    return {exponent, fraction};
  endfunction

  logic [BARY_DIFF_LATENCY:1] quad_age;
  logic [BARY_DIFF_LATENCY:0] quad_at;
  logic [6:0]  quad_info [1:INFO_STAGES];
  logic [COORD_BITS+8:0] centre_x;
  logic [COORD_BITS+8:0] centre_y;
  logic [31:0] a_line [0:PAIR_TAP];
  logic [31:0] b_line [0:LATE_TAP];
  logic [31:0] c_line [0:BASE_TAP];
  logic [31:0] product_ax;
  logic [31:0] product_by;
  logic [31:0] plane_sum;
  logic [31:0] plane_base;
  logic [31:0] plane_value [0:2];
  logic [31:0] weight;
  logic [31:0] s_line [1:RCP_LATENCY-1];
  logic [31:0] t_line [1:RCP_LATENCY-2];
  logic [31:0] negated_b1_0;
  logic [31:0] negated_b2_0;
  logic [31:0] b2_line [1:2];
  logic        take_b1;
  logic [31:0] diff_a;
  logic [31:0] diff_b;
  logic [31:0] difference;
  logic [31:0] diff_line [1:3];
  logic        front_clk;
  logic        middle_clk;
  logic        back_clk;

  // quad timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_age <= '0;
    end else begin
      quad_age <= {quad_age[BARY_DIFF_LATENCY-1:1], in_valid};
    end
  end

  assign quad_at = {quad_age, in_valid};

  // The datapath is clocked only while a quad is in its window. Outside it, the registers of a
  // group hold, where they would load data that no output takes: every output word is read only
  // while its valid is high, and that word was captured inside its group's window.
  bci_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (|quad_at[FRONT_LAST:0]),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  bci_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (|quad_at[MIDDLE_LAST:MIDDLE_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  bci_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (|quad_at[BACK_LAST:BACK_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // The quad fields and planes are read up to two cycles after in_valid, so the caller
  // must hold them that long. The unit keeps no copy of its own.

  // entry and coverage
  always_ff @(posedge clk) begin
    if (quad_at[info_load(1)]) begin
      quad_info[1] <= {in_entry, in_coverage};
    end
  end

  for (genvar stage = 2; stage <= INFO_STAGES; stage++) begin : g_info
    always_ff @(posedge clk) begin
      if (quad_at[info_load(stage)]) begin
        quad_info[stage] <= quad_info[stage-1];
      end
    end
  end

  // Only the exponent and the leading fraction bits of each centre are registered, so
  // that the multipliers see the sign and the low fraction bits as constant zeros.
  always_ff @(posedge front_clk) begin
    centre_x <= pixel_centre(in_column);
    centre_y <= pixel_centre(in_row);
  end

  // plane words, one plane a cycle into the multipliers and on down the lines
  always_ff @(posedge front_clk) begin
    if (in_valid) begin
      a_line[0] <= in_planes[0 +: 32];
      b_line[0] <= in_planes[32 +: 32];
      c_line[0] <= in_planes[64 +: 32];
    end else if (quad_at[1]) begin
      a_line[0] <= in_planes[96 +: 32];
      b_line[0] <= in_planes[128 +: 32];
      c_line[0] <= in_planes[160 +: 32];
    end else begin
      a_line[0] <= in_planes[192 +: 32];
      b_line[0] <= in_planes[224 +: 32];
      c_line[0] <= in_planes[256 +: 32];
    end
    for (int i = 1; i <= PAIR_TAP; i++) begin
      a_line[i] <= a_line[i-1];
    end
    for (int i = 1; i <= LATE_TAP; i++) begin
      b_line[i] <= b_line[i-1];
    end
    for (int i = 1; i <= BASE_TAP; i++) begin
      c_line[i] <= c_line[i-1];
    end
  end

  // plane products and v0
  bci_fp32_mul u_mul_ax (
    .clk     (front_clk),
    .a       (a_line[0]),
    .b       ({1'b0, centre_x, {(22 - COORD_BITS){1'b0}}}),
    .product (product_ax)
  );

  bci_fp32_mul u_mul_by (
    .clk     (front_clk),
    .a       (b_line[0]),
    .b       ({1'b0, centre_y, {(22 - COORD_BITS){1'b0}}}),
    .product (product_by)
  );

  bci_fp32_add u_add_sum (
    .clk (front_clk),
    .a   (product_ax),
    .b   (product_by),
    .sum (plane_sum)
  );

  bci_fp32_add u_add_base (
    .clk (front_clk),
    .a   (plane_sum),
    .b   (c_line[BASE_TAP]),
    .sum (plane_base)
  );

  // Pixel sums of each plane, one pixel a cycle. The A+B result is taken
  // straight from the adder output as the v3 operand, which needs ADD_LATENCY = 2.
  for (genvar plane = 0; plane < 3; plane++) begin : g_plane
    bci_barycentric_pixels u_pixels (
      .clk          (middle_clk),
      .load_pair    (quad_at[BASE_READY - 1 + plane]),
      .load_base    (quad_at[BASE_READY + plane]),
      .load_b       (quad_at[BASE_READY + 1 + plane]),
      .load_ab      (quad_at[BASE_READY + 2 + plane]),
      .send_base    (quad_at[BASE_READY + ADD_LATENCY + plane]),
      .plane_a      (a_line[PAIR_TAP]),
      .plane_b      (b_line[PAIR_TAP]),
      .plane_b_late (b_line[LATE_TAP]),
      .base         (plane_base),
      .value        (plane_value[plane])
    );
  end

  // w per pixel
  bci_reciprocal u_reciprocal (
    .clk        (middle_clk),
    .a          (plane_value[0]),
    .reciprocal (weight)
  );

  // align b1/w and b2/w with w
  always_ff @(posedge middle_clk) begin
    s_line[1] <= plane_value[1];
    t_line[1] <= plane_value[2];
    for (int i = 2; i <= RCP_LATENCY - 1; i++) begin
      s_line[i] <= s_line[i-1];
    end
    for (int i = 2; i <= RCP_LATENCY - 2; i++) begin
      t_line[i] <= t_line[i-1];
    end
  end

  // b1 and b2
  bci_fp32_mul u_mul_b1 (
    .clk     (middle_clk),
    .a       (s_line[RCP_LATENCY-1]),
    .b       (weight),
    .product (pixel_b1)
  );

  bci_fp32_mul u_mul_b2 (
    .clk     (middle_clk),
    .a       (t_line[RCP_LATENCY-2]),
    .b       (weight),
    .product (pixel_b2)
  );

  // pixel outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_index <= 2'd0;
    end else begin
      pixel_valid <= |quad_at[BARY_PIXEL_LATENCY+2:BARY_PIXEL_LATENCY-1];
      pixel_index <= {quad_at[BARY_PIXEL_LATENCY+1] | quad_at[BARY_PIXEL_LATENCY+2],
                      quad_at[BARY_PIXEL_LATENCY] | quad_at[BARY_PIXEL_LATENCY+2]};
    end
  end

  assign pixel_entry = quad_info[INFO_PIXEL_STAGES][6:4];

  // hold pixel 0 negated and pixels 1 and 2 of b2
  always_ff @(posedge back_clk) begin
    if (quad_at[BARY_PIXEL_LATENCY]) begin
      negated_b1_0 <= {~pixel_b1[31], pixel_b1[30:0]};
      negated_b2_0 <= {~pixel_b2[31], pixel_b2[30:0]};
    end
    b2_line[1] <= pixel_b2;
    b2_line[2] <= b2_line[1];
  end

  // differences in the order dxb1, dyb1, dxb2, dyb2
  assign take_b1 = quad_at[BARY_PIXEL_LATENCY+1] | quad_at[BARY_PIXEL_LATENCY+2];

  always_ff @(posedge back_clk) begin
    if (take_b1) begin
      diff_a <= pixel_b1;
      diff_b <= negated_b1_0;
    end else begin
      diff_a <= b2_line[2];
      diff_b <= negated_b2_0;
    end
  end

  bci_fp32_add u_sub (
    .clk (back_clk),
    .a   (diff_a),
    .b   (diff_b),
    .sum (difference)
  );

  always_ff @(posedge back_clk) begin
    diff_line[1] <= difference;
    diff_line[2] <= diff_line[1];
    diff_line[3] <= diff_line[2];
  end

  assign diff_valid = quad_age[BARY_DIFF_LATENCY];
  assign diff_entry = quad_info[INFO_STAGES][6:4];
  assign diff_coverage = quad_info[INFO_STAGES][3:0];
  assign diff_dxb1 = diff_line[3];
  assign diff_dyb1 = diff_line[2];
  assign diff_dxb2 = diff_line[1];
  assign diff_dyb2 = difference;

endmodule
