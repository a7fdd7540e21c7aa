// Request tracker testbench
module bci_request_tracker_tb;

  localparam int RANDOM_CYCLES = 40000;
  localparam int PIECES_MAX = 88;
  localparam int OPEN = 32'h7FFF_FFFF;
  localparam int REPORTED_ERRORS = 10;

  logic       clk;
  logic       rst_n;
  logic [1:0] accept;
  logic [1:0] accept_derivative;
  logic [1:0] drop_event;
  logic [1:0] drop_derivative;
  logic [1:0] result_valid;
  logic [1:0] result_hi_valid;
  logic       request_in_flight;

  bci_request_tracker dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .accept            (accept),
    .accept_derivative (accept_derivative),
    .drop_event        (drop_event),
    .drop_derivative   (drop_derivative),
    .result_valid      (result_valid),
    .result_hi_valid   (result_hi_valid),
    .request_in_flight (request_in_flight)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Requests of the model
  // The output is set for a request from two cycles after its acceptance through the cycle of
  // its last piece at the inputs, or of its drop event. A reset ends every request at once.
  typedef struct {
    int accepted;
    int finished;
    bit derivative;
    bit dropping;
    int drop_after;
    int value_cycle;
    bit value_sent;
    bit half_sent;
  } request_t;

  request_t requests [int];
  int       next_request;
  int       cycle;
  int       errors;
  int       checked_set;
  int       checked_clear;
  int       most_owed;
  int       pieces_in_one_cycle;
  int       drops_seen;
  int       resets_seen;
  bit       in_reset;

  function automatic void error(string text);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic bit expected_in_flight();
    foreach (requests[index]) begin
      if (requests[index].accepted + 2 <= cycle && cycle <= requests[index].finished) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int owed_pieces();
    int owed = 0;
    foreach (requests[index]) begin
      if (requests[index].finished == OPEN) begin
        owed += int'(!requests[index].value_sent) + int'(requests[index].derivative && !requests[index].half_sent);
      end
    end
    return owed;
  endfunction

  // Drive one cycle's inputs
  // Each call names what happens in this cycle, at the edge that ends it.
  function automatic int accept_request(int port, bit derivative);
    request_t request;
    accept[port] = 1'b1;
    accept_derivative[port] = derivative;
    request.accepted = cycle;
    request.finished = OPEN;
    request.derivative = derivative;
    request.dropping = 1'b0;
    request.drop_after = 0;
    request.value_cycle = OPEN;
    request.value_sent = 1'b0;
    request.half_sent = 1'b0;
    requests[next_request] = request;
    next_request++;
    return next_request - 1;
  endfunction

  function automatic void send_value(int port, int index);
    result_valid[port] = 1'b1;
    requests[index].value_sent = 1'b1;
    requests[index].value_cycle = cycle;
    if (!requests[index].derivative) begin
      requests[index].finished = cycle;
    end
  endfunction

  // Send a derivative beat with its low half, and a high half when high is not negative
  function automatic void send_halves(int port, int low, int high);
    result_valid[port] = 1'b1;
    requests[low].half_sent = 1'b1;
    requests[low].finished = cycle;
    if (high >= 0) begin
      result_hi_valid[port] = 1'b1;
      requests[high].half_sent = 1'b1;
      requests[high].finished = cycle;
    end
  endfunction

  function automatic void drop_request(int port, int index);
    drop_event[port] = 1'b1;
    drop_derivative[port] = requests[index].derivative;
    drops_seen++;
    requests[index].finished = cycle;
  endfunction

  function automatic void reset_cycle();
    rst_n = 1'b0;
    foreach (requests[index]) begin
      if (requests[index].finished > cycle) begin
        requests[index].finished = cycle;
      end
    end
  endfunction

  // Leave the data inputs random where their valid is low, since the router clocks them freely
  function automatic void idle_inputs();
    rst_n = 1'b1;
    accept = '0;
    accept_derivative = 2'($urandom);
    drop_event = '0;
    drop_derivative = 2'($urandom);
    result_valid = '0;
    result_hi_valid = '0;
  endfunction

  // Forget finished requests that no longer set the output
  function automatic void prune();
    int finished [$];
    foreach (requests[index]) begin
      if (requests[index].finished < cycle - 1) begin
        finished.push_back(index);
      end
    end
    foreach (finished[position]) begin
      requests.delete(finished[position]);
    end
  endfunction

  // Close the cycle, then check the output of the next one
  task automatic next_cycle();
    int owed = owed_pieces();
    if (owed > most_owed) begin
      most_owed = owed;
    end
    if (!rst_n && !in_reset) begin
      resets_seen++;
    end
    in_reset = !rst_n;
    if (rst_n && 3'(result_valid[0]) + 3'(result_valid[1]) + 3'(result_hi_valid[0]) + 3'(result_hi_valid[1]) == 3'd4) begin
      pieces_in_one_cycle++;
    end
    @(posedge clk);
    @(negedge clk);
    cycle++;
    check_output();
    idle_inputs();
  endtask

  function automatic void check_output();
    bit expected = expected_in_flight();
    if (request_in_flight !== expected) begin
      error($sformatf("request_in_flight is %b, expected %b", request_in_flight, expected));
    end
    if (expected) begin
      checked_set++;
    end else begin
      checked_clear++;
    end
    prune();
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // Count the cycles with the output clear
  int low_cycles;

  task automatic watch_low(int cycles);
    low_cycles = 0;
    repeat (cycles) begin
      next_cycle();
      if (request_in_flight === 1'b0) begin
        low_cycles++;
      end
    end
  endtask

  // Directed cases
  task automatic two_in_one_cycle();
    int first;
    int second;
    $display("phase 1: two requests accepted in one cycle");

    // Accept two plain requests and return both value beats in one cycle
    first = accept_request(0, 1'b0);
    second = accept_request(1, 1'b0);
    idle(1);
    if (request_in_flight !== 1'b0) begin
      error("request_in_flight set one cycle after the acceptance");
    end
    idle(13);
    send_value(0, second);
    send_value(1, first);
    idle(4);

    // Accept a derivative request on port 0 and a plain one on port 1, then the reverse
    for (int order = 0; order < 2; order++) begin
      first = accept_request(0, order == 0);
      second = accept_request(1, order == 1);
      idle(14);
      send_value(0, first);
      send_value(1, second);
      idle(3);
      send_halves(order, order == 0 ? first : second, -1);
      idle(4);
    end

    // Accept two derivative requests and pair their halves in one beat
    first = accept_request(0, 1'b1);
    second = accept_request(1, 1'b1);
    idle(14);
    send_value(1, first);
    send_value(0, second);
    idle(3);
    send_halves(1, second, first);
    idle(4);
  endtask

  task automatic derivative_halves();
    int first;
    int second;
    int third;
    int fourth;
    $display("phase 2: derivative halves, low, high and four pieces in one cycle");

    // Send a derivative request's half as the low half of its own beat
    first = accept_request(0, 1'b1);
    idle(14);
    send_value(0, first);
    idle(3);
    send_halves(0, first, -1);
    idle(4);

    // Send one request's half as the high half behind an older request's low half
    first = accept_request(0, 1'b1);
    idle(1);
    second = accept_request(1, 1'b1);
    idle(13);
    send_value(0, first);
    idle(1);
    send_value(1, second);
    idle(3);
    send_halves(0, first, second);
    idle(4);

    // Send the halves of two requests in turn, the younger first, on different ports
    first = accept_request(0, 1'b1);
    second = accept_request(1, 1'b1);
    idle(14);
    send_value(0, first);
    send_value(1, second);
    idle(3);
    send_halves(1, second, -1);
    idle(1);
    send_halves(0, first, -1);
    idle(4);

    // Send four halves of four requests on both ports in one cycle
    first = accept_request(0, 1'b1);
    second = accept_request(1, 1'b1);
    idle(1);
    third = accept_request(0, 1'b1);
    fourth = accept_request(1, 1'b1);
    idle(13);
    send_value(0, first);
    send_value(1, second);
    idle(1);
    send_value(0, third);
    send_value(1, fourth);
    idle(3);
    send_halves(0, first, third);
    send_halves(1, fourth, second);
    idle(4);
  endtask

  task automatic drops();
    int first;
    int second;
    $display("phase 3: drops on each port, on both, of derivative requests, behind a waiting request");

    // Drop a plain request on each port at the earliest, two cycles after its acceptance
    for (int port = 0; port < 2; port++) begin
      first = accept_request(port, 1'b0);
      idle(2);
      drop_request(port, first);
      idle(4);
    end

    // Drop a derivative request on each port
    for (int port = 0; port < 2; port++) begin
      first = accept_request(port, 1'b1);
      idle(3);
      drop_request(port, first);
      idle(4);
    end

    // Drop two derivative requests in one cycle, then a plain and a derivative one
    for (int mix = 0; mix < 2; mix++) begin
      first = accept_request(0, 1'b1);
      second = accept_request(1, mix == 0);
      idle(2);
      drop_request(0, first);
      drop_request(1, second);
      idle(4);
    end

    // Drop a request behind a waiting one on its port, while the waiting one is in flight
    first = accept_request(1, 1'b1);
    idle(1);
    second = accept_request(1, 1'b1);
    idle(5);
    drop_request(1, second);
    idle(8);
    send_value(1, first);
    idle(3);
    send_halves(0, first, -1);
    idle(4);

    // Drop in the cycle of another request's last piece, on the other port
    first = accept_request(0, 1'b0);
    second = accept_request(1, 1'b1);
    idle(14);
    send_value(0, first);
    drop_request(1, second);
    idle(4);
  endtask

  task automatic acceptance_at_last_piece();
    int first;
    int second;
    $display("phase 4: an acceptance in the cycle of another request's last piece");

    // Accept one cycle ahead of the last piece, so the output never falls
    for (int kind = 0; kind < 3; kind++) begin
      first = accept_request(0, kind == 1);
      idle(14);
      if (kind == 2) begin
        second = accept_request(1, 1'b0);
        idle(1);
        drop_request(0, first);
      end else if (kind == 1) begin
        send_value(0, first);
        idle(2);
        second = accept_request(1, 1'b0);
        idle(1);
        send_halves(1, first, -1);
      end else begin
        second = accept_request(1, 1'b0);
        idle(1);
        send_value(0, first);
      end
      watch_low(16);
      if (low_cycles != 0) begin
        error($sformatf("request_in_flight fell for %0d cycles with the next request accepted a cycle ahead (case %0d)",
                        low_cycles, kind));
      end
      send_value(1, second);
      idle(4);
    end

    // Accept in the cycle of the last piece, which leaves exactly one cycle clear
    for (int kind = 0; kind < 2; kind++) begin
      first = accept_request(0, kind == 1);
      idle(14);
      if (kind == 1) begin
        send_value(0, first);
        idle(3);
        send_halves(0, first, -1);
      end else begin
        send_value(0, first);
      end
      second = accept_request(0, 1'b0);
      watch_low(14);
      if (low_cycles != 1) begin
        error($sformatf("request_in_flight clear for %0d cycles between a last piece and an acceptance in its cycle, expected 1 (case %0d)",
                        low_cycles, kind));
      end
      send_value(1, second);
      idle(4);
    end
  endtask

  task automatic resets();
    int index;
    $display("phase 5: resets with requests in flight and events at the reset edges");

    // Reset for one cycle with pieces owed, a beat and a drop in the reset cycle and an
    // acceptance in the cycle before
    for (int port = 0; port < 2; port++) begin
      index = accept_request(port, 1'b1);
      index = accept_request(1 - port, 1'b0);
      idle(3);
      index = accept_request(port, 1'b1);
      next_cycle();
      reset_cycle();
      result_valid[port] = 1'b1;
      result_hi_valid[port] = 1'b1;
      drop_event[1 - port] = 1'b1;
      drop_derivative[1 - port] = 1'b1;
      next_cycle();
      if (request_in_flight !== 1'b0) begin
        error("request_in_flight set in the cycle after a reset");
      end

      // Accept in the first cycle after the reset
      index = accept_request(port, 1'b0);
      idle(14);
      send_value(port, index);
      idle(4);
    end

    // Accept in the last reset cycle, which the reset takes away
    index = accept_request(0, 1'b1);
    index = accept_request(1, 1'b1);
    idle(4);
    index = accept_request(0, 1'b1);
    index = accept_request(1, 1'b0);
    reset_cycle();
    next_cycle();
    idle(6);

    // Reset for sixteen cycles with every input toggling
    index = accept_request(0, 1'b1);
    idle(5);
    for (int step = 0; step < 16; step++) begin
      reset_cycle();
      accept = 2'($urandom);
      accept_derivative = 2'($urandom);
      drop_event = 2'($urandom);
      result_valid = 2'($urandom);
      result_hi_valid = 2'($urandom) & result_valid;
      next_cycle();
    end
    idle(4);
    index = accept_request(1, 1'b1);
    idle(14);
    send_value(0, index);
    idle(2);
    send_halves(1, index, -1);
    idle(4);
  endtask

  task automatic full_count();
    int indices [$];
    $display("phase 6: %0d pieces owed, then four pieces a cycle", PIECES_MAX);

    // Owe the bound's pieces, two derivative requests a cycle
    for (int step = 0; step < PIECES_MAX / 4; step++) begin
      indices.push_back(accept_request(0, 1'b1));
      indices.push_back(accept_request(1, 1'b1));
      next_cycle();
    end
    idle(2);
    if (owed_pieces() != PIECES_MAX) begin
      error($sformatf("the model owes %0d pieces, expected %0d", owed_pieces(), PIECES_MAX));
    end

    // Return the value beats, two a cycle, then the halves, four a cycle
    for (int step = 0; step < PIECES_MAX / 4; step++) begin
      send_value(0, indices[2 * step]);
      send_value(1, indices[2 * step + 1]);
      next_cycle();
    end
    for (int step = 0; step < PIECES_MAX / 8; step++) begin
      send_halves(0, indices[4 * step], indices[4 * step + 1]);
      send_halves(1, indices[4 * step + 2], indices[4 * step + 3]);
      next_cycle();
    end
    idle(4);
  endtask

  // Random traffic
  // Requests are accepted, dropped or answered in random order, with the model's owed pieces
  // kept within the bound. Fill and drain periods alternate so that the count sweeps its range.
  task automatic random_traffic();
    int accept_percent;
    int result_percent;
    $display("phase 7: %0d cycles of random traffic with resets", RANDOM_CYCLES);
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      int owed = owed_pieces();
      bit filling = (step / 600) % 2 == 0;
      accept_percent = filling ? 60 : 15;
      result_percent = filling ? 25 : 80;

      // Reset now and then, for one to sixteen cycles
      if ($urandom_range(0, 2999) == 0) begin
        int length = $urandom_range(1, 16);
        repeat (length) begin
          reset_cycle();
          accept = 2'($urandom);
          drop_event = 2'($urandom);
          result_valid = 2'($urandom);
          next_cycle();
        end
        continue;
      end

      for (int port = 0; port < 2; port++) begin
        int low = -1;
        int high = -1;
        int value = -1;
        int dropped = -1;

        // Pick the oldest pieces that are due, and a request that waits for its drop
        foreach (requests[index]) begin
          if (requests[index].finished != OPEN || requests[index].accepted == cycle) begin
            continue;
          end
          if (requests[index].dropping) begin
            if (dropped < 0 && cycle >= requests[index].accepted + 2 + requests[index].drop_after) begin
              dropped = index;
            end
          end else if (!requests[index].value_sent) begin
            if (value < 0 && cycle >= requests[index].accepted + 3) begin
              value = index;
            end
          end else if (requests[index].derivative && requests[index].value_cycle < cycle) begin
            if (low < 0) begin
              low = index;
            end else if (high < 0) begin
              high = index;
            end
          end
        end

        if (dropped >= 0 && $urandom_range(0, 99) < 50) begin
          drop_request(port, dropped);
        end
        if ($urandom_range(0, 99) < result_percent) begin
          if (low >= 0 && (value < 0 || $urandom_range(0, 1) == 0)) begin
            send_halves(port, low, $urandom_range(0, 1) == 0 ? high : -1);
          end else if (value >= 0) begin
            send_value(port, value);
          end
        end
      end

      // Accept on each port while the bound leaves room for two pieces a request
      for (int port = 0; port < 2; port++) begin
        if (owed + 4 <= PIECES_MAX && $urandom_range(0, 99) < accept_percent) begin
          int index = accept_request(port, $urandom_range(0, 1) == 1);
          if ($urandom_range(0, 99) < 15) begin
            requests[index].dropping = 1'b1;
            requests[index].drop_after = $urandom_range(0, 20);
          end
          owed += 2;
        end
      end
      next_cycle();
    end
    idle(20);
  endtask

  initial begin
    errors = 0;
    checked_set = 0;
    checked_clear = 0;
    most_owed = 0;
    pieces_in_one_cycle = 0;
    drops_seen = 0;
    resets_seen = 0;
    in_reset = 1'b0;
    next_request = 0;
    cycle = 0;
    idle_inputs();

    // Reset the tracker
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    idle_inputs();
    check_output();

    two_in_one_cycle();
    derivative_halves();
    drops();
    acceptance_at_last_piece();
    resets();
    full_count();
    random_traffic();

    if (most_owed < PIECES_MAX || pieces_in_one_cycle == 0 || checked_set == 0 || checked_clear == 0) begin
      error($sformatf("coverage: most pieces owed %0d, cycles with four pieces %0d, cycles checked set %0d, clear %0d",
                      most_owed, pieces_in_one_cycle, checked_set, checked_clear));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d cycles", errors, cycle);
    end
    $display("PASS: %0d cycles checked, %0d set and %0d clear, %0d drops, %0d resets, at most %0d pieces owed, %0d cycles with four pieces",
             checked_set + checked_clear, checked_set, checked_clear, drops_seen, resets_seen, most_owed,
             pieces_in_one_cycle);
    $finish;
  end

endmodule
