// Attribute store
module bci_attribute_store
  import bci_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // setup writes at the slice pins
  input  logic                       write_valid,
  input  logic [SLOT_BITS-1:0]       write_slot,
  input  logic [BEAT_INDEX_BITS-1:0] write_beat,
  input  logic                       write_last,
  input  logic [127:0]               write_data,
  output logic                       write_credit,

  // slot state of the queue head
  input  logic [SLOT_BITS-1:0]       query_slot,
  output logic                       query_planes_ready,
  output logic                       query_complete,
  output logic                       header_enter_valid,
  output logic                       last_enter_valid,
  output logic [SLOT_BITS-1:0]       enter_slot,

  // lane read
  input  logic                       lane_read_valid,
  input  logic [SLOT_BITS-1:0]       lane_read_slot,
  input  logic [5:0]                 lane_read_word,

  // plane read
  input  logic                       planes_read_valid,
  input  logic [SLOT_BITS-1:0]       planes_read_slot,
  input  logic                       planes_read_high,
  output logic                       planes_read_grant,

  // read data
  output logic [7:0][31:0]           line_words,
  output logic [2:0][31:0]           window_words
);

  localparam int QUEUE_INDEX_BITS = $clog2(WRITE_QUEUE_DEPTH);
  localparam logic [BEAT_INDEX_BITS-1:0] PLANES_LAST_BEAT = 4'd2;

  // write input register
  logic                       write_valid_q;
  logic [SLOT_BITS-1:0]       write_slot_q;
  logic [BEAT_INDEX_BITS-1:0] write_beat_q;
  logic                       write_last_q;
  logic [127:0]               write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q <= write_slot;
    write_beat_q <= write_beat;
    write_last_q <= write_last;
    write_data_q <= write_data;
  end

  // Track each slot's planes and setup completion
  logic [SLOTS_PER_SLICE-1:0] planes_in;
  logic [SLOTS_PER_SLICE-1:0] setup_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planes_in <= '0;
      setup_complete <= '0;
    end else if (write_valid_q) begin
      if (write_beat_q == '0) begin
        planes_in[write_slot_q] <= 1'b0;
        setup_complete[write_slot_q] <= 1'b0;
      end
      if (write_beat_q == PLANES_LAST_BEAT) begin
        planes_in[write_slot_q] <= 1'b1;
      end
      if (write_last_q) begin
        setup_complete[write_slot_q] <= 1'b1;
      end
    end
  end

  assign header_enter_valid = write_valid_q && write_beat_q == '0;
  assign last_enter_valid = write_valid_q & write_last_q;
  assign enter_slot = write_slot_q;
  assign query_planes_ready = planes_in[query_slot];
  assign query_complete = setup_complete[query_slot] | (last_enter_valid && enter_slot == query_slot);

  // write queue
  logic [WRITE_QUEUE_DEPTH-1:0] low_pending;
  logic [WRITE_QUEUE_DEPTH-1:0] high_pending;
  logic [QUEUE_INDEX_BITS-1:0]  queue_head;
  logic [QUEUE_INDEX_BITS-1:0]  queue_tail;
  logic [WRITE_QUEUE_DEPTH-1:0] queue_push;

  logic [SLOT_BITS-1:0] entry_slot [WRITE_QUEUE_DEPTH];
  logic                 entry_odd [WRITE_QUEUE_DEPTH];
  logic [2:0]           entry_low_line [WRITE_QUEUE_DEPTH];
  logic [2:0]           entry_high_line [WRITE_QUEUE_DEPTH];
  logic [127:0]         entry_data [WRITE_QUEUE_DEPTH];

  logic [2:0] low_line_next;

  // Place beat k's pairs at words 4k-2 and 4k of the slot
  assign low_line_next = write_beat_q[3:1] - {2'b00, ~write_beat_q[0]};

  for (genvar entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] slot;
    logic                 odd;
    logic [2:0]           low_line;
    logic [2:0]           high_line;
    logic [127:0]         data;

    assign queue_push[entry] = write_valid_q && queue_tail == QUEUE_INDEX_BITS'(entry);

    bci_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= write_slot_q;
      odd <= write_beat_q[0];
      low_line <= low_line_next;
      high_line <= write_beat_q[3:1];
      data <= write_data_q;
    end

    assign entry_slot[entry] = slot;
    assign entry_odd[entry] = odd;
    assign entry_low_line[entry] = low_line;
    assign entry_high_line[entry] = high_line;
    assign entry_data[entry] = data;
  end

  // Map entry parts to sub-banks
  //   sub-bank 0: high pair of an even beat    sub-bank 1: low pair of an odd beat
  //   sub-bank 2: high pair of an odd beat     sub-bank 3: low pair of an even beat
  logic [3:0] part_pending [WRITE_QUEUE_DEPTH];
  logic [7:0] part_row [WRITE_QUEUE_DEPTH][4];

  always_comb begin
    for (int entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin
      part_pending[entry][0] = high_pending[entry] & ~entry_odd[entry];
      part_pending[entry][1] = low_pending[entry] & entry_odd[entry];
      part_pending[entry][2] = high_pending[entry] & entry_odd[entry];
      part_pending[entry][3] = low_pending[entry] & ~entry_odd[entry];
      part_row[entry][0] = {entry_slot[entry], entry_high_line[entry]};
      part_row[entry][1] = {entry_slot[entry], entry_low_line[entry]};
      part_row[entry][2] = {entry_slot[entry], entry_high_line[entry]};
      part_row[entry][3] = {entry_slot[entry], entry_low_line[entry]};
    end
  end

  // Arbitrate the read port, lane first
  logic [3:0]       read_enable;
  logic [4:0]       read_slot;
  logic [2:0]       read_line;
  logic [2:0]       read_offset;
  logic [3:0][7:0]  read_row;
  logic [3:0]       lane_first_bank;

  assign planes_read_grant = planes_read_valid & ~lane_read_valid;
  assign lane_first_bank = 4'b0001 << lane_read_word[2:1];

  always_comb begin
    if (lane_read_valid) begin
      read_enable = lane_first_bank | {lane_first_bank[2:0], lane_first_bank[3]};
      read_slot = lane_read_slot;
      read_line = lane_read_word[5:3];
      read_offset = lane_read_word[2:0];
    end else begin
      read_enable = !planes_read_valid ? 4'b0000 : planes_read_high ? 4'b0001 : 4'b1111;
      read_slot = planes_read_slot;
      read_line = {2'b00, planes_read_high};
      read_offset = 3'd0;
    end
  end

  // Drain the head beat into sub-banks that no read uses
  logic [3:0]                  write_enable;
  logic [3:0][7:0]             write_row;
  logic [3:0][63:0]            write_data_bank;
  logic [3:0]                  head_left;
  logic                        queue_pop;

  assign write_enable = part_pending[queue_head] & ~read_enable;
  assign head_left = part_pending[queue_head] & read_enable;
  assign queue_pop = (low_pending[queue_head] | high_pending[queue_head]) && head_left == 4'b0000;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_row[bank] = part_row[queue_head][bank];
    end
  end

  assign write_data_bank[0] = entry_data[queue_head][127:64];
  assign write_data_bank[1] = entry_data[queue_head][63:0];
  assign write_data_bank[2] = entry_data[queue_head][127:64];
  assign write_data_bank[3] = entry_data[queue_head][63:0];

  // Update the pending parts and the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_pending <= '0;
      high_pending <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      write_credit <= 1'b0;
    end else begin
      if (write_enable[1] | write_enable[3]) begin
        low_pending[queue_head] <= 1'b0;
      end
      if (write_enable[0] | write_enable[2]) begin
        high_pending[queue_head] <= 1'b0;
      end
      if (write_valid_q) begin
        low_pending[queue_tail] <= write_beat_q != '0;
        high_pending[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      write_credit <= queue_pop;
    end
  end

  // Hold each read's rows for the forwarding match in the data cycle
  logic [3:0]                   read_enable_q;
  logic [3:0][7:0]              read_row_q;
  logic [WRITE_QUEUE_DEPTH-1:0] pushed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 4'b0000;
      pushed_q <= '0;
    end else begin
      read_enable_q <= read_enable;
      pushed_q <= queue_push;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= read_row;
  end

  // Match the queue in the data cycle. A pair that was read stayed pending, since its
  // sub-bank was not written in the read cycle. The beat that entered the queue after
  // the read is newer than the read and is left out.
  logic [WRITE_QUEUE_DEPTH-1:0] forward_match [4];
  logic [WRITE_QUEUE_DEPTH-1:0] forward_pick [4];
  logic [WRITE_QUEUE_DEPTH-1:0] newer [WRITE_QUEUE_DEPTH];
  logic [3:0]                   forward_enable;
  logic [3:0][63:0]             forward_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin
        forward_match[bank][entry] = read_enable_q[bank] & part_pending[entry][bank] & ~pushed_q[entry]
                                     & (part_row[entry][bank] == read_row_q[bank]);
      end
    end
  end

  // Rank the entries by age from the head
  always_comb begin
    for (int entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin
      for (int other = 0; other < WRITE_QUEUE_DEPTH; other++) begin
        newer[entry][other] = QUEUE_INDEX_BITS'(other - queue_head) > QUEUE_INDEX_BITS'(entry - queue_head);
      end
    end
  end

  // Take the newest match of each sub-bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      forward_data[bank] = '0;
      for (int entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin
        forward_pick[bank][entry] = forward_match[bank][entry] & ~|(forward_match[bank] & newer[entry]);
        if (forward_pick[bank][entry]) begin
          forward_data[bank] = forward_data[bank] | ((bank % 2 == 0) ? entry_data[entry][127:64] : entry_data[entry][63:0]);
        end
      end
      forward_enable[bank] = |forward_match[bank];
    end
  end

  bci_store_banks u_banks (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_line      (read_line),
    .read_offset    (read_offset),
    .read_row       (read_row),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data_bank),
    .forward_enable (forward_enable),
    .forward_data   (forward_data),
    .line_words     (line_words),
    .window_words   (window_words)
  );

  // Read and write never meet on one sub-bank
  a_bank_port: assert property (@(posedge clk) disable iff (!rst_n)
    (read_enable & write_enable) == 4'b0000);

  // Queue occupancy stays within the write credits
  a_write_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    write_valid_q |-> !(low_pending[queue_tail] | high_pending[queue_tail]));

endmodule
