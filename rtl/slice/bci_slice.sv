// Interpolation slice
module bci_slice
  import bci_pkg::*;
(
  // clock
  input  logic                       clk,
  input  logic                       rst_n,

  // quads
  input  logic                       quad_valid,
  input  logic [HANDLE_BITS-1:0]     quad_handle,
  input  logic [SLOT_BITS-1:0]       quad_slot,
  input  logic [COORD_BITS-1:0]      quad_column,
  input  logic [COORD_BITS-1:0]      quad_row,
  input  logic [3:0]                 quad_coverage,

  // setup writes
  input  logic                       write_valid,
  input  logic [SLOT_BITS-1:0]       write_slot,
  input  logic [BEAT_INDEX_BITS-1:0] write_beat,
  input  logic                       write_last,
  input  logic [127:0]               write_data,
  output logic                       write_credit,

  // requests
  input  logic                       request_valid,
  input  logic [HANDLE_BITS-1:0]     request_handle,
  input  logic [COMPONENT_BITS-1:0]  request_component,
  input  logic                       request_derivative,
  input  logic                       request_last,
  input  logic [TAG_BITS-1:0]        request_tag,
  input  logic                       request_bus,

  // halves
  input  logic                       half_valid,
  input  logic                       half_bus,
  input  logic                       half_high,

  // results
  output logic                       beat_valid,
  output logic                       beat_bus,
  output logic                       beat_kind,
  output logic                       beat_high,
  output logic [TAG_BITS-1:0]        beat_tag,
  output logic [127:0]               beat_data,

  // completions
  output logic                       done_valid,
  output logic [HANDLE_BITS-1:0]     done_handle,

  // ready
  output logic                       ready_valid,
  output logic [HANDLE_BITS-1:0]     ready_handle,

  // scan
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // store
  logic [SLOT_BITS-1:0]  query_slot;
  logic                  query_planes_ready;
  logic                  query_complete;
  logic                  header_enter_valid;
  logic                  last_enter_valid;
  logic [SLOT_BITS-1:0]  enter_slot;
  logic                  lane_read_valid;
  logic [SLOT_BITS-1:0]  lane_read_slot;
  logic [5:0]            lane_read_word;
  logic                  planes_read_valid;
  logic [SLOT_BITS-1:0]  planes_read_slot;
  logic                  planes_read_high;
  logic                  planes_read_grant;
  logic [7:0][31:0]      line_words;
  logic [2:0][31:0]      window_words;

  bci_attribute_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit),
    .query_slot         (query_slot),
    .query_planes_ready (query_planes_ready),
    .query_complete     (query_complete),
    .header_enter_valid (header_enter_valid),
    .last_enter_valid   (last_enter_valid),
    .enter_slot         (enter_slot),
    .lane_read_valid    (lane_read_valid),
    .lane_read_slot     (lane_read_slot),
    .lane_read_word     (lane_read_word),
    .planes_read_valid  (planes_read_valid),
    .planes_read_slot   (planes_read_slot),
    .planes_read_high   (planes_read_high),
    .planes_read_grant  (planes_read_grant),
    .line_words         (line_words),
    .window_words       (window_words)
  );

  // quad queue and plane fetch
  logic [2:0]             free_index;
  logic                   alloc_valid;
  logic [HANDLE_BITS-1:0] alloc_handle;
  logic [SLOT_BITS-1:0]   alloc_slot;
  logic                   bary_valid;
  logic [2:0]             bary_entry;
  logic [COORD_BITS-1:0]  bary_column;
  logic [COORD_BITS-1:0]  bary_row;
  logic [3:0]             bary_coverage;
  logic [287:0]           bary_planes;

  bci_quad_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .quad_valid         (quad_valid),
    .quad_handle        (quad_handle),
    .quad_slot          (quad_slot),
    .quad_column        (quad_column),
    .quad_row           (quad_row),
    .quad_coverage      (quad_coverage),
    .query_slot         (query_slot),
    .query_planes_ready (query_planes_ready),
    .header_enter_valid (header_enter_valid),
    .enter_slot         (enter_slot),
    .planes_read_valid  (planes_read_valid),
    .planes_read_slot   (planes_read_slot),
    .planes_read_high   (planes_read_high),
    .planes_read_grant  (planes_read_grant),
    .line_words         (line_words),
    .free_index         (free_index),
    .alloc_valid        (alloc_valid),
    .alloc_handle       (alloc_handle),
    .alloc_slot         (alloc_slot),
    .bary_valid         (bary_valid),
    .bary_entry         (bary_entry),
    .bary_column        (bary_column),
    .bary_row           (bary_row),
    .bary_coverage      (bary_coverage),
    .bary_planes        (bary_planes)
  );

  // barycentric unit
  logic        pixel_valid;
  logic [2:0]  pixel_entry;
  logic [1:0]  pixel_index;
  logic [31:0] pixel_b1;
  logic [31:0] pixel_b2;
  logic        diff_valid;
  logic [2:0]  diff_entry;
  logic [3:0]  diff_coverage;
  logic [31:0] diff_dxb1;
  logic [31:0] diff_dyb1;
  logic [31:0] diff_dxb2;
  logic [31:0] diff_dyb2;

  bci_barycentric_unit u_barycentric (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (bary_valid),
    .in_entry      (bary_entry),
    .in_column     (bary_column),
    .in_row        (bary_row),
    .in_coverage   (bary_coverage),
    .in_planes     (bary_planes),
    .pixel_valid   (pixel_valid),
    .pixel_entry   (pixel_entry),
    .pixel_index   (pixel_index),
    .pixel_b1      (pixel_b1),
    .pixel_b2      (pixel_b2),
    .diff_valid    (diff_valid),
    .diff_entry    (diff_entry),
    .diff_coverage (diff_coverage),
    .diff_dxb1     (diff_dxb1),
    .diff_dyb1     (diff_dyb1),
    .diff_dxb2     (diff_dxb2),
    .diff_dyb2     (diff_dyb2)
  );

  // barycentric buffer
  logic                   lookup_valid;
  logic [HANDLE_BITS-1:0] lookup_handle;
  logic [2:0]             lookup_entry;
  logic [SLOT_BITS-1:0]   lookup_slot;
  logic [3:0]             lookup_coverage;
  logic [2:0]             read_entry;
  logic [2:0]             read_pair;
  logic [31:0]            read_b1;
  logic [31:0]            read_b2;
  logic                   free_valid;
  logic [2:0]             free_entry;

  bci_barycentric_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_handle       (alloc_handle),
    .alloc_slot         (alloc_slot),
    .alloc_complete     (query_complete),
    .free_index         (free_index),
    .header_enter_valid (header_enter_valid),
    .last_enter_valid   (last_enter_valid),
    .enter_slot         (enter_slot),
    .pixel_valid        (pixel_valid),
    .pixel_entry        (pixel_entry),
    .pixel_index        (pixel_index),
    .pixel_b1           (pixel_b1),
    .pixel_b2           (pixel_b2),
    .diff_valid         (diff_valid),
    .diff_entry         (diff_entry),
    .diff_coverage      (diff_coverage),
    .diff_dxb1          (diff_dxb1),
    .diff_dyb1          (diff_dyb1),
    .diff_dxb2          (diff_dxb2),
    .diff_dyb2          (diff_dyb2),
    .lookup_valid       (lookup_valid),
    .lookup_handle      (lookup_handle),
    .lookup_entry       (lookup_entry),
    .lookup_slot        (lookup_slot),
    .lookup_coverage    (lookup_coverage),
    .read_entry         (read_entry),
    .read_pair          (read_pair),
    .read_b1            (read_b1),
    .read_b2            (read_b2),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .ready_valid        (ready_valid),
    .ready_handle       (ready_handle),
    .done_valid         (done_valid),
    .done_handle        (done_handle)
  );

  // FP32 lane
  logic        lane_valid;
  logic [31:0] lane_a0;
  logic [31:0] lane_d1;
  logic [31:0] lane_d2;
  logic [31:0] lane_b1;
  logic [31:0] lane_b2;
  logic        lane_out_valid;
  logic [31:0] lane_out_value;

  bci_lane u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_valid),
    .in_a0     (lane_a0),
    .in_d1     (lane_d1),
    .in_d2     (lane_d2),
    .in_b1     (lane_b1),
    .in_b2     (lane_b2),
    .out_valid (lane_out_valid),
    .out_value (lane_out_value)
  );

  // slice control
  bci_slice_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_valid      (request_valid),
    .request_handle     (request_handle),
    .request_component  (request_component),
    .request_derivative (request_derivative),
    .request_last       (request_last),
    .request_tag        (request_tag),
    .request_bus        (request_bus),
    .half_valid         (half_valid),
    .half_bus           (half_bus),
    .half_high          (half_high),
    .beat_valid         (beat_valid),
    .beat_bus           (beat_bus),
    .beat_kind          (beat_kind),
    .beat_high          (beat_high),
    .beat_tag           (beat_tag),
    .beat_data          (beat_data),
    .lookup_valid       (lookup_valid),
    .lookup_handle      (lookup_handle),
    .lookup_entry       (lookup_entry),
    .lookup_slot        (lookup_slot),
    .lookup_coverage    (lookup_coverage),
    .read_entry         (read_entry),
    .read_pair          (read_pair),
    .read_b1            (read_b1),
    .read_b2            (read_b2),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .lane_read_valid    (lane_read_valid),
    .lane_read_slot     (lane_read_slot),
    .lane_read_word     (lane_read_word),
    .window_words       (window_words),
    .lane_valid         (lane_valid),
    .lane_a0            (lane_a0),
    .lane_d1            (lane_d1),
    .lane_d2            (lane_d2),
    .lane_b1            (lane_b1),
    .lane_b2            (lane_b2),
    .lane_out_valid     (lane_out_valid),
    .lane_out_value     (lane_out_value)
  );

endmodule
