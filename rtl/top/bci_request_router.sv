// Request router
module bci_request_router
  import bci_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          running,
  input  logic                                          scan_en,
  input  logic [1:0]                                    vary_valid,
  input  logic [1:0][23:0]                              vary_data,
  output logic [1:0]                                    vary_ready,
  input  logic [SLICE_COUNT-1:0]                        ready_valid,
  input  logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0]       ready_handle,
  output logic                                          vary_handle_valid,
  output logic [HANDLE_BITS-1:0]                        vary_handle,
  output logic [SLICE_COUNT-1:0]                        request_valid,
  output logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0]       request_handle,
  output logic [SLICE_COUNT-1:0][COMPONENT_BITS-1:0]    request_component,
  output logic [SLICE_COUNT-1:0]                        request_derivative,
  output logic [SLICE_COUNT-1:0]                        request_last,
  output logic [SLICE_COUNT-1:0][TAG_BITS-1:0]          request_tag,
  output logic [SLICE_COUNT-1:0]                        request_bus,
  output logic [SLICE_COUNT-1:0]                        half_valid,
  output logic [SLICE_COUNT-1:0]                        half_bus,
  output logic [SLICE_COUNT-1:0]                        half_high,
  output logic [1:0]                                    dispatch_event,
  output logic [1:0]                                    drop_event,
  output logic [1:0]                                    drop_derivative
);

  localparam int HANDLES = 1 << HANDLE_BITS;

  // Ungranted derivative halves allowed per slice, the depth of the slice's half queue
  localparam int HALF_LIMIT = HALF_QUEUE_DEPTH;
  localparam int HALF_COUNT_BITS = $clog2(HALF_LIMIT + 1);

  // A half is granted at the earliest when the grant reaches the slice input register as
  // the half enters the slice's half queue.
  localparam int AGE_BITS = 5;
  localparam int ELIGIBLE_AGE = HALF_READY_OFFSET - HALF_GRANT_TO_BEAT;

  // The value beats that share a bus beat with a half granted now were dispatched this many
  // decisions earlier.
  localparam int VALUE_SLOT_LAG = VALUE_BEAT_OFFSET - HALF_GRANT_TO_BEAT;

  localparam int LANE_WAIT_BITS = $clog2(DERIVATIVE_LANE_CYCLES);

  typedef struct packed {
    logic [TAG_BITS-1:0]       tag;
    logic                      last;
    logic                      derivative;
    logic [COMPONENT_BITS-1:0] component;
    logic [HANDLE_BITS-1:0]    handle;
  } request_t;

  // Port skid buffers
  logic [1:0]           head_valid;
  request_t [1:0]       head;
  logic [1:0]           spare_valid;
  request_t [1:0]       spare;
  logic [1:0]           spare_stale;
  logic [1:0]           spare_marked;
  logic [1:0]           spare_marked_held;
  logic [1:0]           head_stale;
  logic [1:0]           head_fresh;
  logic [1:0]           pop;

  for (genvar p = 0; p < 2; p++) begin : g_port
    bci_skid_buffer #(
      .WIDTH ($bits(request_t))
    ) u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .running     (running),
      .in_valid    (vary_valid[p]),
      .in_data     (vary_data[p]),
      .in_ready    (vary_ready[p]),
      .pop         (pop[p]),
      .head_valid  (head_valid[p]),
      .head_data   (head[p]),
      .spare_valid (spare_valid[p]),
      .spare_data  (spare[p]),
      .spare_mark  (spare_stale[p]),
      .spare_marked_now  (spare_marked[p]),
      .spare_marked_held (spare_marked_held[p]),
      .head_marked (head_stale[p]),
      .head_fresh  (head_fresh[p])
    );
  end

  // Register ready messages
  logic [SLICE_COUNT-1:0]                  message_valid;
  logic [SLICE_COUNT-1:0][HANDLE_BITS-1:0] message_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= '0;
    end else begin
      message_valid <= ready_valid;
    end
  end

  always_ff @(posedge clk) begin
    message_handle <= ready_handle;
  end

  // Decode ready messages per handle
  logic [HANDLES-1:0]                 handle_set;
  logic [HANDLES-1:0][SLICE_BITS-1:0] handle_set_slice;

  always_comb begin
    handle_set = '0;
    handle_set_slice = '0;
    for (int h = 0; h < HANDLES; h++) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (message_valid[s] && message_handle[s] == HANDLE_BITS'(h)) begin
          handle_set[h] = 1'b1;
          handle_set_slice[h] = handle_set_slice[h] | SLICE_BITS'(s);
        end
      end
    end
  end

  // Quad table
  logic [HANDLES-1:0]                 handle_ready;
  logic [HANDLES-1:0][SLICE_BITS-1:0] handle_slice;
  logic [HANDLES-1:0]                 handle_clear;
  logic [HANDLES-1:0]                 handle_open;

  always_ff @(posedge clk) begin
    for (int h = 0; h < HANDLES; h++) begin
      if (handle_set[h]) begin
        handle_slice[h] <= handle_set_slice[h];
      end
    end
  end

  // Announce the lowest pending handle, searched in groups of eight
  localparam int GROUPS = HANDLES / 8;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index[2] = ~|bits[3:0];
    index[1] = index[2] ? ~|bits[5:4] : ~|bits[1:0];
    index[0] = ~bits[{index[2:1], 1'b0}];
    return index;
  endfunction

  logic [HANDLES-1:0]          pending;
  logic [GROUPS-1:0]           group_pending;
  logic [GROUPS-1:0][2:0]      group_lowest;
  logic [2:0]                  first_group;
  logic                        announce_found;
  logic [HANDLE_BITS-1:0]      announce_index;
  logic [HANDLES-1:0]          announce_clear;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pending[g] = |pending[8*g +: 8];
      group_lowest[g] = lowest_of_eight(pending[8*g +: 8]);
    end
    first_group = lowest_of_eight(group_pending);
    announce_found = |group_pending;
    announce_index = {first_group, group_lowest[first_group]};
    announce_clear = '0;
    announce_clear[announce_index] = announce_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      vary_handle_valid <= 1'b0;
    end else begin
      pending <= (pending & ~announce_clear) | handle_set;
      vary_handle_valid <= announce_found;
    end
  end

  always_ff @(posedge clk) begin
    vary_handle <= announce_index;
  end

  // A handle becomes ready two cycles after its announcement, the first cycle in which a
  // request sent after the announcement can be held. A request accepted earlier is dropped.
  logic                   announced_valid;
  logic [HANDLE_BITS-1:0] announced_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announced_valid <= 1'b0;
    end else begin
      announced_valid <= vary_handle_valid;
    end
  end

  always_ff @(posedge clk) begin
    announced_handle <= vary_handle;
  end

  always_comb begin
    handle_open = '0;
    handle_open[announced_handle] = announced_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_ready <= '0;
    end else begin
      handle_ready <= (handle_ready & ~handle_clear) | handle_open;
    end
  end

  // Lane occupancy
  logic [SLICE_COUNT-1:0][LANE_WAIT_BITS-1:0] lane_wait;
  logic [SLICE_COUNT-1:0]                     lane_free;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      lane_free[s] = lane_wait[s] == '0;
    end
  end

  // Ungranted halves per slice, oldest first
  logic [SLICE_COUNT-1:0][HALF_COUNT_BITS-1:0]        half_count;
  logic [SLICE_COUNT-1:0][HALF_LIMIT-1:0][AGE_BITS-1:0] half_age;
  logic [SLICE_COUNT-1:0]                              half_room;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      half_room[s] = half_count[s] < HALF_COUNT_BITS'(HALF_LIMIT);
    end
  end

  // Look up each head request
  logic [1:0]                 lookup_ready;
  logic [1:0][SLICE_BITS-1:0] lookup_slice;
  logic [1:0]                 slice_accepts;
  logic [1:0]                 last_blocked;
  logic [1:0]                 want;
  logic [1:0]                 drop;
  logic [1:0]                 go;
  logic                       same_slice;
  logic                       priority_port;

  // A request is checked in its first cycle in the buffer. It is dropped when its handle
  // was not ready then, or when a last request of its handle was accepted before it. A last
  // request that was itself marked to be dropped freed nothing, so it drops no later request.
  // Marks set in the same cycle are left out of these checks, which keeps them free of loops
  // and differs only where two last requests of one handle meet.
  logic [1:0] head_after_last;
  logic [1:0] spare_after_last;
  logic [1:0] head_last_kept;
  logic [1:0] spare_last_kept;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_last_kept[p] = head_valid[p] & head[p].last & ~head_stale[p];
      spare_last_kept[p] = spare_valid[p] & spare[p].last & ~spare_marked_held[p];
    end
    for (int p = 0; p < 2; p++) begin
      head_after_last[p] = head_fresh[p] & (
          (head_last_kept[1-p] & (head[1-p].handle == head[p].handle)) |
          (spare_last_kept[1-p] & (spare[1-p].handle == head[p].handle)));
      spare_after_last[p] =
          (head_last_kept[p] & (head[p].handle == spare[p].handle)) |
          (head_last_kept[1-p] & (head[1-p].handle == spare[p].handle)) |
          (spare_last_kept[1-p] & (spare[1-p].handle == spare[p].handle));
      spare_stale[p] = ~handle_ready[spare[p].handle] | spare_after_last[p];
      lookup_ready[p] = handle_ready[head[p].handle] & ~head_stale[p] & ~head_after_last[p];
      lookup_slice[p] = handle_slice[head[p].handle];
      if (head[p].derivative) begin
        slice_accepts[p] = lane_free[lookup_slice[p]] & half_room[lookup_slice[p]];
      end else begin
        slice_accepts[p] = lane_free[lookup_slice[p]];
      end
    end
  end

  // Hold a last request behind an older request of its quad on the other port
  // A request of the quad that the other port accepted after the last one is marked to be
  // dropped, so only unmarked entries hold it. Requests behind it on its own port are younger,
  // and two last requests of one quad do not wait for each other, so the rule cannot deadlock.
  logic [1:0] head_kept;
  logic [1:0] spare_kept;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_kept[p] = head_valid[p] & lookup_ready[p] & ~head[p].last;
      spare_kept[p] = spare_valid[p] & ~spare_marked[p] & ~spare[p].last;
    end
    for (int p = 0; p < 2; p++) begin
      last_blocked[p] = head[p].last & (
          (head_kept[1-p] & (head[1-p].handle == head[p].handle)) |
          (spare_kept[1-p] & (spare[1-p].handle == head[p].handle)));
    end
  end

  // Choose the dispatches of this cycle
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      drop[p] = head_valid[p] & ~lookup_ready[p];
      want[p] = head_valid[p] & lookup_ready[p] & slice_accepts[p] & ~last_blocked[p];
    end
    same_slice = lookup_slice[0] == lookup_slice[1];
    go[0] = want[0] & ~(want[1] & same_slice & priority_port);
    go[1] = want[1] & ~(want[0] & same_slice & ~priority_port);
    pop = go | drop;
  end

  // Alternate priority on each conflict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_port <= 1'b0;
    end else if (want[0] & want[1] & same_slice) begin
      priority_port <= ~priority_port;
    end
  end

  // Clear the ready bit on a last dispatch
  always_comb begin
    handle_clear = '0;
    for (int p = 0; p < 2; p++) begin
      if (go[p] & head[p].last) begin
        handle_clear[head[p].handle] = 1'b1;
      end
    end
  end

  // Select per slice
  logic [SLICE_COUNT-1:0] dispatch_from0;
  logic [SLICE_COUNT-1:0] dispatch_from1;
  logic [SLICE_COUNT-1:0] dispatch_any;
  logic [SLICE_COUNT-1:0] dispatch_derivative;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      dispatch_from0[s] = go[0] & (lookup_slice[0] == SLICE_BITS'(s));
      dispatch_from1[s] = go[1] & (lookup_slice[1] == SLICE_BITS'(s));
      dispatch_any[s] = dispatch_from0[s] | dispatch_from1[s];
      dispatch_derivative[s] = (dispatch_from0[s] & head[0].derivative) |
                               (dispatch_from1[s] & head[1].derivative);
    end
  end

  // Reserve lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wait <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (dispatch_any[s]) begin
          if (dispatch_derivative[s]) begin
            lane_wait[s] <= LANE_WAIT_BITS'(DERIVATIVE_LANE_CYCLES - 1);
          end else begin
            lane_wait[s] <= LANE_WAIT_BITS'(PLAIN_LANE_CYCLES - 1);
          end
        end else if (!lane_free[s]) begin
          lane_wait[s] <= lane_wait[s] - 1'b1;
        end
      end
    end
  end

  // Dispatch registers, one per slice
  // A port's request takes that port's bus for its value beat, so two dispatches of one cycle
  // never meet on a bus and the slot D + 11 is always free.
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_dispatch
    logic     dispatch_clk;
    request_t dispatched;
    logic     dispatched_bus;

    bci_clock_gate u_dispatch_gate (
      .clk         (clk),
      .enable      (dispatch_any[s]),
      .test_enable (scan_en),
      .gated_clk   (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      dispatched <= dispatch_from1[s] ? head[1] : head[0];
      dispatched_bus <= dispatch_from1[s];
    end

    assign request_handle[s] = dispatched.handle;
    assign request_component[s] = dispatched.component;
    assign request_derivative[s] = dispatched.derivative;
    assign request_last[s] = dispatched.last;
    assign request_tag[s] = dispatched.tag;
    assign request_bus[s] = dispatched_bus;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      dispatch_event <= '0;
      drop_event <= '0;
    end else begin
      request_valid <= dispatch_any;
      dispatch_event <= go;
      drop_event <= drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_derivative <= {head[1].derivative, head[0].derivative};
  end

  // Value beats per bus, by decision cycle
  logic [1:0][VALUE_SLOT_LAG:1]                 history_valid;
  logic [1:0][VALUE_SLOT_LAG:1][SLICE_BITS-1:0] history_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        history_valid[p] <= {history_valid[p][VALUE_SLOT_LAG-1:1], go[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      history_slice[p] <= {history_slice[p][VALUE_SLOT_LAG-1:1], lookup_slice[p]};
    end
  end

  // Free half positions and value senders of the granted bus beat
  logic [1:0]             bus_free;
  logic [SLICE_COUNT-1:0] value_sender;

  always_comb begin
    value_sender = '0;
    for (int b = 0; b < 2; b++) begin
      bus_free[b] = ~history_valid[b][VALUE_SLOT_LAG];
      if (history_valid[b][VALUE_SLOT_LAG]) begin
        value_sender[history_slice[b][VALUE_SLOT_LAG]] = 1'b1;
      end
    end
  end

  // Rank the eligible halves by age
  logic [SLICE_COUNT-1:0]                head_half_eligible;
  logic [SLICE_COUNT-1:0][AGE_BITS-1:0]  head_age;
  logic [SLICE_COUNT-1:0][2:0]           rank;
  logic [2:0]                            free_positions;
  logic [SLICE_COUNT-1:0]                grant;
  logic [SLICE_COUNT-1:0]                grant_bus;
  logic [SLICE_COUNT-1:0]                grant_high;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      head_age[s] = half_age[s][0];
      head_half_eligible[s] = (half_count[s] != '0) & (head_age[s] >= AGE_BITS'(ELIGIBLE_AGE)) &
                              ~value_sender[s];
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      rank[s] = '0;
      for (int j = 0; j < SLICE_COUNT; j++) begin
        if (j != s && head_half_eligible[j]) begin
          if (head_age[j] > head_age[s] || (head_age[j] == head_age[s] && j < s)) begin
            rank[s] = rank[s] + 3'd1;
          end
        end
      end
    end
    free_positions = {bus_free[0] & bus_free[1], bus_free[0] ^ bus_free[1], 1'b0};
    for (int s = 0; s < SLICE_COUNT; s++) begin
      grant[s] = head_half_eligible[s] & (rank[s] < free_positions);
      grant_bus[s] = bus_free[0] ? rank[s][1] : 1'b1;
      grant_high[s] = rank[s][0];
    end
  end

  // Grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= '0;
    end else begin
      half_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    half_bus <= grant_bus;
    half_high <= grant_high;
  end

  // Count the ungranted halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_count <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        half_count[s] <= half_count[s] + HALF_COUNT_BITS'(dispatch_derivative[s]) -
                         HALF_COUNT_BITS'(grant[s]);
      end
    end
  end

  // Age the ungranted halves
  // The ages are incremented from registers ahead of the late grant and dispatch, which only
  // select the shifted queue and the slot of a new half.
  logic [SLICE_COUNT-1:0][HALF_LIMIT-1:0][AGE_BITS-1:0] half_age_older;
  logic [SLICE_COUNT-1:0][HALF_LIMIT-1:0][AGE_BITS-1:0] half_age_shifted;
  logic [SLICE_COUNT-1:0][HALF_LIMIT-1:0]               append_kept;
  logic [SLICE_COUNT-1:0][HALF_LIMIT-1:0]               append_shifted;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int i = 0; i < HALF_LIMIT; i++) begin
        half_age_older[s][i] = (half_age[s][i] == '1) ? half_age[s][i] : half_age[s][i] + 1'b1;
        append_kept[s][i] = half_count[s] == HALF_COUNT_BITS'(i);
        append_shifted[s][i] = half_count[s] == HALF_COUNT_BITS'(i + 1);
      end
      half_age_shifted[s] = half_age_older[s] >> AGE_BITS;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int i = 0; i < HALF_LIMIT; i++) begin
        if (dispatch_derivative[s] && (grant[s] ? append_shifted[s][i] : append_kept[s][i])) begin
          half_age[s][i] <= '0;
        end else if (grant[s]) begin
          half_age[s][i] <= half_age_shifted[s][i];
        end else begin
          half_age[s][i] <= half_age_older[s][i];
        end
      end
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(go[0] & go[1] & same_slice));

  for (genvar p = 0; p < 2; p++) begin : g_port_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        go[p] |-> lane_free[lookup_slice[p]]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        go[p] & head[p].derivative |-> half_room[lookup_slice[p]]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        go[p] & head[p].last |-> !(head_valid[1-p] & !drop[1-p] & !head[1-p].last &
                                   head[1-p].handle == head[p].handle) &&
                                 !(spare_valid[1-p] & !spare_marked[1-p] & !spare[1-p].last &
                                   spare[1-p].handle == head[p].handle));
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        half_count[s] <= HALF_COUNT_BITS'(HALF_LIMIT));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        grant[s] |-> !value_sender[s] && !(bus_free[0] == 1'b0 && grant_bus[s] == 1'b0) &&
                     !(bus_free[1] == 1'b0 && grant_bus[s] == 1'b1));
    for (genvar j = 0; j < SLICE_COUNT; j++) begin : g_pair
      if (j != s) begin : g_other
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
            grant[s] & grant[j] |-> {grant_bus[s], grant_high[s]} != {grant_bus[j], grant_high[j]});
      end
    end
  end

endmodule
