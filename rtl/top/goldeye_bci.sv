// Goldeye-BCI top level
module goldeye_bci
  import bci_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         quad_valid,
  input  logic [63:0]  quad_data,
  output logic         quad_ready,
  input  logic         setup_valid,
  input  logic [127:0] setup_data,
  output logic         setup_ready,
  output logic         vary_handle_valid,
  output logic [5:0]   vary_handle,
  input  logic         vary0_valid,
  input  logic [23:0]  vary0_data,
  output logic         vary0_ready,
  input  logic         vary1_valid,
  input  logic [23:0]  vary1_data,
  output logic         vary1_ready,
  output logic         result0_valid,
  output logic         result0_kind,
  output logic [11:0]  result0_tag,
  output logic         result0_hi_valid,
  output logic [11:0]  result0_tag_hi,
  output logic [127:0] result0_data,
  output logic         result1_valid,
  output logic         result1_kind,
  output logic [11:0]  result1_tag,
  output logic         result1_hi_valid,
  output logic [11:0]  result1_tag_hi,
  output logic [127:0] result1_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  // Resets
  logic                   clk_rst_n;
  logic                   reg_sync_rst_n;
  logic [SLICE_COUNT-1:0] slice_rst_n;
  logic                   running;

  bci_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (clk_rst_n)
  );

  bci_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_sync_rst_n)
  );

  // Release the slices a cycle after the top, and open the ports once they are out of reset
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICE_COUNT{clk_rst_n}};
    running <= clk_rst_n;
  end

  // Quads
  logic                          open_valid;
  logic [PRIMITIVE_TAG_BITS-1:0] open_tag;
  logic [SLICE_BITS-1:0]         open_slice;
  logic [SLOT_BITS-1:0]          open_slot;
  logic [HANDLE_BITS-1:0]        next_handle;
  logic                          handle_free;
  logic [SLICE_COUNT-1:0]        credit_available;
  logic                          quad_close;
  logic                          quad_accept;
  logic [SLICE_COUNT-1:0]        slice_quad_valid;
  logic [HANDLE_BITS-1:0]        slice_quad_handle;
  logic [SLOT_BITS-1:0]          slice_quad_slot;
  logic [COORD_BITS-1:0]         slice_quad_column;
  logic [COORD_BITS-1:0]         slice_quad_row;
  logic [3:0]                    slice_quad_coverage;

  bci_quad_intake u_intake (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .running             (running),
    .scan_en             (scan_en),
    .quad_valid          (quad_valid),
    .quad_data           (quad_data[45:0]),
    .quad_ready          (quad_ready),
    .open_valid          (open_valid),
    .open_tag            (open_tag),
    .open_slice          (open_slice),
    .open_slot           (open_slot),
    .handle              (next_handle),
    .handle_free         (handle_free),
    .credit_available    (credit_available),
    .close               (quad_close),
    .accept              (quad_accept),
    .slice_quad_valid    (slice_quad_valid),
    .slice_quad_handle   (slice_quad_handle),
    .slice_quad_slot     (slice_quad_slot),
    .slice_quad_column   (slice_quad_column),
    .slice_quad_row      (slice_quad_row),
    .slice_quad_coverage (slice_quad_coverage)
  );

  // Slots
  logic [SLICE_COUNT-1:0]                  slice_enable;
  logic                                    header_waiting;
  logic [PRIMITIVE_TAG_BITS-1:0]           header_tag;
  logic                                    header_sent;
  logic                                    reserved;
  logic [SLICE_BITS-1:0]                   reserved_slice;
  logic [SLOT_BITS-1:0]                    reserved_slot;
  logic [SLICE_COUNT-1:0]                  done_valid;
  logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0] done_handle;
  logic                                    quad_in_flight;
  logic                                    primitive_open;

  bci_slot_allocator u_allocator (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .slice_enable     (slice_enable),
    .header_waiting   (header_waiting),
    .header_tag       (header_tag),
    .header_sent      (header_sent),
    .reserved         (reserved),
    .reserved_slice   (reserved_slice),
    .reserved_slot    (reserved_slot),
    .open_valid       (open_valid),
    .open_tag         (open_tag),
    .open_slice       (open_slice),
    .open_slot        (open_slot),
    .close            (quad_close),
    .accept           (quad_accept),
    .handle           (next_handle),
    .handle_free      (handle_free),
    .credit_available (credit_available),
    .done_valid       (done_valid),
    .done_handle      (done_handle),
    .quad_in_flight   (quad_in_flight),
    .primitive_open   (primitive_open)
  );

  // Setup
  logic [SLICE_COUNT-1:0]     write_credit;
  logic [SLICE_COUNT-1:0]     write_valid;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [BEAT_INDEX_BITS-1:0] write_beat;
  logic                       write_last;
  logic [127:0]               write_data;

  bci_setup_steering u_steering (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .running        (running),
    .scan_en        (scan_en),
    .setup_valid    (setup_valid),
    .setup_data     (setup_data),
    .setup_ready    (setup_ready),
    .header_waiting (header_waiting),
    .header_tag     (header_tag),
    .header_sent    (header_sent),
    .reserved       (reserved),
    .reserved_slice (reserved_slice),
    .reserved_slot  (reserved_slot),
    .write_credit   (write_credit),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_beat     (write_beat),
    .write_last     (write_last),
    .write_data     (write_data)
  );

  // Requests
  logic [SLICE_COUNT-1:0]                     ready_valid;
  logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0]    ready_handle;
  logic [SLICE_COUNT-1:0]                     request_valid;
  logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0]    request_handle;
  logic [SLICE_COUNT-1:0][COMPONENT_BITS-1:0] request_component;
  logic [SLICE_COUNT-1:0]                     request_derivative;
  logic [SLICE_COUNT-1:0]                     request_last;
  logic [SLICE_COUNT-1:0][TAG_BITS-1:0]       request_tag;
  logic [SLICE_COUNT-1:0]                     request_bus;
  logic [SLICE_COUNT-1:0]                     half_valid;
  logic [SLICE_COUNT-1:0]                     half_bus;
  logic [SLICE_COUNT-1:0]                     half_high;
  logic [1:0]                                 dispatch_event;
  logic [1:0]                                 drop_event;
  logic [1:0]                                 drop_derivative;

  bci_request_router u_router (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .running            (running),
    .scan_en            (scan_en),
    .vary_valid         ({vary1_valid, vary0_valid}),
    .vary_data          ({vary1_data, vary0_data}),
    .vary_ready         ({vary1_ready, vary0_ready}),
    .ready_valid        (ready_valid),
    .ready_handle       (ready_handle),
    .vary_handle_valid  (vary_handle_valid),
    .vary_handle        (vary_handle),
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
    .dispatch_event     (dispatch_event),
    .drop_event         (drop_event),
    .drop_derivative    (drop_derivative)
  );

  // Results
  logic [SLICE_COUNT-1:0]               beat_valid;
  logic [SLICE_COUNT-1:0]               beat_bus;
  logic [SLICE_COUNT-1:0]               beat_kind;
  logic [SLICE_COUNT-1:0]               beat_high;
  logic [SLICE_COUNT-1:0][TAG_BITS-1:0] beat_tag;
  logic [SLICE_COUNT-1:0][127:0]        beat_data;

  bci_result_gather u_gather (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .beat_valid      (beat_valid),
    .beat_bus        (beat_bus),
    .beat_kind       (beat_kind),
    .beat_high       (beat_high),
    .beat_tag        (beat_tag),
    .beat_data       (beat_data),
    .result_valid    ({result1_valid, result0_valid}),
    .result_kind     ({result1_kind, result0_kind}),
    .result_tag      ({result1_tag, result0_tag}),
    .result_hi_valid ({result1_hi_valid, result0_hi_valid}),
    .result_tag_hi   ({result1_tag_hi, result0_tag_hi}),
    .result_data     ({result1_data, result0_data})
  );

  // Requests in flight
  logic request_in_flight;

  bci_request_tracker u_tracker (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .accept            ({vary1_valid & vary1_ready, vary0_valid & vary0_ready}),
    .accept_derivative ({vary1_data[10], vary0_data[10]}),
    .drop_event        (drop_event),
    .drop_derivative   (drop_derivative),
    .result_valid      ({result1_valid, result0_valid}),
    .result_hi_valid   ({result1_hi_valid, result0_hi_valid}),
    .request_in_flight (request_in_flight)
  );

  // Registers
  bci_register_port u_registers (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_sync_rst_n),
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .slice_enable   (slice_enable),
    .quad_in_flight (quad_in_flight),
    .primitive_open    (primitive_open),
    .request_in_flight (request_in_flight),
    .quad_event     (quad_accept),
    .dispatch_event (dispatch_event),
    .drop_event     (drop_event)
  );

  // Slices
  bci_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .quad_valid         (slice_quad_valid[0]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[0]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[0]),
    .request_valid      (request_valid[0]),
    .request_handle     (request_handle[0]),
    .request_component  (request_component[0]),
    .request_derivative (request_derivative[0]),
    .request_last       (request_last[0]),
    .request_tag        (request_tag[0]),
    .request_bus        (request_bus[0]),
    .half_valid         (half_valid[0]),
    .half_bus           (half_bus[0]),
    .half_high          (half_high[0]),
    .beat_valid         (beat_valid[0]),
    .beat_bus           (beat_bus[0]),
    .beat_kind          (beat_kind[0]),
    .beat_high          (beat_high[0]),
    .beat_tag           (beat_tag[0]),
    .beat_data          (beat_data[0]),
    .done_valid         (done_valid[0]),
    .done_handle        (done_handle[0]),
    .ready_valid        (ready_valid[0]),
    .ready_handle       (ready_handle[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bci_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .quad_valid         (slice_quad_valid[1]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[1]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[1]),
    .request_valid      (request_valid[1]),
    .request_handle     (request_handle[1]),
    .request_component  (request_component[1]),
    .request_derivative (request_derivative[1]),
    .request_last       (request_last[1]),
    .request_tag        (request_tag[1]),
    .request_bus        (request_bus[1]),
    .half_valid         (half_valid[1]),
    .half_bus           (half_bus[1]),
    .half_high          (half_high[1]),
    .beat_valid         (beat_valid[1]),
    .beat_bus           (beat_bus[1]),
    .beat_kind          (beat_kind[1]),
    .beat_high          (beat_high[1]),
    .beat_tag           (beat_tag[1]),
    .beat_data          (beat_data[1]),
    .done_valid         (done_valid[1]),
    .done_handle        (done_handle[1]),
    .ready_valid        (ready_valid[1]),
    .ready_handle       (ready_handle[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bci_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .quad_valid         (slice_quad_valid[2]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[2]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[2]),
    .request_valid      (request_valid[2]),
    .request_handle     (request_handle[2]),
    .request_component  (request_component[2]),
    .request_derivative (request_derivative[2]),
    .request_last       (request_last[2]),
    .request_tag        (request_tag[2]),
    .request_bus        (request_bus[2]),
    .half_valid         (half_valid[2]),
    .half_bus           (half_bus[2]),
    .half_high          (half_high[2]),
    .beat_valid         (beat_valid[2]),
    .beat_bus           (beat_bus[2]),
    .beat_kind          (beat_kind[2]),
    .beat_high          (beat_high[2]),
    .beat_tag           (beat_tag[2]),
    .beat_data          (beat_data[2]),
    .done_valid         (done_valid[2]),
    .done_handle        (done_handle[2]),
    .ready_valid        (ready_valid[2]),
    .ready_handle       (ready_handle[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bci_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .quad_valid         (slice_quad_valid[3]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[3]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[3]),
    .request_valid      (request_valid[3]),
    .request_handle     (request_handle[3]),
    .request_component  (request_component[3]),
    .request_derivative (request_derivative[3]),
    .request_last       (request_last[3]),
    .request_tag        (request_tag[3]),
    .request_bus        (request_bus[3]),
    .half_valid         (half_valid[3]),
    .half_bus           (half_bus[3]),
    .half_high          (half_high[3]),
    .beat_valid         (beat_valid[3]),
    .beat_bus           (beat_bus[3]),
    .beat_kind          (beat_kind[3]),
    .beat_high          (beat_high[3]),
    .beat_tag           (beat_tag[3]),
    .beat_data          (beat_data[3]),
    .done_valid         (done_valid[3]),
    .done_handle        (done_handle[3]),
    .ready_valid        (ready_valid[3]),
    .ready_handle       (ready_handle[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bci_slice u_slice4 (
    .clk                (clk),
    .rst_n              (slice_rst_n[4]),
    .quad_valid         (slice_quad_valid[4]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[4]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[4]),
    .request_valid      (request_valid[4]),
    .request_handle     (request_handle[4]),
    .request_component  (request_component[4]),
    .request_derivative (request_derivative[4]),
    .request_last       (request_last[4]),
    .request_tag        (request_tag[4]),
    .request_bus        (request_bus[4]),
    .half_valid         (half_valid[4]),
    .half_bus           (half_bus[4]),
    .half_high          (half_high[4]),
    .beat_valid         (beat_valid[4]),
    .beat_bus           (beat_bus[4]),
    .beat_kind          (beat_kind[4]),
    .beat_high          (beat_high[4]),
    .beat_tag           (beat_tag[4]),
    .beat_data          (beat_data[4]),
    .done_valid         (done_valid[4]),
    .done_handle        (done_handle[4]),
    .ready_valid        (ready_valid[4]),
    .ready_handle       (ready_handle[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bci_slice u_slice5 (
    .clk                (clk),
    .rst_n              (slice_rst_n[5]),
    .quad_valid         (slice_quad_valid[5]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[5]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[5]),
    .request_valid      (request_valid[5]),
    .request_handle     (request_handle[5]),
    .request_component  (request_component[5]),
    .request_derivative (request_derivative[5]),
    .request_last       (request_last[5]),
    .request_tag        (request_tag[5]),
    .request_bus        (request_bus[5]),
    .half_valid         (half_valid[5]),
    .half_bus           (half_bus[5]),
    .half_high          (half_high[5]),
    .beat_valid         (beat_valid[5]),
    .beat_bus           (beat_bus[5]),
    .beat_kind          (beat_kind[5]),
    .beat_high          (beat_high[5]),
    .beat_tag           (beat_tag[5]),
    .beat_data          (beat_data[5]),
    .done_valid         (done_valid[5]),
    .done_handle        (done_handle[5]),
    .ready_valid        (ready_valid[5]),
    .ready_handle       (ready_handle[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bci_slice u_slice6 (
    .clk                (clk),
    .rst_n              (slice_rst_n[6]),
    .quad_valid         (slice_quad_valid[6]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[6]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[6]),
    .request_valid      (request_valid[6]),
    .request_handle     (request_handle[6]),
    .request_component  (request_component[6]),
    .request_derivative (request_derivative[6]),
    .request_last       (request_last[6]),
    .request_tag        (request_tag[6]),
    .request_bus        (request_bus[6]),
    .half_valid         (half_valid[6]),
    .half_bus           (half_bus[6]),
    .half_high          (half_high[6]),
    .beat_valid         (beat_valid[6]),
    .beat_bus           (beat_bus[6]),
    .beat_kind          (beat_kind[6]),
    .beat_high          (beat_high[6]),
    .beat_tag           (beat_tag[6]),
    .beat_data          (beat_data[6]),
    .done_valid         (done_valid[6]),
    .done_handle        (done_handle[6]),
    .ready_valid        (ready_valid[6]),
    .ready_handle       (ready_handle[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  bci_slice u_slice7 (
    .clk                (clk),
    .rst_n              (slice_rst_n[7]),
    .quad_valid         (slice_quad_valid[7]),
    .quad_handle        (slice_quad_handle),
    .quad_slot          (slice_quad_slot),
    .quad_column        (slice_quad_column),
    .quad_row           (slice_quad_row),
    .quad_coverage      (slice_quad_coverage),
    .write_valid        (write_valid[7]),
    .write_slot         (write_slot),
    .write_beat         (write_beat),
    .write_last         (write_last),
    .write_data         (write_data),
    .write_credit       (write_credit[7]),
    .request_valid      (request_valid[7]),
    .request_handle     (request_handle[7]),
    .request_component  (request_component[7]),
    .request_derivative (request_derivative[7]),
    .request_last       (request_last[7]),
    .request_tag        (request_tag[7]),
    .request_bus        (request_bus[7]),
    .half_valid         (half_valid[7]),
    .half_bus           (half_bus[7]),
    .half_high          (half_high[7]),
    .beat_valid         (beat_valid[7]),
    .beat_bus           (beat_bus[7]),
    .beat_kind          (beat_kind[7]),
    .beat_high          (beat_high[7]),
    .beat_tag           (beat_tag[7]),
    .beat_data          (beat_data[7]),
    .done_valid         (done_valid[7]),
    .done_handle        (done_handle[7]),
    .ready_valid        (ready_valid[7]),
    .ready_handle       (ready_handle[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Top chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:SLICE_COUNT*SLICE_SCAN_CHAINS] = '0;

endmodule
