// Setup steering
module bci_setup_steering
  import bci_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          running,
  input  logic                          scan_en,
  input  logic                          setup_valid,
  input  logic [127:0]                  setup_data,
  output logic                          setup_ready,
  output logic                          header_waiting,
  output logic [PRIMITIVE_TAG_BITS-1:0] header_tag,
  output logic                          header_sent,
  input  logic                          reserved,
  input  logic [SLICE_BITS-1:0]         reserved_slice,
  input  logic [SLOT_BITS-1:0]          reserved_slot,
  input  logic [SLICE_COUNT-1:0]        write_credit,
  output logic [SLICE_COUNT-1:0]        write_valid,
  output logic [SLOT_BITS-1:0]          write_slot,
  output logic [BEAT_INDEX_BITS-1:0]    write_beat,
  output logic                          write_last,
  output logic [127:0]                  write_data
);

  localparam int CREDIT_BITS = $clog2(WRITE_QUEUE_DEPTH + 1);

  logic         head_valid;
  logic [127:0] head_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         send;

  bci_skid_buffer #(
    .WIDTH (128)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .running     (running),
    .in_valid    (setup_valid),
    .in_data     (setup_data),
    .in_ready    (setup_ready),
    .pop         (send),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .spare_valid (spare_valid),
    .spare_data  (spare_data),
    .spare_mark  (1'b0),
    .head_marked (),
    .head_fresh  ()
  );

  // Current primitive
  logic                       in_primitive;
  logic [SLICE_BITS-1:0]      current_slice;
  logic [SLOT_BITS-1:0]       current_slot;
  logic [BEAT_INDEX_BITS-1:0] beat_index;
  logic [BEAT_INDEX_BITS-1:0] final_beat;

  // Offer the next header for a slot while the final beat ahead of it is sent
  logic final_beat_at_head;

  assign final_beat_at_head = in_primitive & (beat_index == final_beat);
  assign header_waiting = head_valid & (~in_primitive | (final_beat_at_head & spare_valid));
  assign header_tag = in_primitive ? spare_data[PRIMITIVE_TAG_BITS-1:0] :
                                     head_data[PRIMITIVE_TAG_BITS-1:0];

  // Index of the final beat, ceil((7 + 3n) / 4) for n components
  logic [COMPONENT_BITS-1:0]  header_components_minus_one;
  logic [BEAT_INDEX_BITS-1:0] header_final_beat;

  assign header_components_minus_one = head_data[16 +: COMPONENT_BITS];
  assign header_final_beat = BEAT_INDEX_BITS'((3 * int'(header_components_minus_one) + 13) / 4);

  // Write credits per slice
  logic [SLICE_COUNT-1:0]                  credit_returned;
  logic [SLICE_COUNT-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICE_COUNT-1:0]                  credit_ready;
  logic [SLICE_BITS-1:0]                   target_slice;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      credit_ready[s] = (credit[s] != '0) | credit_returned[s];
    end
  end

  assign target_slice = in_primitive ? current_slice : reserved_slice;
  assign send = head_valid & (in_primitive | reserved) & credit_ready[target_slice];
  assign header_sent = send & ~in_primitive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        credit[s] <= CREDIT_BITS'(WRITE_QUEUE_DEPTH);
      end
    end else begin
      credit_returned <= write_credit;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        credit[s] <= credit[s] + CREDIT_BITS'(credit_returned[s]) -
                     CREDIT_BITS'(send && target_slice == SLICE_BITS'(s));
      end
    end
  end

  // Step through the beats of a primitive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_primitive <= 1'b0;
    end else if (send) begin
      in_primitive <= ~final_beat_at_head;
    end
  end

  always_ff @(posedge clk) begin
    if (header_sent) begin
      current_slice <= reserved_slice;
      current_slot <= reserved_slot;
      final_beat <= header_final_beat;
      beat_index <= BEAT_INDEX_BITS'(1);
    end else if (send) begin
      beat_index <= beat_index + 1'b1;
    end
  end

  // Write register to the slices
  logic write_clk;

  bci_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= head_data;
    if (in_primitive) begin
      write_slot <= current_slot;
      write_beat <= beat_index;
      write_last <= final_beat_at_head;
    end else begin
      write_slot <= reserved_slot;
      write_beat <= '0;
      write_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        write_valid[s] <= send & (target_slice == SLICE_BITS'(s));
      end
    end
  end

  // Invariants
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        credit[s] <= CREDIT_BITS'(WRITE_QUEUE_DEPTH));
  end

endmodule
