// Quad queue
module bci_quad_queue
  import bci_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // quads at the slice pins
  input  logic                   quad_valid,
  input  logic [HANDLE_BITS-1:0] quad_handle,
  input  logic [SLOT_BITS-1:0]   quad_slot,
  input  logic [COORD_BITS-1:0]  quad_column,
  input  logic [COORD_BITS-1:0]  quad_row,
  input  logic [3:0]             quad_coverage,

  // slot state of the head
  output logic [SLOT_BITS-1:0]   query_slot,
  input  logic                   query_planes_ready,
  input  logic                   header_enter_valid,
  input  logic [SLOT_BITS-1:0]   enter_slot,

  // plane reads
  output logic                   planes_read_valid,
  output logic [SLOT_BITS-1:0]   planes_read_slot,
  output logic                   planes_read_high,
  input  logic                   planes_read_grant,
  input  logic [7:0][31:0]       line_words,

  // buffer entry for the head
  input  logic [2:0]             free_index,
  output logic                   alloc_valid,
  output logic [HANDLE_BITS-1:0] alloc_handle,
  output logic [SLOT_BITS-1:0]   alloc_slot,

  // barycentric unit input
  output logic                   bary_valid,
  output logic [2:0]             bary_entry,
  output logic [COORD_BITS-1:0]  bary_column,
  output logic [COORD_BITS-1:0]  bary_row,
  output logic [3:0]             bary_coverage,
  output logic [287:0]           bary_planes
);

  // quad input register
  logic                   quad_valid_q;
  logic [HANDLE_BITS-1:0] quad_handle_q;
  logic [SLOT_BITS-1:0]   quad_slot_q;
  logic [COORD_BITS-1:0]  quad_column_q;
  logic [COORD_BITS-1:0]  quad_row_q;
  logic [3:0]             quad_coverage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid_q <= 1'b0;
    end else begin
      quad_valid_q <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_handle_q <= quad_handle;
    quad_slot_q <= quad_slot;
    quad_column_q <= quad_column;
    quad_row_q <= quad_row;
    quad_coverage_q <= quad_coverage;
  end

  // Queue every quad that has not started. All of the slice's quads can wait for their
  // planes together, so the queue takes the slice's full credit count.
  localparam int DEPTH = SLICE_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [HANDLE_BITS-1:0]  entry_handle [DEPTH];
  logic [SLOT_BITS-1:0]    entry_slot [DEPTH];
  logic [COORD_BITS-1:0]   entry_column [DEPTH];
  logic [COORD_BITS-1:0]   entry_row [DEPTH];
  logic [3:0]              entry_coverage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    head_pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [HANDLE_BITS-1:0] handle;
    logic [SLOT_BITS-1:0]   slot;
    logic [COORD_BITS-1:0]  column;
    logic [COORD_BITS-1:0]  row;
    logic [3:0]             coverage;

    bci_clock_gate u_gate (
      .clk         (clk),
      .enable      (quad_valid_q && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      handle <= quad_handle_q;
      slot <= quad_slot_q;
      column <= quad_column_q;
      row <= quad_row_q;
      coverage <= quad_coverage_q;
    end

    assign entry_handle[entry] = handle;
    assign entry_slot[entry] = slot;
    assign entry_column[entry] = column;
    assign entry_row[entry] = row;
    assign entry_coverage[entry] = coverage;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (quad_valid_q) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(quad_valid_q) - (POINTER_BITS + 1)'(head_pop);
    end
  end

  // head of the queue
  logic                   head_valid;
  logic [SLOT_BITS-1:0]   head_slot;
  logic [COORD_BITS-1:0]  head_column;
  logic [COORD_BITS-1:0]  head_row;

  logic [3:0]             head_coverage;

  assign head_valid = count != '0;

  // Select the head entry by comparison, since the pointer's width can name entries past the end
  always_comb begin
    head_slot = entry_slot[0];
    head_column = entry_column[0];
    head_row = entry_row[0];
    head_coverage = entry_coverage[0];
    alloc_handle = entry_handle[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_slot = entry_slot[entry];
        head_column = entry_column[entry];
        head_row = entry_row[entry];
        head_coverage = entry_coverage[entry];
        alloc_handle = entry_handle[entry];
      end
    end
  end

  assign alloc_slot = head_slot;
  assign query_slot = head_slot;

  // plane fetch state
  logic                 high_fetched;
  logic                 high_fetched_next;
  logic                 high_data;
  logic                 low_data;
  logic                 head_eligible;
  logic                 high_grant;
  logic                 low_grant;
  logic                 request_valid;
  logic                 request_high;
  logic                 request_next_valid;
  logic                 request_next_high;

  // Start the head once its planes are in
  assign head_eligible = head_valid & query_planes_ready & ~low_data;

  // Request from registers: word 8 first, then words 0 to 7 with the quad's start
  assign planes_read_valid = request_valid;
  assign planes_read_high = request_high;
  assign high_grant = planes_read_grant & request_high;
  assign low_grant = planes_read_grant & ~request_high;
  assign high_fetched_next = (high_fetched | high_grant) & ~low_grant;

  // Wait for the next head after a start, so starts are at least four cycles apart,
  // the barycentric unit's rate: low window, data and pop, head check, high window.
  always_comb begin
    if (low_grant) begin
      request_next_valid = 1'b0;
      request_next_high = 1'b0;
    end else if (high_fetched_next) begin
      request_next_valid = 1'b1;
      request_next_high = 1'b0;
    end else begin
      request_next_valid = head_eligible;
      request_next_high = 1'b1;
    end
  end

  // Allocate and pop in the cycle the low window's data arrives
  assign alloc_valid = low_data;
  assign head_pop = low_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_high <= 1'b0;
      high_fetched <= 1'b0;
      high_data <= 1'b0;
      low_data <= 1'b0;
      bary_valid <= 1'b0;
    end else begin
      request_valid <= request_next_valid;
      request_high <= request_next_high;
      high_fetched <= high_fetched_next;
      high_data <= high_grant;
      low_data <= low_grant;
      bary_valid <= low_data;
    end
  end

  always_ff @(posedge clk) begin
    planes_read_slot <= head_slot;
  end

  // Stage word 8 until the low window arrives
  logic        high_clk;
  logic [31:0] word_eight;

  bci_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_data),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    word_eight <= line_words[0];
  end

  // Hold the planes and the quad until the next start
  logic planes_clk;

  bci_clock_gate u_planes_gate (
    .clk         (clk),
    .enable      (low_data),
    .test_enable (scan_en),
    .gated_clk   (planes_clk)
  );

  always_ff @(posedge planes_clk) begin
    bary_planes <= {word_eight, line_words};
    bary_entry <= free_index;
    bary_column <= head_column;
    bary_row <= head_row;
    bary_coverage <= head_coverage;
  end

  // No queued quad belongs to a slot whose header beat enters
  logic [DEPTH-1:0] queued_slot_match;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      queued_slot_match[entry] = entry_slot[entry] == enter_slot
                                 && (POINTER_BITS + 1)'((entry + DEPTH - int'(read_pointer)) % DEPTH) < count;
    end
  end

  a_header_after_quads: assert property (@(posedge clk) disable iff (!rst_n)
    header_enter_valid |-> queued_slot_match == '0);

  // Credits keep the queue within its entries
  a_quad_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    quad_valid_q |-> (count < (POINTER_BITS + 1)'(DEPTH) || head_pop));
  a_quad_queue_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    head_pop |-> head_valid);

endmodule
