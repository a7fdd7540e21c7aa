// Slice control
module bci_slice_control
  import bci_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // requests and half grants at the slice pins
  input  logic                      request_valid,
  input  logic [HANDLE_BITS-1:0]    request_handle,
  input  logic [COMPONENT_BITS-1:0] request_component,
  input  logic                      request_derivative,
  input  logic                      request_last,
  input  logic [TAG_BITS-1:0]       request_tag,
  input  logic                      request_bus,
  input  logic                      half_valid,
  input  logic                      half_bus,
  input  logic                      half_high,

  // result beat
  output logic                      beat_valid,
  output logic                      beat_bus,
  output logic                      beat_kind,
  output logic                      beat_high,
  output logic [TAG_BITS-1:0]       beat_tag,
  output logic [127:0]              beat_data,

  // buffer
  output logic                      lookup_valid,
  output logic [HANDLE_BITS-1:0]    lookup_handle,
  input  logic [2:0]                lookup_entry,
  input  logic [SLOT_BITS-1:0]      lookup_slot,
  input  logic [3:0]                lookup_coverage,
  output logic [2:0]                read_entry,
  output logic [2:0]                read_pair,
  input  logic [31:0]               read_b1,
  input  logic [31:0]               read_b2,
  output logic                      free_valid,
  output logic [2:0]                free_entry,

  // store
  output logic                      lane_read_valid,
  output logic [SLOT_BITS-1:0]      lane_read_slot,
  output logic [5:0]                lane_read_word,
  input  logic [2:0][31:0]          window_words,

  // lane
  output logic                      lane_valid,
  output logic [31:0]               lane_a0,
  output logic [31:0]               lane_d1,
  output logic [31:0]               lane_d2,
  output logic [31:0]               lane_b1,
  output logic [31:0]               lane_b2,
  input  logic                      lane_out_valid,
  input  logic [31:0]               lane_out_value
);

  localparam logic [5:0] FIRST_COMPONENT_WORD = 6'd9;
  localparam logic [2:0] LAST_PIXEL_PASS = 3'd3;
  localparam logic [2:0] DDX_PASS = 3'd4;
  localparam logic [2:0] DDY_PASS = 3'd5;

  // request and half input registers
  logic                      request_valid_q;
  logic [HANDLE_BITS-1:0]    request_handle_q;
  logic [COMPONENT_BITS-1:0] request_component_q;
  logic                      request_derivative_q;
  logic                      request_last_q;
  logic [TAG_BITS-1:0]       request_tag_q;
  logic                      request_bus_q;
  logic                      half_valid_q;
  logic                      half_bus_q;
  logic                      half_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      half_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
      half_valid_q <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_handle_q <= request_handle;
    request_component_q <= request_component;
    request_derivative_q <= request_derivative;
    request_last_q <= request_last;
    request_tag_q <= request_tag;
    request_bus_q <= request_bus;
    half_bus_q <= half_bus;
    half_high_q <= half_high;
  end

  // Address the component's words a0, d1, d2 at 9 + 3c
  assign lookup_valid = request_valid_q;
  assign lookup_handle = request_handle_q;
  assign lane_read_valid = request_valid_q;
  assign lane_read_slot = lookup_slot;
  assign lane_read_word = FIRST_COMPONENT_WORD + {1'b0, request_component_q, 1'b0} + {2'b00, request_component_q};

  // pass sequencer
  logic                 pass_active;
  logic [2:0]           pass_index;
  logic [2:0]           pass_entry;
  logic                 pass_derivative;
  logic                 pass_last;
  logic [TAG_BITS-1:0]  pass_tag;
  logic                 pass_bus;
  logic [3:0]           pass_coverage;
  logic                 pass_final;

  assign pass_final = pass_active && pass_index == (pass_derivative ? DDY_PASS : LAST_PIXEL_PASS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_index <= 3'd0;
    end else if (request_valid_q) begin
      pass_active <= 1'b1;
      pass_index <= 3'd0;
    end else if (pass_final) begin
      pass_active <= 1'b0;
    end else if (pass_active) begin
      pass_index <= pass_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_q) begin
      pass_entry <= lookup_entry;
      pass_derivative <= request_derivative_q;
      pass_last <= request_last_q;
      pass_tag <= request_tag_q;
      pass_bus <= request_bus_q;
      pass_coverage <= lookup_coverage;
    end
  end

  // Free the entry after the final read of a last request
  assign free_valid = pass_final & pass_last;
  assign free_entry = pass_entry;

  // Read pixel k, then the differences, from the entry
  assign read_entry = pass_entry;
  assign read_pair = pass_index;

  // lane operand registers
  logic pass_first;
  logic pass_ddx;

  assign pass_first = pass_active && pass_index == 3'd0;
  assign pass_ddx = pass_active && pass_index == DDX_PASS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= pass_active;
    end
  end

  always_ff @(posedge clk) begin
    lane_b1 <= read_b1;
    lane_b2 <= read_b2;
  end

  // The pass operands change only at a request's first pass and its ddx pass, so their
  // registers are clocked only then; the hold conditions inside stay as they were.
  logic operand_clk;

  bci_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (pass_first | pass_ddx),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (pass_first) begin
      lane_d1 <= window_words[1];
      lane_d2 <= window_words[2];
    end
    if (pass_first | pass_ddx) begin
      lane_a0 <= pass_first ? window_words[0] : 32'h0000_0000;
    end
  end

  // Carry each pass's result fields alongside the lane
  logic [2:0]          track_pass [LANE_STAGES+1];
  logic [TAG_BITS-1:0] track_tag [LANE_STAGES+1];
  logic                track_bus [LANE_STAGES+1];
  logic [3:0]          track_coverage [LANE_STAGES+1];

  always_ff @(posedge clk) begin
    track_pass[0] <= pass_index;
    track_tag[0] <= pass_tag;
    track_bus[0] <= pass_bus;
    track_coverage[0] <= pass_coverage;
    for (int stage = 1; stage <= LANE_STAGES; stage++) begin
      track_pass[stage] <= track_pass[stage-1];
      track_tag[stage] <= track_tag[stage-1];
      track_bus[stage] <= track_bus[stage-1];
      track_coverage[stage] <= track_coverage[stage-1];
    end
  end

  // lane results
  logic [2:0]          out_pass;
  logic [TAG_BITS-1:0] out_tag;
  logic                out_bus;
  logic [3:0]          out_coverage;
  logic                out_covered;
  logic [31:0]         out_pixel;

  assign out_pass = track_pass[LANE_STAGES];
  assign out_tag = track_tag[LANE_STAGES];
  assign out_bus = track_bus[LANE_STAGES];
  assign out_coverage = track_coverage[LANE_STAGES];
  assign out_covered = out_coverage[out_pass[1:0]];
  assign out_pixel = out_covered ? lane_out_value : 32'h0000_0000;

  // Hold pixels 0 and 1, and ddx in place of pixel 0
  logic [31:0] hold_first;
  logic [31:0] hold_second;

  // Clocked only in the passes whose results are held
  logic hold_load;
  logic hold_clk;

  assign hold_load = lane_out_valid && (out_pass == 3'd0 || out_pass == 3'd1 || out_pass == DDX_PASS);

  bci_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (lane_out_valid && out_pass == 3'd0) begin
      hold_first <= out_pixel;
    end
    if (lane_out_valid && out_pass == DDX_PASS) begin
      hold_first <= lane_out_value;
    end
    if (lane_out_valid && out_pass == 3'd1) begin
      hold_second <= out_pixel;
    end
  end

  // half queue
  logic                half_arrive;
  logic                half_store;
  logic                half_pop;
  logic [1:0]          half_count;
  logic [1:0]          half_write_pointer;
  logic [1:0]          half_read_pointer;
  logic [TAG_BITS-1:0] half_tag [HALF_QUEUE_DEPTH];
  logic [31:0]         half_ddx [HALF_QUEUE_DEPTH];
  logic [31:0]         half_ddy [HALF_QUEUE_DEPTH];
  logic [TAG_BITS-1:0] oldest_tag;
  logic [31:0]         oldest_ddx;
  logic [31:0]         oldest_ddy;

  // Pass a half granted in its arrival cycle straight to the beat
  assign half_arrive = lane_out_valid && out_pass == DDY_PASS;
  assign half_pop = half_valid_q && half_count != 2'd0;
  assign half_store = half_arrive && !(half_valid_q && half_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_count <= 2'd0;
      half_write_pointer <= 2'd0;
      half_read_pointer <= 2'd0;
    end else begin
      half_count <= half_count + {1'b0, half_store} - {1'b0, half_pop};
      if (half_store) begin
        half_write_pointer <= (half_write_pointer == 2'(HALF_QUEUE_DEPTH - 1)) ? 2'd0 : half_write_pointer + 2'd1;
      end
      if (half_pop) begin
        half_read_pointer <= (half_read_pointer == 2'(HALF_QUEUE_DEPTH - 1)) ? 2'd0 : half_read_pointer + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < HALF_QUEUE_DEPTH; entry++) begin : g_half
    logic                half_clk;
    logic [TAG_BITS-1:0] tag;
    logic [31:0]         ddx;
    logic [31:0]         ddy;

    bci_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_store && half_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      tag <= out_tag;
      ddx <= hold_first;
      ddy <= lane_out_value;
    end

    assign half_tag[entry] = tag;
    assign half_ddx[entry] = ddx;
    assign half_ddy[entry] = ddy;
  end

  always_comb begin
    if (half_count != 2'd0) begin
      oldest_tag = half_tag[0];
      oldest_ddx = half_ddx[0];
      oldest_ddy = half_ddy[0];
      for (int entry = 1; entry < HALF_QUEUE_DEPTH; entry++) begin
        if (half_read_pointer == 2'(entry)) begin
          oldest_tag = half_tag[entry];
          oldest_ddx = half_ddx[entry];
          oldest_ddy = half_ddy[entry];
        end
      end
    end else begin
      oldest_tag = out_tag;
      oldest_ddx = hold_first;
      oldest_ddy = lane_out_value;
    end
  end

  // beat register
  logic        value_next;
  logic        half_low;
  logic        half_up;
  logic [95:0] beat_low;
  logic [31:0] beat_top;
  logic        pixel_three;

  assign value_next = lane_out_valid && out_pass == 3'd2;
  assign half_low = half_valid_q & ~half_high_q;
  assign half_up = half_valid_q & half_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= value_next | half_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= half_valid_q;
    beat_high <= half_up;
    beat_bus <= (value_next & out_bus) | (half_valid_q & half_bus_q);
    beat_tag <= ({TAG_BITS{value_next}} & out_tag) | ({TAG_BITS{half_valid_q}} & oldest_tag);
    beat_low[31:0] <= ({32{value_next}} & hold_first) | ({32{half_low}} & oldest_ddx);
    beat_low[63:32] <= ({32{value_next}} & hold_second) | ({32{half_low}} & oldest_ddy);
    beat_low[95:64] <= ({32{value_next}} & out_pixel) | ({32{half_up}} & oldest_ddx);
    beat_top <= {32{half_up}} & oldest_ddy;
    pixel_three <= value_next & out_coverage[3];
  end

  // Pixel 3 leaves the lane in the beat's own cycle, so it enters the beat through one AND
  // level after the lane's output register to keep the beat at the fixed offset.
  assign beat_data = {beat_top | ({32{pixel_three}} & lane_out_value), beat_low};

  // A new request starts only on the previous request's final pass
  a_lane_overlap: assert property (@(posedge clk) disable iff (!rst_n)
    request_valid_q |-> (!pass_active || pass_final));
  a_beat_and_half: assert property (@(posedge clk) disable iff (!rst_n)
    !(value_next && half_valid_q));
  a_half_grant: assert property (@(posedge clk) disable iff (!rst_n)
    half_valid_q |-> (half_count != 2'd0 || half_arrive));
  a_half_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(half_store && half_count == 2'(HALF_QUEUE_DEPTH) && !half_pop));

endmodule
