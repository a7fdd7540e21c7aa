// STATUS bit 2 edge check
module bci_status_edges_check (
  input logic             clk,
  input logic             rst_n,
  input logic             block_rst_n,
  input logic [1:0]       vary_valid,
  input logic [1:0]       vary_ready,
  input logic [1:0][23:0] vary_data,
  input logic [1:0]       result_valid,
  input logic [1:0]       result_kind,
  input logic [1:0][11:0] result_tag,
  input logic [1:0]       result_hi_valid,
  input logic [1:0][11:0] result_tag_hi,
  input logic [1:0]       dispatch_counted,
  input logic [1:0]       drop_counted,
  input logic [15:0]      drop_count,
  input logic             status_bit
);

  localparam int SET_DELAY = 3;
  localparam int PRINTED_ERRORS = 20;
  localparam int DROP_COUNT_MAX = 65535;

  // One request as the interface sees it
  // Its window of bit 2 runs from start through stop. Stop stays -1 until the request's last
  // result piece is seen, which sets it to the next cycle, or until the counters' input counts
  // its drop, which sets it to that cycle, since DROP_COUNT shows the drop one cycle later.
  class request_entry;
    int          port;
    logic [11:0] tag;
    bit          value_owed;
    bit          half_owed;
    bit          left_port;
    bit          dropped;
    int          start;
    int          stop;
  endclass

  request_entry in_flight [$];
  request_entry port_order [2][$];

  int          cycle;
  int          compared;
  int          compared_set;
  int          rises;
  int          falls;
  int          single_clear_gaps;
  int          accepted_count;
  int          pieces_matched;
  int          drops_counted;
  int          dispatches_counted;
  int          errors;
  int          expected_history [3];
  bit          status_previous;
  logic [15:0] drop_count_previous;
  int          drops_previous;
  bit          count_known;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("STATUS EDGES ERROR clk cycle %0d: %s", cycle, message);
    end
  endfunction

  // Pay one result piece under a tag, to the oldest request that owes it
  function automatic void pay(logic [11:0] tag, bit half, int port, string position);
    foreach (in_flight[index]) begin
      request_entry entry = in_flight[index];
      if (entry.tag != tag || entry.dropped) begin
        continue;
      end
      if (!half && entry.value_owed) begin
        entry.value_owed = 1'b0;
      end else if (half && entry.half_owed) begin
        entry.half_owed = 1'b0;
      end else begin
        continue;
      end
      pieces_matched++;
      if (!entry.left_port) begin
        fail($sformatf("result%0d: %s of tag %0d before its request left port %0d", port, position, tag,
                       entry.port));
      end
      if (!entry.value_owed && !entry.half_owed) begin
        entry.stop = cycle + 1;
      end
      return;
    end
    fail($sformatf("result%0d: %s of tag %0d, which no accepted request owes", port, position, tag));
  endfunction

  // Take the head of a port as dispatched or dropped
  function automatic void leave_port(int port, bit dropped);
    request_entry entry;
    if (port_order[port].size() == 0) begin
      fail($sformatf("port %0d: %s counted with no accepted request waiting", port,
                     dropped ? "a drop" : "a dispatch"));
      return;
    end
    entry = port_order[port].pop_front();
    entry.left_port = 1'b1;
    if (dropped) begin
      entry.dropped = 1'b1;
      entry.stop = cycle;
      drops_counted++;
    end else begin
      dispatches_counted++;
    end
  endfunction

  function automatic bit rule_value();
    foreach (in_flight[index]) begin
      request_entry entry = in_flight[index];
      if (cycle >= entry.start && (entry.stop < 0 || cycle <= entry.stop)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Clear the requests with the block's reset
  function automatic void clear_requests();
    in_flight.delete();
    port_order[0].delete();
    port_order[1].delete();
    count_known = 1'b0;
  endfunction

  // Follow the ports, then compare bit 2 in every cycle
  // Everything is sampled at the rising edge that ends the cycle, before the block's registers
  // take their next values.
  always @(posedge clk) begin
    bit           expected;
    int           drops_now;
    int           count;
    int           sum;
    request_entry entry;
    cycle++;

    if (block_rst_n !== 1'b1) begin
      clear_requests();
    end else begin
      // Check that DROP_COUNT counts what the reference takes as counted
      // A write that clears the count in the same cycle leaves only the new drops.
      if (count_known) begin
        count = int'(drop_count);
        sum = int'(drop_count_previous) + drops_previous;
        if (sum > DROP_COUNT_MAX) begin
          sum = DROP_COUNT_MAX;
        end
        if (count != sum && count != drops_previous) begin
          fail($sformatf("DROP_COUNT moves from %0d to %0d with %0d drops counted", drop_count_previous,
                         drop_count, drops_previous));
        end
      end
      drops_now = 0;

      // Take dispatches and drops in port order
      for (int port = 0; port < 2; port++) begin
        if (dispatch_counted[port] === 1'b1 && drop_counted[port] === 1'b1) begin
          fail($sformatf("port %0d: a dispatch and a drop counted in one cycle", port));
        end else if (dispatch_counted[port] === 1'b1) begin
          leave_port(port, 1'b0);
        end else if (drop_counted[port] === 1'b1) begin
          leave_port(port, 1'b1);
          drops_now++;
        end
      end

      // Pay the pieces at the result ports
      for (int port = 0; port < 2; port++) begin
        if (result_valid[port] === 1'b1) begin
          if (result_kind[port] === 1'b0) begin
            pay(result_tag[port], 1'b0, port, "value beat");
          end else begin
            pay(result_tag[port], 1'b1, port, "low derivative half");
            if (result_hi_valid[port] === 1'b1) begin
              pay(result_tag_hi[port], 1'b1, port, "high derivative half");
            end
          end
        end
      end

      // Record the requests accepted in this cycle
      for (int port = 0; port < 2; port++) begin
        if (vary_valid[port] === 1'b1 && vary_ready[port] === 1'b1) begin
          entry = new();
          entry.port = port;
          entry.tag = vary_data[port][23:12];
          entry.value_owed = 1'b1;
          entry.half_owed = vary_data[port][10];
          entry.left_port = 1'b0;
          entry.dropped = 1'b0;
          entry.start = cycle + SET_DELAY;
          entry.stop = -1;
          in_flight.push_back(entry);
          port_order[port].push_back(entry);
          accepted_count++;
        end
      end
      drop_count_previous = drop_count;
      drops_previous = drops_now;
      count_known = 1'b1;
    end

    // Compare with the rule
    if (rst_n === 1'b1 && block_rst_n === 1'b1) begin
      expected = rule_value();
      compared++;
      if (expected) begin
        compared_set++;
      end
      if (status_bit !== expected) begin
        fail($sformatf("STATUS bit 2 is %b, the rule gives %b", status_bit, expected));
      end
      if (status_bit === 1'b1 && status_previous === 1'b0) begin
        rises++;
      end
      if (status_bit === 1'b0 && status_previous === 1'b1) begin
        falls++;
      end
      expected_history = '{expected_history[1], expected_history[2], int'(expected)};
      if (expected_history[0] == 1 && expected_history[1] == 0 && expected_history[2] == 1) begin
        single_clear_gaps++;
      end
      status_previous = status_bit;
    end else begin
      status_previous = 1'b0;
      expected_history = '{0, 0, 0};
    end

    // Forget the requests whose window has closed
    for (int index = in_flight.size() - 1; index >= 0; index--) begin
      if (in_flight[index].left_port && in_flight[index].stop >= 0 && in_flight[index].stop < cycle) begin
        in_flight.delete(index);
      end
    end
  end

  final begin
    $display("STATUS EDGES %0d clk cycles compared, %0d with bit 2 set, %0d rises, %0d falls, %0d one-cycle clear gaps",
             compared, compared_set, rises, falls, single_clear_gaps);
    $display("STATUS EDGES %0d requests accepted, %0d dispatches and %0d drops counted, %0d result pieces paid, %0d requests open at the end",
             accepted_count, dispatches_counted, drops_counted, pieces_matched, in_flight.size());
    $display("STATUS EDGES %0d errors", errors);
  end

endmodule

bind goldeye_bci bci_status_edges_check u_status_edges_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .block_rst_n      (clk_rst_n),
  .vary_valid       ({vary1_valid, vary0_valid}),
  .vary_ready       ({vary1_ready, vary0_ready}),
  .vary_data        ({vary1_data, vary0_data}),
  .result_valid     ({result1_valid, result0_valid}),
  .result_kind      ({result1_kind, result0_kind}),
  .result_tag       ({result1_tag, result0_tag}),
  .result_hi_valid  ({result1_hi_valid, result0_hi_valid}),
  .result_tag_hi    ({result1_tag_hi, result0_tag_hi}),
  .dispatch_counted (u_registers.u_clk_registers.dispatch_seen),
  .drop_counted     (u_registers.u_clk_registers.drop_seen),
  .drop_count       (u_registers.u_clk_registers.drop_count),
  .status_bit       (u_registers.u_clk_registers.status[2])
);
