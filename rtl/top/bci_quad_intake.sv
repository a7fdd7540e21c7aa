// Quad intake
module bci_quad_intake
  import bci_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          running,
  input  logic                          scan_en,
  input  logic                          quad_valid,
  input  logic [45:0]                   quad_data,
  output logic                          quad_ready,
  input  logic                          open_valid,
  input  logic [PRIMITIVE_TAG_BITS-1:0] open_tag,
  input  logic [SLICE_BITS-1:0]         open_slice,
  input  logic [SLOT_BITS-1:0]          open_slot,
  input  logic [HANDLE_BITS-1:0]        handle,
  input  logic                          handle_free,
  input  logic [SLICE_COUNT-1:0]        credit_available,
  output logic                          close,
  output logic                          accept,
  output logic [SLICE_COUNT-1:0]        slice_quad_valid,
  output logic [HANDLE_BITS-1:0]        slice_quad_handle,
  output logic [SLOT_BITS-1:0]          slice_quad_slot,
  output logic [COORD_BITS-1:0]         slice_quad_column,
  output logic [COORD_BITS-1:0]         slice_quad_row,
  output logic [3:0]                    slice_quad_coverage
);

  typedef struct packed {
    logic [PRIMITIVE_TAG_BITS-1:0] tag;
    logic [3:0]                    coverage;
    logic [COORD_BITS-1:0]         row;
    logic [COORD_BITS-1:0]         column;
  } quad_t;

  logic  head_valid;
  quad_t head;

  bci_skid_buffer #(
    .WIDTH ($bits(quad_t))
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .running     (running),
    .in_valid    (quad_valid),
    .in_data     (quad_data),
    .in_ready    (quad_ready),
    .pop         (accept),
    .head_valid  (head_valid),
    .head_data   (head),
    .spare_valid (),
    .spare_data  (),
    .spare_mark  (1'b0),
    .head_marked (),
    .head_fresh  ()
  );

  // Compare with the oldest open primitive
  logic tag_match;

  assign tag_match = head.tag == open_tag;
  assign close = head_valid & open_valid & ~tag_match;
  assign accept = head_valid & open_valid & tag_match & handle_free & credit_available[open_slice];

  // Send the quad to its slice
  logic quad_clk;

  bci_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    slice_quad_handle <= handle;
    slice_quad_slot <= open_slot;
    slice_quad_column <= head.column;
    slice_quad_row <= head.row;
    slice_quad_coverage <= head.coverage;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_quad_valid <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        slice_quad_valid[s] <= accept & (open_slice == SLICE_BITS'(s));
      end
    end
  end

endmodule
