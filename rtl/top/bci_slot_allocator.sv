// Slot allocator
module bci_slot_allocator
  import bci_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [SLICE_COUNT-1:0]                  slice_enable,
  input  logic                                    header_waiting,
  input  logic [PRIMITIVE_TAG_BITS-1:0]           header_tag,
  input  logic                                    header_sent,
  output logic                                    reserved,
  output logic [SLICE_BITS-1:0]                   reserved_slice,
  output logic [SLOT_BITS-1:0]                    reserved_slot,
  output logic                                    open_valid,
  output logic [PRIMITIVE_TAG_BITS-1:0]           open_tag,
  output logic [SLICE_BITS-1:0]                   open_slice,
  output logic [SLOT_BITS-1:0]                    open_slot,
  input  logic                                    close,
  input  logic                                    accept,
  output logic [HANDLE_BITS-1:0]                  handle,
  output logic                                    handle_free,
  output logic [SLICE_COUNT-1:0]                  credit_available,
  input  logic [SLICE_COUNT-1:0]                  done_valid,
  input  logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0] done_handle,
  output logic                                    quad_in_flight,
  output logic                                    primitive_open
);

  localparam int OPEN_BITS = $clog2(OPEN_LIST_DEPTH);
  localparam int ENTRY_BITS = $clog2(SLICE_CREDITS);

  // Each credit of a slice is an entry holding the handle and slot of one quad in flight.
  // A slot is in use while an entry or an open primitive names it, which is at most
  // SLICE_CREDITS + OPEN_LIST_DEPTH of the 32 slots, so every slice always has a free slot.
  logic [SLICE_COUNT-1:0][SLICE_CREDITS-1:0]                  entry_valid;
  logic [SLICE_COUNT-1:0][SLICE_CREDITS-1:0][HANDLE_BITS-1:0] entry_handle;
  logic [SLICE_COUNT-1:0][SLICE_CREDITS-1:0][SLOT_BITS-1:0]   entry_slot;

  // Open list
  logic [OPEN_LIST_DEPTH-1:0]                         open_entry_valid;
  logic [OPEN_LIST_DEPTH-1:0][PRIMITIVE_TAG_BITS-1:0] open_entry_tag;
  logic [OPEN_LIST_DEPTH-1:0][SLICE_BITS-1:0]         open_entry_slice;
  logic [OPEN_LIST_DEPTH-1:0][SLOT_BITS-1:0]          open_entry_slot;
  logic [OPEN_BITS-1:0]                               read_pointer;
  logic [OPEN_BITS-1:0]                               write_pointer;
  logic [PRIMITIVE_TAG_BITS-1:0]                      reserved_tag;

  // Pick the next enabled slice after the last one used
  logic [SLICE_BITS-1:0] last_slice;
  logic                  pick_found;
  logic [SLICE_BITS-1:0] pick_slice;

  always_comb begin
    pick_found = 1'b0;
    pick_slice = '0;
    for (int k = SLICE_COUNT; k >= 1; k--) begin
      logic [SLICE_BITS-1:0] candidate;
      candidate = last_slice + SLICE_BITS'(k);
      if (slice_enable[candidate]) begin
        pick_found = 1'b1;
        pick_slice = candidate;
      end
    end
  end

  // Register the slice, then search its slots, so the choice settles two cycles after a
  // reservation or an enable change. Headers come at least four cycles apart.
  logic                  next_found;
  logic [SLICE_BITS-1:0] next_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_found <= 1'b0;
    end else begin
      next_found <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    next_slice <= pick_slice;
  end

  // Mark the slots of open primitives in that slice, in the same stage
  logic [SLOTS_PER_SLICE-1:0] open_used;
  logic [SLOTS_PER_SLICE-1:0] next_open_used;

  always_comb begin
    open_used = '0;
    for (int o = 0; o < OPEN_LIST_DEPTH; o++) begin
      if (open_entry_valid[o] && open_entry_slice[o] == pick_slice) begin
        open_used[open_entry_slot[o]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_open_used <= open_used;
  end

  // Add the slots of its quads in flight and of the reservation
  logic [SLICE_CREDITS-1:0]                picked_valid;
  logic [SLICE_CREDITS-1:0][SLOT_BITS-1:0] picked_slot;
  logic [SLOTS_PER_SLICE-1:0]              slot_used;

  assign picked_valid = entry_valid[next_slice];
  assign picked_slot = entry_slot[next_slice];

  always_comb begin
    slot_used = next_open_used;
    if (reserved && reserved_slice == next_slice) begin
      slot_used[reserved_slot] = 1'b1;
    end
    for (int e = 0; e < SLICE_CREDITS; e++) begin
      if (picked_valid[e]) begin
        slot_used[picked_slot[e]] = 1'b1;
      end
    end
  end

  // Search the free slots in groups of eight
  localparam int SLOT_GROUPS = SLOTS_PER_SLICE / 8;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index[2] = ~|bits[3:0];
    index[1] = index[2] ? ~|bits[5:4] : ~|bits[1:0];
    index[0] = ~bits[{index[2:1], 1'b0}];
    return index;
  endfunction

  logic [SLOTS_PER_SLICE-1:0]  slot_free;
  logic [7:0]                  group_free;
  logic [SLOT_GROUPS-1:0][2:0] group_lowest;
  logic [2:0]                  first_group;
  logic                        free_found;
  logic [SLOT_BITS-1:0]        free_slot;

  always_comb begin
    slot_free = ~slot_used;
    group_free = '0;
    for (int g = 0; g < SLOT_GROUPS; g++) begin
      group_free[g] = |slot_free[8*g +: 8];
      group_lowest[g] = lowest_of_eight(slot_free[8*g +: 8]);
    end
    first_group = lowest_of_eight(group_free);
    free_found = |group_free;
    free_slot = SLOT_BITS'({first_group, group_lowest[first_group[$clog2(SLOT_GROUPS)-1:0]]});
  end

  // Register the choice
  logic                   choice_found;
  logic [SLICE_BITS-1:0]  choice_slice;
  logic [SLOT_BITS-1:0]   choice_slot;
  logic [1:0]             choice_settle;
  logic [SLICE_COUNT-1:0] enable_seen;
  logic                   enable_changed;
  logic                   reserve;

  assign enable_changed = slice_enable != enable_seen;
  assign reserve = header_waiting & ~reserved & (choice_settle == 2'd0) & choice_found &
                   ~enable_changed & ~(&open_entry_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_found <= 1'b0;
      choice_settle <= 2'd2;
    end else begin
      choice_found <= next_found;
      if (reserve || enable_changed) begin
        choice_settle <= 2'd2;
      end else if (choice_settle != 2'd0) begin
        choice_settle <= choice_settle - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    choice_slice <= next_slice;
    choice_slot <= free_slot;
    enable_seen <= slice_enable;
  end

  // Hold the reservation until the header beat is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      last_slice <= SLICE_BITS'(SLICE_COUNT - 1);
    end else if (reserve) begin
      reserved <= 1'b1;
      last_slice <= choice_slice;
    end else if (header_sent) begin
      reserved <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      reserved_tag <= header_tag;
      reserved_slice <= choice_slice;
      reserved_slot <= choice_slot;
    end
  end

  // Push on the header beat, pop on a close
  for (genvar o = 0; o < OPEN_LIST_DEPTH; o++) begin : g_open
    logic                          open_clk;
    logic [PRIMITIVE_TAG_BITS-1:0] tag;
    logic [SLICE_BITS-1:0]         slice;
    logic [SLOT_BITS-1:0]          slot;

    bci_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (header_sent & (write_pointer == OPEN_BITS'(o))),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
      tag <= reserved_tag;
      slice <= reserved_slice;
      slot <= reserved_slot;
    end

    assign open_entry_tag[o] = tag;
    assign open_entry_slice[o] = slice;
    assign open_entry_slot[o] = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      open_entry_valid <= '0;
    end else begin
      for (int o = 0; o < OPEN_LIST_DEPTH; o++) begin
        if (header_sent && write_pointer == OPEN_BITS'(o)) begin
          open_entry_valid[o] <= 1'b1;
        end else if (close && read_pointer == OPEN_BITS'(o)) begin
          open_entry_valid[o] <= 1'b0;
        end
      end
      if (header_sent) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (close) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign open_valid = open_entry_valid[read_pointer];
  assign open_tag = open_entry_tag[read_pointer];
  assign open_slice = open_entry_slice[read_pointer];
  assign open_slot = open_entry_slot[read_pointer];

  // Free entries are the slice's credits
  logic [SLICE_COUNT-1:0][ENTRY_BITS-1:0] free_entry;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      credit_available[s] = ~&entry_valid[s];
      free_entry[s] = '0;
      for (int e = SLICE_CREDITS - 1; e >= 0; e--) begin
        if (!entry_valid[s][e]) begin
          free_entry[s] = ENTRY_BITS'(e);
        end
      end
    end
  end

  // The intake's next handle is free when no entry holds it
  always_comb begin
    handle_free = 1'b1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int e = 0; e < SLICE_CREDITS; e++) begin
        if (entry_valid[s][e] && entry_handle[s][e] == handle) begin
          handle_free = 1'b0;
        end
      end
    end
  end

  // Register completions
  logic [SLICE_COUNT-1:0]                  message_valid;
  logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0] message_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= '0;
    end else begin
      message_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    message_handle <= done_handle;
  end

  // Take an entry on accept, free it on completion
  logic [SLICE_COUNT-1:0][SLICE_CREDITS-1:0] entry_take;
  logic [SLICE_COUNT-1:0][SLICE_CREDITS-1:0] entry_done;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int e = 0; e < SLICE_CREDITS; e++) begin
        entry_take[s][e] = accept && open_slice == SLICE_BITS'(s) && free_entry[s] == ENTRY_BITS'(e);
        entry_done[s][e] = message_valid[s] && entry_valid[s][e] &&
                           entry_handle[s][e] == message_handle[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      handle <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_done) | entry_take;
      if (accept) begin
        handle <= handle + 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice
    for (genvar e = 0; e < SLICE_CREDITS; e++) begin : g_entry
      logic                   entry_clk;
      logic [HANDLE_BITS-1:0] quad_handle;
      logic [SLOT_BITS-1:0]   quad_slot;

      bci_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_take[s][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        quad_handle <= handle;
        quad_slot <= open_slot;
      end

      assign entry_handle[s][e] = quad_handle;
      assign entry_slot[s][e] = quad_slot;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_in_flight <= 1'b0;
      primitive_open <= 1'b0;
    end else begin
      quad_in_flight <= |entry_valid;
      primitive_open <= (|open_entry_valid) | reserved;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> credit_available[open_slice]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> handle_free);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) header_sent |-> reserved);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) close |-> open_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) next_found |-> free_found);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) header_sent |-> !open_entry_valid[write_pointer]);

  for (genvar o = 0; o < OPEN_LIST_DEPTH; o++) begin : g_open_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        reserve |-> !(open_entry_valid[o] && open_entry_slice[o] == choice_slice &&
                      open_entry_slot[o] == choice_slot));
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice_checks
    for (genvar e = 0; e < SLICE_CREDITS; e++) begin : g_entry_checks
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          reserve && choice_slice == SLICE_BITS'(s) |-> !(entry_valid[s][e] && entry_slot[s][e] == choice_slot));
    end
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        message_valid[s] |-> $onehot(entry_done[s]));
  end

endmodule
