// Barycentric buffer
module bci_barycentric_buffer
  import bci_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // allocation
  input  logic                   alloc_valid,
  input  logic [HANDLE_BITS-1:0] alloc_handle,
  input  logic [SLOT_BITS-1:0]   alloc_slot,
  input  logic                   alloc_complete,
  output logic [2:0]             free_index,

  // setup beats entering the write queue
  input  logic                   header_enter_valid,
  input  logic                   last_enter_valid,
  input  logic [SLOT_BITS-1:0]   enter_slot,

  // barycentric results
  input  logic                   pixel_valid,
  input  logic [2:0]             pixel_entry,
  input  logic [1:0]             pixel_index,
  input  logic [31:0]            pixel_b1,
  input  logic [31:0]            pixel_b2,
  input  logic                   diff_valid,
  input  logic [2:0]             diff_entry,
  input  logic [3:0]             diff_coverage,
  input  logic [31:0]            diff_dxb1,
  input  logic [31:0]            diff_dyb1,
  input  logic [31:0]            diff_dxb2,
  input  logic [31:0]            diff_dyb2,

  // request lookup
  input  logic                   lookup_valid,
  input  logic [HANDLE_BITS-1:0] lookup_handle,
  output logic [2:0]             lookup_entry,
  output logic [SLOT_BITS-1:0]   lookup_slot,
  output logic [3:0]             lookup_coverage,

  // lane operands
  input  logic [2:0]             read_entry,
  input  logic [2:0]             read_pair,
  output logic [31:0]            read_b1,
  output logic [31:0]            read_b2,

  // release after the final read
  input  logic                   free_valid,
  input  logic [2:0]             free_entry,

  // messages
  output logic                   ready_valid,
  output logic [HANDLE_BITS-1:0] ready_handle,
  output logic                   done_valid,
  output logic [HANDLE_BITS-1:0] done_handle
);

  // Every credit of the slice has an entry, so the queue head always finds one free and its
  // barycentrics are computed as soon as its planes are in.
  localparam int ENTRIES = SLICE_CREDITS;
  localparam int PAIRS = 6;

  // entry state
  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_written;
  logic [ENTRIES-1:0]     entry_announced;
  logic [ENTRIES-1:0]     entry_complete;
  logic [HANDLE_BITS-1:0] entry_handle [ENTRIES];
  logic [SLOT_BITS-1:0]   entry_slot [ENTRIES];
  logic [3:0]             entry_coverage [ENTRIES];

  logic [ENTRIES-1:0]     alloc_select;
  logic [ENTRIES-1:0]     free_select;
  logic [ENTRIES-1:0]     pixel_select;
  logic [ENTRIES-1:0]     diff_select;
  logic [ENTRIES-1:0]     ready_candidate;
  logic [ENTRIES-1:0]     ready_pick;

  // Take the lowest free entry
  always_comb begin
    free_index = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = 3'(entry);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      alloc_select[entry] = alloc_valid && free_index == 3'(entry);
      free_select[entry] = free_valid && free_entry == 3'(entry);
      pixel_select[entry] = pixel_valid && pixel_entry == 3'(entry);
      diff_select[entry] = diff_valid && diff_entry == 3'(entry);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_select[entry]) begin
        entry_handle[entry] <= alloc_handle;
        entry_slot[entry] <= alloc_slot;
      end
      if (diff_select[entry]) begin
        entry_coverage[entry] <= diff_coverage;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_written <= '0;
      entry_announced <= '0;
      entry_complete <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_select[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_written[entry] <= 1'b0;
          entry_announced[entry] <= 1'b0;
          entry_complete[entry] <= alloc_complete;
        end else begin
          if (free_select[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (diff_select[entry]) begin
            entry_written[entry] <= 1'b1;
          end
          if (ready_pick[entry]) begin
            entry_announced[entry] <= 1'b1;
          end
          if (last_enter_valid && enter_slot == entry_slot[entry]) begin
            entry_complete[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // barycentric words, one clock gate per pixel pair and one for the differences
  logic [31:0] pair_b1 [ENTRIES][PAIRS];
  logic [31:0] pair_b2 [ENTRIES][PAIRS];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
      logic        pixel_clk;
      logic [31:0] b1;
      logic [31:0] b2;

      bci_clock_gate u_gate (
        .clk         (clk),
        .enable      (pixel_select[entry] && pixel_index == 2'(pixel)),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        b1 <= pixel_b1;
        b2 <= pixel_b2;
      end

      assign pair_b1[entry][pixel] = b1;
      assign pair_b2[entry][pixel] = b2;
    end

    logic        diff_clk;
    logic [31:0] dxb1;
    logic [31:0] dyb1;
    logic [31:0] dxb2;
    logic [31:0] dyb2;

    bci_clock_gate u_diff_gate (
      .clk         (clk),
      .enable      (diff_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (diff_clk)
    );

    always_ff @(posedge diff_clk) begin
      dxb1 <= diff_dxb1;
      dyb1 <= diff_dyb1;
      dxb2 <= diff_dxb2;
      dyb2 <= diff_dyb2;
    end

    assign pair_b1[entry][4] = dxb1;
    assign pair_b2[entry][4] = dxb2;
    assign pair_b1[entry][5] = dyb1;
    assign pair_b2[entry][5] = dyb2;
  end

  // Find the request's entry by handle
  logic [ENTRIES-1:0] lookup_match;

  always_comb begin
    lookup_entry = 3'd0;
    lookup_slot = '0;
    lookup_coverage = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_handle[entry] == lookup_handle;
      if (lookup_match[entry]) begin
        lookup_entry = lookup_entry | 3'(entry);
        lookup_slot = lookup_slot | entry_slot[entry];
        lookup_coverage = lookup_coverage | entry_coverage[entry];
      end
    end
  end

  // Read one pair for the lane
  always_comb begin
    read_b1 = '0;
    read_b2 = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (read_entry == 3'(entry) && read_pair == 3'(pair)) begin
          read_b1 = read_b1 | pair_b1[entry][pair];
          read_b2 = read_b2 | pair_b2[entry][pair];
        end
      end
    end
  end

  // Announce one written entry a cycle once its setup is complete
  always_comb begin
    ready_candidate = entry_valid & entry_written & entry_complete & ~entry_announced;
    ready_pick = ready_candidate & ~(ready_candidate - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      ready_valid <= |ready_candidate;
      done_valid <= free_valid;
    end
  end

  // Load the message handles every cycle, zero when nothing goes out
  logic [HANDLE_BITS-1:0] ready_next_handle;
  logic [HANDLE_BITS-1:0] done_next_handle;

  always_comb begin
    ready_next_handle = '0;
    done_next_handle = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (ready_pick[entry]) begin
        ready_next_handle = ready_next_handle | entry_handle[entry];
      end
      if (free_select[entry]) begin
        done_next_handle = done_next_handle | entry_handle[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_handle <= ready_next_handle;
    done_handle <= done_next_handle;
  end

  // A slot is set up again only after its quads have left, and its quads arrive after
  // its header beat, so no entry holds the slot when a header beat enters.
  logic [ENTRIES-1:0] header_slot_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      header_slot_match[entry] = entry_slot[entry] == enter_slot;
    end
  end

  // Entries are indexed in three bits
  a_entry_count: assert property (@(posedge clk) ENTRIES <= 8);

  // A request hits exactly one written entry
  a_lookup_hit: assert property (@(posedge clk) disable iff (!rst_n)
    lookup_valid |-> (lookup_match != '0 && (lookup_match & (lookup_match - 1'b1)) == '0
                      && (lookup_match & ~entry_written) == '0));
  a_alloc_free: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> (alloc_select != '0 && (alloc_select & entry_valid) == '0));
  a_free_valid: assert property (@(posedge clk) disable iff (!rst_n)
    free_valid |-> (free_select & entry_valid) != '0);
  a_pixel_entry: assert property (@(posedge clk) disable iff (!rst_n)
    pixel_valid |-> (pixel_select & entry_valid & ~entry_written) != '0);
  a_header_after_quads: assert property (@(posedge clk) disable iff (!rst_n)
    header_enter_valid |-> (header_slot_match & entry_valid) == '0);
  a_diff_entry: assert property (@(posedge clk) disable iff (!rst_n)
    diff_valid |-> (diff_select & entry_valid & ~entry_written) != '0);

endmodule
