// Rasterizer and shader traffic
module bci_traffic (
  input  logic         clk,
  input  logic         rst_n,

  output logic         quad_valid,
  output logic [63:0]  quad_data,
  input  logic         quad_ready,

  output logic         setup_valid,
  output logic [127:0] setup_data,
  input  logic         setup_ready,

  input  logic         vary_handle_valid,
  input  logic [5:0]   vary_handle,

  output logic         vary0_valid,
  output logic [23:0]  vary0_data,
  input  logic         vary0_ready,
  output logic         vary1_valid,
  output logic [23:0]  vary1_data,
  input  logic         vary1_ready,

  input  logic         result0_valid,
  input  logic         result0_kind,
  input  logic [11:0]  result0_tag,
  input  logic         result0_hi_valid,
  input  logic [11:0]  result0_tag_hi,
  input  logic [127:0] result0_data,
  input  logic         result1_valid,
  input  logic         result1_kind,
  input  logic [11:0]  result1_tag,
  input  logic         result1_hi_valid,
  input  logic [11:0]  result1_tag_hi,
  input  logic [127:0] result1_data
);

  localparam int MAX_BEATS = 8192;
  localparam int MAX_QUADS = 4096;
  localparam int MAX_LINES = 16384;
  localparam int TAGS = 4096;
  localparam int HANDLES = 64;
  localparam int SLICES = 8;
  localparam int LISTS = SLICES;

  // request line states
  localparam int LINE_QUEUED = 0;
  localparam int LINE_PRESENTED = 1;
  localparam int LINE_ACCEPTED = 2;
  localparam int LINE_VALUE = 3;
  localparam int LINE_DONE = 4;

  // tag owners other than a line
  localparam int TAG_FREE = -1;
  localparam int TAG_DROPPED = -2;

  // A dropped request's tag returns to the pool this long after its acceptance. A result under it
  // fails in either state, since the tag is then dropped or free.
  localparam int DROPPED_TAG_HOLD = 1000;

  // port queue items other than a line
  localparam int ITEM_DROP = -1;
  localparam int ITEM_NONE = -2;

  // port assignment policies
  localparam int POLICY_ALTERNATE = 0;
  localparam int POLICY_RANDOM = 1;
  localparam int POLICY_SLICE = 2;
  localparam int POLICY_OVERTAKE = 3;
  localparam int POLICY_SINGLE = 4;
  localparam int POLICY_PAIR = 5;
  localparam int POLICY_TIMED = 6;
  localparam int POLICY_LANE = 7;
  localparam int POLICY_SCRIPT = 8;

  // what a port does in one cycle
  localparam int CYCLE_TRANSFER = 0;
  localparam int CYCLE_READY_LOW = 1;
  localparam int CYCLE_ANNOUNCEMENT = 2;
  localparam int CYCLE_EARLIER = 3;
  localparam int CYCLE_BENCH = 4;
  localparam int CYCLE_EMPTY = 5;
  localparam int CYCLE_KINDS = 6;

  // ports in the cycle counts, after the two request ports
  localparam int PORT_SETUP = 2;
  localparam int PORT_QUAD = 3;
  localparam int PORTS = 4;

  // value beat latency of a request accepted while the block is idle
  localparam int UNCONTENDED_LATENCY = 14;

  // cycles for which a request holds its slice's lane
  localparam int PLAIN_LANE_CYCLES = 4;
  localparam int DERIVATIVE_LANE_CYCLES = 6;

  // A last request that stands after a request of a quad TURN_DISTANCE or more places later keeps
  // its quad in flight while intake goes once round the handles. Hold it until TURN_HOLD cycles
  // after the quad HANDLES places later, which needs the same handle, was transferred on the quad
  // port. A block that took that quad at once would announce it well within that time, even
  // behind a full slice, so an early reuse of the handle is seen.
  localparam int TURN_DISTANCE = 56;
  localparam int TURN_HOLD = 128;

  // STATUS model, one entry per clk cycle
  localparam int STATUS_HISTORY = 8192;
  localparam int FLIGHT_START = 3;

  // The interface gives no cycle for the count of a drop or for bit 0 after the last result. A drop
  // counts as settled DROP_SETTLE_CYCLES after it is retired, and bit 0 as clear QUAD_SETTLE_CYCLES
  // after the last piece of the last request of every quad.
  localparam int DROP_SETTLE_CYCLES = 16;
  localparam int QUAD_SETTLE_CYCLES = 16;

  // progress limits
  localparam int STALL_CYCLES = 4000;
  localparam int PRINTED_ERRORS = 20;

  // case data
  logic [127:0] setup_words [MAX_BEATS];
  logic [63:0]  quad_words [MAX_QUADS];
  logic [31:0]  line_words [MAX_LINES];
  logic [191:0] expected_words [MAX_LINES];
  logic [31:0]  size_words [3];
  string        case_name = "";
  int           beat_total = 0;
  int           quad_total = 0;
  int           line_total = 0;
  int           primitive_total = 0;
  bit           beat_is_header [MAX_BEATS];
  int           primitive_tag [MAX_BEATS];
  int           primitive_end_beat [MAX_BEATS];
  bit           beat_stall [MAX_BEATS];
  int           quad_primitive [MAX_QUADS];
  int           quad_line_total [MAX_QUADS];
  int           line_turn_quad [MAX_LINES];

  // controls set by the testbench
  int           policy = POLICY_ALTERNATE;
  int           setup_gap_percent = 0;
  int           setup_stall_cycles = 0;
  int           setup_stall_left = 0;
  int           quad_gap_percent = 0;
  int           vary_gap_percent = 0;
  int           drop_percent = 0;
  int           drops_to_inject = 0;
  bit           hold_requests = 1'b0;
  bit           hold_quads = 1'b0;
  bit           restart_on_reset = 1'b0;
  bit           checks_on = 1'b0;
  logic [15:0]  tag_xor = 16'h0000;
  int unsigned  random_state = 32'h1234_5678;
  int           window_start_percent = 40;
  int           window_end_percent = 90;
  int           window_offset_cycles = 0;
  int           window_length_cycles = 0;
  int           quad_limit = 32'h7FFF_FFFF;
  int           timed_cycle = 0;
  bit           quads_one_at_a_time = 1'b0;

  // status read by the testbench
  int           errors = 0;
  int           cycle = 0;
  bit           pass_active = 1'b0;
  bit           pass_stalled = 1'b0;
  int           pass_start_cycle = 0;
  int           pass_end_cycle = 0;
  int           lines_accepted = 0;
  int           lines_done = 0;
  int           values_seen = 0;
  int           quads_accepted = 0;
  int           quads_announced = 0;
  int           quads_since_reset = 0;
  int           drops_accepted = 0;
  int           drops_since_reset = 0;
  int           requests_since_reset = 0;
  int           latency_count = 0;
  int           latency_max = 0;
  int           latency_min = 0;
  int           window_start_cycle = -1;
  int           window_start_requests = 0;
  int           window_end_cycle = -1;
  int           window_end_requests = 0;
  int           window_end_slices = 0;
  int           pairs_seen = 0;
  int           pairs_together = 0;
  int           pairs_apart = 0;
  int           last_requests_ahead = 0;
  int           late_requests_accepted = 0;
  int           pass_cycles [PORTS][CYCLE_KINDS];
  int           window_cycles [PORTS][CYCLE_KINDS];
  int           slice_pass_cycles [SLICES][CYCLE_KINDS];
  int           slice_window_cycles [SLICES][CYCLE_KINDS];

  // pass state
  int           setup_next = 0;
  int           quad_next = 0;
  bit           setup_active = 1'b0;
  bit           quad_active = 1'b0;
  int           quad_active_handle = 0;
  int           line_state [MAX_LINES];
  int           line_tag [MAX_LINES];
  int           line_accept_cycle [MAX_LINES];
  int           line_value_cycle [MAX_LINES];
  int           line_done_cycle [MAX_LINES];
  bit           quad_accepted [MAX_QUADS];
  int           quad_transfer_cycle [MAX_QUADS];
  int           quad_handle [MAX_QUADS];
  bit           quad_announced [MAX_QUADS];
  int           quad_announce_cycle [MAX_QUADS];
  int           quad_lines_accepted [MAX_QUADS];
  int           quad_others_cycle [MAX_QUADS];
  int           quad_values_seen [MAX_QUADS];
  int           quad_last_line [MAX_QUADS];
  int           handle_owner [HANDLES];
  int           handle_previous [HANDLES];
  int           drop_pending [HANDLES];
  int           tag_owner [TAGS];
  int           next_tag = 0;
  int           port_queue [2][LISTS][$];
  int           port_turn [2];
  int           port_list [2];
  int           port_fifo_item [2][$];
  int           port_fifo_cycle [2][$];
  int           port_item [2];
  int           port_handle [2];
  bit           port_active [2];
  int           port_idle_kind [PORTS];
  bit           in_window = 1'b0;
  logic [23:0]  port_word [2];
  int           dropped_tags [$];
  int           dropped_tag_cycles [$];
  int           single_next = 0;
  int           single_ready_cycle = 0;
  bit           pair_open = 1'b0;
  int           pair_first = 0;
  int           outstanding = 0;
  int           last_event_cycle = 0;
  int           lane_free_cycle [SLICES];

  // scripted requests: a line of the case, or a request that follows its quad's last request
  int           script_item [2][$];
  int           script_cycle [2][$];
  logic [5:0]   script_fields [2][$];

  // STATUS model
  logic [2:0]   status_known [STATUS_HISTORY];
  logic [2:0]   status_value [STATUS_HISTORY];
  int           status_cycle [STATUS_HISTORY];
  int           flight_change [STATUS_HISTORY];
  int           requests_in_flight = 0;
  int           drop_accept_cycles [2][$];
  int           drops_settle_cycle = -1;
  int           quads_open = 0;
  int           quads_held = 0;
  int           last_quad_done_cycle = -1;
  bit           header_seen = 1'b0;
  int           latest_primitive = -1;
  bit           latest_primitive_announced = 1'b0;

  // reset tracking
  bit           reset_previous = 1'b0;
  int           reset_steps = 0;
  bit           restart_pending = 1'b0;
  bit           first_ready_pending [4];
  int           release_cycle = 0;

  // sampled outputs
  logic         sampled_valid [2];
  logic         sampled_kind [2];
  logic [11:0]  sampled_tag [2];
  logic         sampled_hi_valid [2];
  logic [11:0]  sampled_tag_hi [2];
  logic [127:0] sampled_data [2];

  initial begin
    quad_valid = 1'b0;
    quad_data = '0;
    setup_valid = 1'b0;
    setup_data = '0;
    vary0_valid = 1'b0;
    vary0_data = '0;
    vary1_valid = 1'b0;
    vary1_data = '0;
    for (int port = 0; port < 2; port++) begin
      port_active[port] = 1'b0;
      port_item[port] = ITEM_NONE;
      port_handle[port] = 0;
      port_word[port] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      first_ready_pending[index] = 1'b0;
    end
    for (int handle = 0; handle < HANDLES; handle++) begin
      handle_owner[handle] = -1;
      handle_previous[handle] = -1;
      drop_pending[handle] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_owner[tag] = TAG_FREE;
    end
    for (int index = 0; index < STATUS_HISTORY; index++) begin
      status_cycle[index] = -1;
      status_known[index] = '0;
      status_value[index] = '0;
      flight_change[index] = 0;
    end
  end

  // Error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == PRINTED_ERRORS) begin
      $display("ERROR further errors are counted, not printed");
    end
  endfunction

  function automatic string select_text(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Request line fields
  function automatic int line_quad(int line);
    return int'(line_words[line][31:16]);
  endfunction

  function automatic int line_component(int line);
    return int'(line_words[line][15:12]);
  endfunction

  function automatic bit line_derivative(int line);
    return line_words[line][11];
  endfunction

  function automatic bit line_last(int line);
    return line_words[line][10];
  endfunction

  function automatic string describe_line(int line);
    int quad = line_quad(line);
    string flags = "";
    if (line_derivative(line)) begin
      flags = {flags, ", derivative"};
    end
    if (line_last(line)) begin
      flags = {flags, ", last"};
    end
    return $sformatf("line %0d (quad %0d, handle %0d, component %0d%s)", line, quad, quad_handle[quad],
                     line_component(line), flags);
  endfunction

  // Case loading
  function automatic bit file_exists(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder = $sformatf("tests/cases/%s", name);
    string files [5] = '{"sizes.hex", "setup.hex", "quads.hex", "requests.hex", "expected.hex"};
    int beat;
    int primitive_index;
    bit [15:0] tag;
    int quad;
    int latest;
    int turns;
    bit last_seen [MAX_QUADS];

    case_name = name;
    foreach (files[index]) begin
      if (!file_exists({folder, "/", files[index]})) begin
        fail($sformatf("case file %s/%s cannot be opened", folder, files[index]));
        return 1'b0;
      end
    end

    // Read the sizes first to bound the other files
    for (int index = 0; index < 3; index++) begin
      size_words[index] = '0;
    end
    $readmemh({folder, "/sizes.hex"}, size_words);
    beat_total = int'(size_words[0]);
    quad_total = int'(size_words[1]);
    line_total = int'(size_words[2]);
    if (beat_total <= 0 || beat_total > MAX_BEATS || quad_total < 0 || quad_total > MAX_QUADS ||
        line_total < 0 || line_total > MAX_LINES) begin
      fail($sformatf("case %s has sizes %0d, %0d, %0d outside the testbench's arrays", name,
                     beat_total, quad_total, line_total));
      return 1'b0;
    end
    $readmemh({folder, "/setup.hex"}, setup_words, 0, beat_total - 1);
    if (quad_total > 0) begin
      $readmemh({folder, "/quads.hex"}, quad_words, 0, quad_total - 1);
    end
    if (line_total > 0) begin
      $readmemh({folder, "/requests.hex"}, line_words, 0, line_total - 1);
      $readmemh({folder, "/expected.hex"}, expected_words, 0, line_total - 1);
    end

    // Split the setup stream into primitives
    beat = 0;
    primitive_index = 0;
    while (beat < beat_total) begin
      int components = int'(setup_words[beat][19:16]) + 1;
      int beats = 1 + (7 + 3 * components + 3) / 4;
      primitive_tag[primitive_index] = int'(setup_words[beat][15:0]);
      for (int index = 0; index < beats && beat + index < MAX_BEATS; index++) begin
        beat_is_header[beat + index] = (index == 0);
        beat_stall[beat + index] = (index == 3) && (beats > 4) && (primitive_index % 4 == 3);
      end
      beat += beats;
      primitive_end_beat[primitive_index] = beat;
      primitive_index++;
    end
    primitive_total = primitive_index;
    if (beat != beat_total) begin
      fail($sformatf("case %s: setup stream ends inside a primitive", name));
      return 1'b0;
    end

    // Give each quad the primitive that intake matches it with
    primitive_index = 0;
    for (quad = 0; quad < quad_total; quad++) begin
      tag = quad_words[quad][45:30];
      while (primitive_index < primitive_total && primitive_tag[primitive_index] != int'(tag)) begin
        primitive_index++;
      end
      if (primitive_index == primitive_total) begin
        fail($sformatf("case %s: quad %0d has no primitive of tag 0x%04h", name, quad, tag));
        return 1'b0;
      end
      quad_primitive[quad] = primitive_index;
      quad_line_total[quad] = 0;
      last_seen[quad] = 1'b0;
    end

    // Check that every quad ends with exactly one last request
    for (int line = 0; line < line_total; line++) begin
      quad = line_quad(line);
      if (quad >= quad_total || line_words[line][9:0] != 0) begin
        fail($sformatf("case %s: request line %0d does not parse", name, line));
        return 1'b0;
      end
      if (last_seen[quad]) begin
        fail($sformatf("case %s: request line %0d follows the last request of quad %0d", name,
                       line, quad));
        return 1'b0;
      end
      quad_line_total[quad]++;
      if (line_last(line)) begin
        last_seen[quad] = 1'b1;
        quad_last_line[quad] = line;
      end
    end
    for (quad = 0; quad < quad_total; quad++) begin
      if (!last_seen[quad]) begin
        fail($sformatf("case %s: quad %0d has no last request", name, quad));
        return 1'b0;
      end
    end

    // Find the last requests that keep their quad in flight for a turn of the handles
    latest = -1;
    turns = 0;
    for (int line = 0; line < line_total; line++) begin
      quad = line_quad(line);
      line_turn_quad[line] = -1;
      if (line_last(line) && latest >= quad + TURN_DISTANCE && quad + HANDLES < quad_total) begin
        line_turn_quad[line] = quad + HANDLES;
        turns++;
      end
      if (quad > latest) begin
        latest = quad;
      end
    end

    $display("case %s: %0d primitives, %0d setup beats, %0d quads, %0d requests, %0d held for a turn of the handles",
             name, primitive_total, beat_total, quad_total, line_total, turns);
    return 1'b1;
  endfunction

  // Pick a primitive tag offset that no tag of the previous pass shares
  function automatic void change_tags();
    logic [15:0] candidates [4] = '{16'h0100, 16'h0200, 16'h0400, 16'h0800};
    logic [15:0] previous = tag_xor;
    foreach (candidates[index]) begin
      logic [15:0] candidate = previous ^ candidates[index];
      bit clash = 1'b0;
      for (int first = 0; first < primitive_total && !clash; first++) begin
        for (int second = 0; second < primitive_total && !clash; second++) begin
          if ((primitive_tag[first] ^ int'(candidate)) == (primitive_tag[second] ^ int'(previous))) begin
            clash = 1'b1;
          end
        end
      end
      if (!clash) begin
        tag_xor = candidate;
        return;
      end
    end
    fail("no primitive tag offset separates two passes of the case");
  endfunction

  // Pass setup
  function automatic int line_slice(int line);
    return quad_primitive[line_quad(line)] % SLICES;
  endfunction

  function automatic int assign_port(int line);
    case (policy)
      POLICY_RANDOM:   return int'(next_random() % 2);
      POLICY_SLICE:    return line_slice(line) < SLICES / 2 ? 0 : 1;
      POLICY_OVERTAKE: return line_last(line) ? 0 : 1;
      POLICY_LANE:     return 0;
      default:         return line % 2;
    endcase
  endfunction

  // Keep one list per slice where the port serves slices, and one list in case order otherwise. In
  // lane order both ports take from the lists of port 0.
  function automatic int assign_list(int line);
    return (policy == POLICY_SLICE || policy == POLICY_LANE) ? line_slice(line) : 0;
  endfunction

  function automatic int queued_lines(int port);
    int total = 0;
    for (int list = 0; list < LISTS; list++) begin
      total += port_queue[port][list].size();
    end
    return total;
  endfunction

  function automatic void clear_traffic();
    setup_next = 0;
    setup_stall_left = 0;
    quad_next = 0;
    setup_active = 1'b0;
    quad_active = 1'b0;
    for (int line = 0; line < line_total; line++) begin
      line_state[line] = LINE_QUEUED;
      line_tag[line] = -1;
    end
    for (int quad = 0; quad < quad_total; quad++) begin
      quad_accepted[quad] = 1'b0;
      quad_handle[quad] = -1;
      quad_announced[quad] = 1'b0;
      quad_lines_accepted[quad] = 0;
      quad_others_cycle[quad] = -1;
      quad_values_seen[quad] = 0;
    end
    for (int handle = 0; handle < HANDLES; handle++) begin
      handle_owner[handle] = -1;
      handle_previous[handle] = -1;
      drop_pending[handle] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_owner[tag] >= 0) begin
        tag_owner[tag] = TAG_FREE;
      end
    end
    for (int port = 0; port < 2; port++) begin
      for (int list = 0; list < LISTS; list++) begin
        port_queue[port][list].delete();
      end
      port_fifo_item[port].delete();
      port_fifo_cycle[port].delete();
      port_active[port] = 1'b0;
      port_item[port] = ITEM_NONE;
      port_turn[port] = 0;
      port_list[port] = 0;
      script_item[port].delete();
      script_cycle[port].delete();
      script_fields[port].delete();
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      lane_free_cycle[slice] = 0;
    end
    late_requests_accepted = 0;
    latest_primitive = -1;
    lines_accepted = 0;
    lines_done = 0;
    values_seen = 0;
    quads_accepted = 0;
    quads_announced = 0;
    outstanding = 0;
    single_next = 0;
    single_ready_cycle = cycle;
    pair_open = 1'b0;
    window_start_cycle = -1;
    window_end_cycle = -1;
    in_window = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      port_idle_kind[port] = CYCLE_EMPTY;
      for (int kind = 0; kind < CYCLE_KINDS; kind++) begin
        pass_cycles[port][kind] = 0;
        window_cycles[port][kind] = 0;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int kind = 0; kind < CYCLE_KINDS; kind++) begin
        slice_pass_cycles[slice][kind] = 0;
        slice_window_cycles[slice][kind] = 0;
      end
    end
    latency_count = 0;
    latency_max = 0;
    latency_min = 0;
    pairs_seen = 0;
    pairs_together = 0;
    pairs_apart = 0;
    last_requests_ahead = 0;
  endfunction

  function automatic void start_pass();
    clear_traffic();
    for (int line = 0; line < line_total && policy != POLICY_SCRIPT; line++) begin
      int port = assign_port(line);
      port_queue[port][assign_list(line)].push_back(line);
    end
    pass_active = 1'b1;
    pass_stalled = 1'b0;
    pass_start_cycle = cycle;
    last_event_cycle = cycle;
    $display("cycle %0d: pass of case %s starts", cycle, case_name);
  endfunction

  function automatic void queue_drop(int port);
    port_queue[port][0].push_front(ITEM_DROP);
  endfunction

  // Schedule a line of the case on a port, to be presented from a cycle on
  function automatic void script_line(int port, int line, int from_cycle);
    script_item[port].push_back(line);
    script_cycle[port].push_back(from_cycle);
    script_fields[port].push_back(6'd0);
  endfunction

  // Schedule a request for a quad's handle after the quad's last request, which must be dropped
  function automatic void script_late(int port, int quad, int component, bit derivative, bit last, int from_cycle);
    script_item[port].push_back(-1 - quad);
    script_cycle[port].push_back(from_cycle);
    script_fields[port].push_back({last, derivative, 4'(component)});
  endfunction

  function automatic bit script_empty();
    return script_item[0].size() == 0 && script_item[1].size() == 0 && !port_active[0] && !port_active[1];
  endfunction

  // A drop counts as settled once it is retired and its settling time has passed
  function automatic bit drops_settled();
    for (int port = 0; port < 2; port++) begin
      foreach (port_fifo_item[port][index]) begin
        if (port_fifo_item[port][index] < 0) begin
          return 1'b0;
        end
      end
    end
    return cycle > drops_settle_cycle;
  endfunction

  function automatic bit pass_done();
    return pass_active && lines_done == line_total && quads_announced == quad_total &&
           setup_next == beat_total && quad_next == quad_total;
  endfunction

  function automatic void end_pass();
    pass_active = 1'b0;
    pass_end_cycle = cycle;
  endfunction

  // State dump for a stalled pass
  function automatic void dump_state();
    int shown = 0;
    $display("state: setup beats %0d/%0d, quads %0d/%0d accepted, %0d announced, requests %0d/%0d accepted, %0d done",
             setup_next, beat_total, quads_accepted, quad_total, quads_announced, lines_accepted,
             line_total, lines_done);
    for (int port = 0; port < 2; port++) begin
      $display("state: port %0d presenting %0d, item %0d, %0d queued", port, port_active[port],
               port_item[port], queued_lines(port));
      for (int list = 0; list < LISTS; list++) begin
        if (port_queue[port][list].size() > 0 && port_queue[port][list][0] >= 0) begin
          int head = port_queue[port][list][0];
          $display("state: port %0d list %0d next %s, quad announced %0d", port, list, describe_line(head),
                   quad_announced[line_quad(head)]);
        end
      end
    end
    for (int line = 0; line < line_total && shown < 8; line++) begin
      if (line_state[line] == LINE_ACCEPTED || line_state[line] == LINE_VALUE) begin
        $display("state: %s tag %0d accepted in cycle %0d is waiting for its %s", describe_line(line),
                 line_tag[line], line_accept_cycle[line],
                 select_text(line_state[line] == LINE_ACCEPTED, "value beat", "derivative half"));
        shown++;
      end
    end
    for (int quad = 0; quad < quad_total && shown < 12; quad++) begin
      if (quad_accepted[quad] && !quad_announced[quad]) begin
        $display("state: quad %0d (handle %0d) was accepted and is not announced", quad,
                 quad_handle[quad]);
        shown++;
      end
    end
  endfunction

  // Tags
  function automatic int take_tag(int owner);
    for (int count = 0; count < TAGS; count++) begin
      int tag = next_tag;
      next_tag = (next_tag + 1) % TAGS;
      if (tag_owner[tag] == TAG_FREE) begin
        tag_owner[tag] = owner;
        return tag;
      end
    end
    fail("every request tag is in use");
    return 0;
  endfunction

  // Handles that no quad holds, for dropped requests
  function automatic int free_handle();
    int candidates [$];
    int next_quad_handle = quads_since_reset % HANDLES;
    for (int handle = 0; handle < HANDLES; handle++) begin
      int owner = handle_owner[handle];

      // Skip the next two quads' handles, which intake may take before the drop is decided
      if (handle == next_quad_handle || handle == (next_quad_handle + 1) % HANDLES) begin
        continue;
      end
      if (owner >= 0 && line_state[quad_last_line[owner]] < LINE_VALUE) begin
        continue;
      end
      candidates.push_back(handle);
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[next_random() % candidates.size()];
  endfunction

  // Say what the interface lets a request line wait for, or CYCLE_TRANSFER when it may be presented
  function automatic int line_rule_wait(int line);
    int quad = line_quad(line);
    if (!quad_announced[quad] || quad_announce_cycle[quad] >= cycle) begin
      return CYCLE_ANNOUNCEMENT;
    end
    if (line_last(line) &&
        (quad_lines_accepted[quad] != quad_line_total[quad] - 1 || quad_others_cycle[quad] >= cycle)) begin
      return CYCLE_EARLIER;
    end
    return CYCLE_TRANSFER;
  endfunction

  // Add the pacing of the single and paired runs
  function automatic int line_wait(int line);
    int kind = line_rule_wait(line);
    if (kind != CYCLE_TRANSFER) begin
      return kind;
    end
    if (line_turn_quad[line] >= 0 && (!quad_accepted[line_turn_quad[line]] ||
                                      cycle < quad_transfer_cycle[line_turn_quad[line]] + TURN_HOLD)) begin
      return CYCLE_BENCH;
    end
    if (policy == POLICY_SINGLE && (line != single_next || outstanding != 0 || cycle < single_ready_cycle)) begin
      return CYCLE_BENCH;
    end
    if (policy == POLICY_PAIR && (!pair_open || (line != pair_first && line != pair_first + 1))) begin
      return CYCLE_BENCH;
    end
    if (policy == POLICY_TIMED && (line != single_next || outstanding != 0 || cycle < timed_cycle)) begin
      return CYCLE_BENCH;
    end
    return CYCLE_TRANSFER;
  endfunction

  // Open the next pair of lines when the block is idle and both may be presented in this cycle
  function automatic void open_pair();
    pair_open = 1'b0;
    if (policy != POLICY_PAIR || outstanding != 0 || cycle < single_ready_cycle) begin
      return;
    end
    if (single_next >= line_total) begin
      return;
    end
    if (line_rule_wait(single_next) != CYCLE_TRANSFER) begin
      return;
    end
    if (single_next + 1 < line_total && line_rule_wait(single_next + 1) != CYCLE_TRANSFER) begin
      return;
    end
    pair_first = single_next;
    pair_open = 1'b1;
  endfunction

  // Present a request for a handle that no quad holds, when one is free
  function automatic bit present_drop(int port, int list);
    int handle = free_handle();
    int tag;
    if (handle < 0) begin
      return 1'b0;
    end
    void'(port_queue[port][list].pop_front());
    tag = take_tag(TAG_DROPPED);
    drop_pending[handle]++;
    port_item[port] = ITEM_DROP;
    port_handle[port] = handle;
    port_word[port] = {tag[11:0], 6'(next_random()), handle[5:0]};
    port_active[port] = 1'b1;
    return 1'b1;
  endfunction

  // Present a line
  function automatic void present_line(int port, int item);
    int quad = line_quad(item);
    int tag = take_tag(item);
    line_tag[item] = tag;
    line_state[item] = LINE_PRESENTED;
    port_item[port] = item;
    port_word[port] = {tag[11:0], line_last(item), line_derivative(item),
                       line_words[item][15:12], quad_handle[quad][5:0]};
    port_active[port] = 1'b1;
    outstanding++;
    if (policy == POLICY_SINGLE || policy == POLICY_PAIR || policy == POLICY_TIMED) begin
      single_next++;
    end
  endfunction

  // Present a request for the handle of a quad whose last request was accepted
  function automatic void present_late(int port, int quad, logic [5:0] fields);
    int handle = quad_handle[quad];
    int tag = take_tag(TAG_DROPPED);
    drop_pending[handle]++;
    port_item[port] = ITEM_DROP;
    port_handle[port] = handle;
    port_word[port] = {tag[11:0], fields[5], fields[4], fields[3:0], handle[5:0]};
    port_active[port] = 1'b1;
  endfunction

  // Give the slice of the line that a port presents, or -1
  function automatic int presented_slice(int port);
    if (!port_active[port] || port_item[port] < 0) begin
      return -1;
    end
    return line_slice(port_item[port]);
  endfunction

  // Lane order: offer a slice its next request once the lane of its previous request is free, so that
  // no request waits at the head of a port for a busy lane. Among the slices that may take one, the
  // slice whose next request is of the oldest quad goes first, on either port.
  function automatic void choose_lane_request(int port);
    int chosen = -1;
    int wait_kind = CYCLE_EMPTY;
    for (int slice = 0; slice < SLICES; slice++) begin
      int kind;
      if (port_queue[0][slice].size() == 0) begin
        continue;
      end
      if (presented_slice(1 - port) == slice || cycle < lane_free_cycle[slice]) begin
        kind = CYCLE_BENCH;
      end else begin
        kind = line_wait(port_queue[0][slice][0]);
      end
      if (kind == CYCLE_TRANSFER) begin
        if (chosen < 0 || line_quad(port_queue[0][slice][0]) < line_quad(port_queue[0][chosen][0])) begin
          chosen = slice;
        end
      end else if (kind < wait_kind) begin
        wait_kind = kind;
      end
    end
    if (chosen < 0) begin
      port_idle_kind[port] = wait_kind;
      return;
    end
    present_line(port, port_queue[0][chosen].pop_front());
    port_list[port] = chosen;
  endfunction

  // Scripted order: each item from its cycle on, in the order given for its port
  function automatic void choose_script_request(int port);
    int item;
    port_idle_kind[port] = CYCLE_BENCH;
    if (script_item[port].size() == 0) begin
      port_idle_kind[port] = CYCLE_EMPTY;
      return;
    end
    if (cycle < script_cycle[port][0]) begin
      return;
    end
    item = script_item[port][0];
    if (item >= 0) begin
      int kind = line_rule_wait(item);
      if (kind != CYCLE_TRANSFER) begin
        port_idle_kind[port] = kind;
        return;
      end
      present_line(port, item);
    end else begin
      if (line_state[quad_last_line[-1 - item]] < LINE_ACCEPTED) begin
        port_idle_kind[port] = CYCLE_EARLIER;
        return;
      end
      present_late(port, -1 - item, script_fields[port][0]);
    end
    void'(script_item[port].pop_front());
    void'(script_cycle[port].pop_front());
    void'(script_fields[port].pop_front());
  endfunction

  // Choose what a request port presents
  function automatic void choose_request(int port);
    int wait_kind = CYCLE_BENCH;
    if (port_active[port]) begin
      return;
    end
    if (policy == POLICY_LANE) begin
      choose_lane_request(port);
      return;
    end
    if (policy == POLICY_SCRIPT) begin
      choose_script_request(port);
      return;
    end
    port_idle_kind[port] = CYCLE_BENCH;
    if (queued_lines(port) == 0) begin
      port_idle_kind[port] = CYCLE_EMPTY;
      return;
    end
    if (hold_requests || (vary_gap_percent > 0 && chance(vary_gap_percent))) begin
      return;
    end

    // Offer the head of each list in turn, from the list after the one that presented last
    for (int offset = 0; offset < LISTS; offset++) begin
      int list = (port_turn[port] + offset) % LISTS;
      int kind;
      if (port_queue[port][list].size() == 0) begin
        continue;
      end
      if (port_queue[port][list][0] == ITEM_DROP) begin
        kind = present_drop(port, list) ? CYCLE_TRANSFER : CYCLE_BENCH;
      end else begin
        kind = line_wait(port_queue[port][list][0]);
        if (kind == CYCLE_TRANSFER) begin
          present_line(port, port_queue[port][list].pop_front());
        end
      end
      if (kind == CYCLE_TRANSFER) begin
        port_list[port] = list;
        port_turn[port] = (list + 1) % LISTS;
        return;
      end

      // Keep the wait with the lowest kind number, so that an announcement wait counts ahead of the others
      if (kind < wait_kind) begin
        wait_kind = kind;
      end
    end
    port_idle_kind[port] = wait_kind;
  endfunction

  // Port cycle counts
  function automatic void count_cycle(int port, bit presented, logic ready);
    int kind = port_idle_kind[port];
    if (presented) begin
      kind = (ready === 1'b1) ? CYCLE_TRANSFER : CYCLE_READY_LOW;
    end
    pass_cycles[port][kind]++;
    if (in_window) begin
      window_cycles[port][kind]++;
    end
  endfunction

  // Slice cycle counts, where each slice has a list of its own
  function automatic int slice_port(int slice);
    return slice < SLICES / 2 ? 0 : 1;
  endfunction

  // Give the port whose lists hold a slice's lines
  function automatic int slice_queue_port(int slice);
    return policy == POLICY_LANE ? 0 : slice_port(slice);
  endfunction

  function automatic void count_slice_cycles();
    logic ready [2];
    ready[0] = vary0_ready;
    ready[1] = vary1_ready;
    if (policy != POLICY_SLICE && policy != POLICY_LANE) begin
      return;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      int port = slice_queue_port(slice);
      int kind;
      if (presented_slice(0) == slice || presented_slice(1) == slice) begin
        kind = (ready[presented_slice(0) == slice ? 0 : 1] === 1'b1) ? CYCLE_TRANSFER : CYCLE_READY_LOW;
      end else if (port_queue[port][slice].size() == 0) begin
        kind = CYCLE_EMPTY;
      end else begin
        kind = line_wait(port_queue[port][slice][0]);
        if (kind == CYCLE_TRANSFER) begin
          kind = CYCLE_BENCH;
        end
      end
      slice_pass_cycles[slice][kind]++;
      if (in_window) begin
        slice_window_cycles[slice][kind]++;
      end
    end
  endfunction

  function automatic void print_port_cycles(string label, bit window);
    string names [PORTS] = '{"request port 0", "request port 1", "setup port", "quad port"};
    string readies [PORTS] = '{"vary0_ready", "vary1_ready", "setup_ready", "quad_ready"};
    int counts [CYCLE_KINDS];
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < CYCLE_KINDS; kind++) begin
        counts[kind] = window ? window_cycles[port][kind] : pass_cycles[port][kind];
      end
      if (port < PORT_SETUP) begin
        $display("%s: %s: %0d transfers, %0d with %s low, %0d waiting for an announcement, %0d for the earlier requests of a quad, %0d held by the bench, %0d with nothing left",
                 label, names[port], counts[CYCLE_TRANSFER], counts[CYCLE_READY_LOW], readies[port],
                 counts[CYCLE_ANNOUNCEMENT], counts[CYCLE_EARLIER], counts[CYCLE_BENCH], counts[CYCLE_EMPTY]);
      end else begin
        $display("%s: %s: %0d transfers, %0d with %s low, %0d held by the bench, %0d with nothing left",
                 label, names[port], counts[CYCLE_TRANSFER], counts[CYCLE_READY_LOW], readies[port],
                 counts[CYCLE_BENCH], counts[CYCLE_EMPTY]);
      end
    end
    if (policy == POLICY_LANE) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int kind = 0; kind < CYCLE_KINDS; kind++) begin
          counts[kind] = window ? slice_window_cycles[slice][kind] : slice_pass_cycles[slice][kind];
        end
        $display("%s: slice %0d on both request ports: %0d transfers, %0d with its port's ready low, %0d waiting for an announcement, %0d for the earlier requests of a quad, %0d for its lane or a port, %0d with nothing left",
                 label, slice, counts[CYCLE_TRANSFER], counts[CYCLE_READY_LOW], counts[CYCLE_ANNOUNCEMENT],
                 counts[CYCLE_EARLIER], counts[CYCLE_BENCH], counts[CYCLE_EMPTY]);
      end
      return;
    end
    if (policy != POLICY_SLICE) begin
      return;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      int port = slice_port(slice);
      for (int kind = 0; kind < CYCLE_KINDS; kind++) begin
        counts[kind] = window ? slice_window_cycles[slice][kind] : slice_pass_cycles[slice][kind];
      end
      $display("%s: slice %0d on request port %0d: %0d transfers, %0d with %s low, %0d waiting for an announcement, %0d for the earlier requests of a quad, %0d behind another slice on the port, %0d with nothing left",
               label, slice, port, counts[CYCLE_TRANSFER], counts[CYCLE_READY_LOW], readies[port],
               counts[CYCLE_ANNOUNCEMENT], counts[CYCLE_EARLIER], counts[CYCLE_BENCH], counts[CYCLE_EMPTY]);
    end
  endfunction

  // Count the slices whose lists still hold lines
  function automatic int slices_with_lines();
    int total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (port_queue[slice_queue_port(slice)][slice].size() > 0) begin
        total++;
      end
    end
    return total;
  endfunction

  // Record a request that a port took
  function automatic void accept_request(int port);
    int item = port_item[port];
    port_fifo_item[port].push_back(item == ITEM_DROP ? -1 - port_handle[port] : item);
    port_fifo_cycle[port].push_back(cycle);
    port_active[port] = 1'b0;
    last_event_cycle = cycle;
    if (item == ITEM_DROP) begin
      drops_accepted++;
      drops_since_reset++;
      drop_accept_cycles[port].push_back(cycle);
      dropped_tags.push_back(int'(port_word[port][23:12]));
      dropped_tag_cycles.push_back(cycle);
      if (policy == POLICY_SCRIPT) begin
        late_requests_accepted++;
        $display("cycle %0d: port %0d accepts a request for handle %0d after its last request (component %0d%s%s)",
                 cycle, port, port_handle[port], port_word[port][9:6],
                 select_text(port_word[port][10], ", derivative", ""), select_text(port_word[port][11], ", last", ""));
      end
      return;
    end
    begin
      int quad = line_quad(item);
      line_state[item] = LINE_ACCEPTED;
      line_accept_cycle[item] = cycle;
      lane_free_cycle[line_slice(item)] = cycle + (line_derivative(item) ? DERIVATIVE_LANE_CYCLES : PLAIN_LANE_CYCLES);
      lines_accepted++;
      requests_since_reset++;
      flight_change[(cycle + FLIGHT_START) % STATUS_HISTORY]++;
      if (line_last(item)) begin
        quads_held--;
      end
      if (line_last(item) && quad_values_seen[quad] < quad_lines_accepted[quad]) begin
        last_requests_ahead++;
      end
      if (!line_last(item)) begin
        quad_lines_accepted[quad]++;
        if (quad_lines_accepted[quad] == quad_line_total[quad] - 1) begin
          quad_others_cycle[quad] = cycle;
        end
      end
    end
  endfunction

  // Keep a dropped request's handle away from intake until the router has surely decided it. A drop is
  // decided within two cycles of reaching the head of its port, and the port is in order, so it is
  // retired three cycles after acceptance once every earlier request on its port has its value beat.
  function automatic void retire_drops();
    for (int port = 0; port < 2; port++) begin
      while (port_fifo_item[port].size() > 0) begin
        int item = port_fifo_item[port][0];
        if (item >= 0) begin
          if (line_state[item] < LINE_VALUE) begin
            break;
          end
        end else begin
          if (cycle < port_fifo_cycle[port][0] + 3) begin
            break;
          end
          drop_pending[-1 - item]--;
          void'(drop_accept_cycles[port].pop_front());
          drops_settle_cycle = cycle + DROP_SETTLE_CYCLES;
        end
        void'(port_fifo_item[port].pop_front());
        void'(port_fifo_cycle[port].pop_front());
      end
    end
  endfunction

  // Return the tags of dropped requests to the pool once they are old
  function automatic void release_dropped_tags();
    while (dropped_tags.size() > 0 && cycle >= dropped_tag_cycles[0] + DROPPED_TAG_HOLD) begin
      if (tag_owner[dropped_tags[0]] == TAG_DROPPED) begin
        tag_owner[dropped_tags[0]] = TAG_FREE;
      end
      void'(dropped_tags.pop_front());
      void'(dropped_tag_cycles.pop_front());
    end
  endfunction

  // Result checks
  function automatic void complete_line(int line);
    line_state[line] = LINE_DONE;
    line_done_cycle[line] = cycle;
    tag_owner[line_tag[line]] = TAG_FREE;
    lines_done++;
    outstanding--;
    single_ready_cycle = cycle + 4;

    // A request counts in bit 2 through the cycle after its last piece
    flight_change[(cycle + 2) % STATUS_HISTORY]--;
    if (line_last(line)) begin
      quads_open--;
      last_quad_done_cycle = cycle;
    end
  endfunction

  function automatic int owner_of(int port, int tag, string what);
    int owner = tag_owner[tag];
    if (owner == TAG_FREE) begin
      fail($sformatf("port %0d: %s with tag %0d, which no request in flight holds", port, what, tag));
    end else if (owner == TAG_DROPPED) begin
      fail($sformatf("port %0d: %s with tag %0d of a request that must be dropped", port, what, tag));
    end
    return owner;
  endfunction

  function automatic void check_value_beat(int port);
    int tag = int'(sampled_tag[port]);
    int line = owner_of(port, tag, "value beat");
    logic [127:0] expected;
    int latency;
    if (sampled_hi_valid[port] !== 1'b0 || sampled_tag_hi[port] !== 12'd0) begin
      fail($sformatf("port %0d: value beat of tag %0d has hi_valid %b and tag_hi %0d", port, tag,
                     sampled_hi_valid[port], sampled_tag_hi[port]));
    end
    if (line < 0) begin
      return;
    end
    if (line_state[line] != LINE_ACCEPTED) begin
      fail($sformatf("port %0d: value beat of tag %0d for %s, which %s", port, tag, describe_line(line),
                     select_text(line_state[line] == LINE_PRESENTED, "was not accepted yet", "already had its value beat")));
      return;
    end
    expected = expected_words[line][191:64];
    if (sampled_data[port] !== expected) begin
      fail($sformatf("port %0d: value beat of tag %0d for %s: expected %032h, seen %032h", port, tag,
                     describe_line(line), expected, sampled_data[port]));
    end
    latency = cycle - line_accept_cycle[line];
    if (policy == POLICY_SINGLE || policy == POLICY_PAIR) begin
      $display("cycle %0d: %s: value beat %0d cycles after acceptance", cycle, describe_line(line), latency);
      if (latency != UNCONTENDED_LATENCY) begin
        fail($sformatf("port %0d: value beat of tag %0d for %s arrives %0d cycles after acceptance, expected %0d",
                       port, tag, describe_line(line), latency, UNCONTENDED_LATENCY));
      end
    end
    if (latency_count == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    if (latency_count == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    latency_count++;
    values_seen++;
    if (!line_last(line)) begin
      quad_values_seen[line_quad(line)]++;
    end
    line_state[line] = LINE_VALUE;
    line_value_cycle[line] = cycle;
    if (!line_derivative(line)) begin
      complete_line(line);
    end
  endfunction

  function automatic void check_half(int port, int tag, logic [63:0] half, string position);
    int line = owner_of(port, tag, {position, " derivative half"});
    logic [63:0] expected;
    if (line < 0) begin
      return;
    end
    if (!line_derivative(line)) begin
      fail($sformatf("port %0d: %s derivative half of tag %0d for %s, which has no derivative", port,
                     position, tag, describe_line(line)));
      return;
    end
    if (line_state[line] != LINE_VALUE || line_value_cycle[line] >= cycle) begin
      fail($sformatf("port %0d: %s derivative half of tag %0d for %s %s", port, position, tag,
                     describe_line(line), select_text(line_state[line] == LINE_DONE, "arrives twice",
                     "does not follow its value beat")));
      return;
    end
    expected = expected_words[line][63:0];
    if (half !== expected) begin
      fail($sformatf("port %0d: %s derivative half of tag %0d for %s: expected ddy %08h ddx %08h, seen ddy %08h ddx %08h",
                     port, position, tag, describe_line(line), expected[63:32], expected[31:0],
                     half[63:32], half[31:0]));
    end
    complete_line(line);
  endfunction

  function automatic void check_derivative_beat(int port);
    check_half(port, int'(sampled_tag[port]), sampled_data[port][63:0], "low");
    if (sampled_hi_valid[port] === 1'b1) begin
      pairs_seen++;
      check_half(port, int'(sampled_tag_hi[port]), sampled_data[port][127:64], "high");
    end else if (sampled_tag_hi[port] !== 12'd0 || sampled_data[port][127:64] !== 64'd0) begin
      fail($sformatf("port %0d: derivative beat of tag %0d without a high half has tag_hi %0d and high data %016h",
                     port, sampled_tag[port], sampled_tag_hi[port], sampled_data[port][127:64]));
    end
  endfunction

  function automatic void check_idle_port(int port);
    if (sampled_kind[port] !== 1'b0 || sampled_tag[port] !== 12'd0 || sampled_hi_valid[port] !== 1'b0 ||
        sampled_tag_hi[port] !== 12'd0 || sampled_data[port] !== 128'd0) begin
      fail($sformatf("port %0d: outputs not zero while result%0d_valid is low (kind %b, tag %h, hi_valid %b, tag_hi %h, data %h)",
                     port, port, sampled_kind[port], sampled_tag[port], sampled_hi_valid[port],
                     sampled_tag_hi[port], sampled_data[port]));
    end
  endfunction

  function automatic void check_results();
    for (int port = 0; port < 2; port++) begin
      if (sampled_valid[port] === 1'b1 && sampled_kind[port] === 1'b0) begin
        check_value_beat(port);
        last_event_cycle = cycle;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (sampled_valid[port] === 1'b1 && sampled_kind[port] === 1'b1) begin
        check_derivative_beat(port);
        last_event_cycle = cycle;
      end else if (sampled_valid[port] === 1'b1 && sampled_kind[port] !== 1'b0) begin
        fail($sformatf("port %0d: result%0d_kind is unknown", port, port));
      end else if (sampled_valid[port] !== 1'b1) begin
        check_idle_port(port);
      end
    end
  endfunction

  // Quad announcements
  function automatic void take_announcement();
    int handle;
    int quad;
    int previous;
    if (vary_handle_valid !== 1'b1) begin
      return;
    end
    handle = int'(vary_handle);
    quad = handle_owner[handle];
    previous = handle_previous[handle];
    last_event_cycle = cycle;
    if (quad < 0 || !quad_accepted[quad]) begin
      fail($sformatf("handle %0d announced, but no accepted quad holds it", handle));
      return;
    end

    // The quad that held the handle before keeps it until its last request is accepted
    if (previous >= 0 && line_state[quad_last_line[previous]] < LINE_ACCEPTED) begin
      fail($sformatf("handle %0d announced for quad %0d while quad %0d still holds it, with its last request not accepted",
                     handle, quad, previous));
    end
    if (quad_announced[quad]) begin
      fail($sformatf("handle %0d (quad %0d) announced a second time", handle, quad));
      return;
    end

    // Check that the primitive's last setup beat was sent
    if (setup_next < primitive_end_beat[quad_primitive[quad]]) begin
      fail($sformatf("handle %0d (quad %0d) announced with %0d setup beats of its primitive still to send",
                     handle, quad, primitive_end_beat[quad_primitive[quad]] - setup_next));
    end
    quad_announced[quad] = 1'b1;
    quad_announce_cycle[quad] = cycle;
    quads_announced++;
    quads_held++;
    if (quad_primitive[quad] == latest_primitive) begin
      latest_primitive_announced = 1'b1;
    end
  endfunction

  // Rasterizer side
  function automatic void choose_setup();
    if (setup_active) begin
      return;
    end
    port_idle_kind[PORT_SETUP] = (setup_next < beat_total) ? CYCLE_BENCH : CYCLE_EMPTY;

    // Hold a stalled primitive's remaining beats
    if (setup_stall_left > 0) begin
      setup_stall_left--;
      return;
    end
    if (setup_next < beat_total && !(setup_gap_percent > 0 && chance(setup_gap_percent))) begin
      setup_active = 1'b1;
    end
  endfunction

  function automatic void accept_setup();
    setup_active = 1'b0;
    if (setup_next < MAX_BEATS && beat_is_header[setup_next]) begin
      header_seen = 1'b1;
    end
    if (setup_next < MAX_BEATS && beat_stall[setup_next]) begin
      setup_stall_left = setup_stall_cycles;
    end
    setup_next++;
    last_event_cycle = cycle;
  endfunction

  function automatic void choose_quad();
    if (quad_active) begin
      return;
    end
    port_idle_kind[PORT_QUAD] = (quad_next < quad_total) ? CYCLE_BENCH : CYCLE_EMPTY;
    if (hold_quads || (quads_one_at_a_time && quads_open > 0)) begin
      return;
    end
    if (quad_next < quad_total && quad_next < quad_limit && !(quad_gap_percent > 0 && chance(quad_gap_percent))) begin
      int handle = quads_since_reset % HANDLES;
      if (drop_pending[handle] == 0) begin
        quad_active = 1'b1;
        quad_active_handle = handle;
      end
    end
  endfunction

  function automatic void accept_quad();
    int handle = quad_active_handle;
    int previous = handle_owner[handle];
    if (previous >= 0 && !quad_announced[previous]) begin
      fail($sformatf("quad %0d enters intake with handle %0d while quad %0d with that handle is not announced",
                     quad_next, handle, previous));
    end
    handle_previous[handle] = previous;
    handle_owner[handle] = quad_next;
    quad_accepted[quad_next] = 1'b1;
    quad_transfer_cycle[quad_next] = cycle;
    quad_handle[quad_next] = handle;
    quad_active = 1'b0;
    quads_open++;
    if (quad_primitive[quad_next] != latest_primitive) begin
      latest_primitive = quad_primitive[quad_next];
      latest_primitive_announced = 1'b0;
    end
    quad_next++;
    quads_accepted++;
    quads_since_reset++;
    last_event_cycle = cycle;
  endfunction

  function automatic logic [127:0] setup_beat(int beat);
    logic [127:0] word = setup_words[beat];
    if (beat_is_header[beat]) begin
      word[15:0] = word[15:0] ^ tag_xor;
    end
    return word;
  endfunction

  function automatic logic [63:0] quad_word(int quad);
    logic [63:0] word = quad_words[quad];
    word[45:30] = word[45:30] ^ tag_xor;
    return word;
  endfunction

  // Steady-state window, by completed requests or by cycles from the start of the pass, from the cycle
  // after its start to its end
  function automatic bit window_opens();
    if (window_length_cycles > 0) begin
      return pass_active && cycle >= pass_start_cycle + window_offset_cycles;
    end
    return lines_done * 100 >= line_total * window_start_percent;
  endfunction

  function automatic bit window_closes();
    if (window_length_cycles > 0) begin
      return window_start_cycle >= 0 && cycle >= window_start_cycle + window_length_cycles;
    end
    return lines_done * 100 >= line_total * window_end_percent;
  endfunction

  function automatic void track_window();
    if (window_start_cycle < 0 && window_opens()) begin
      window_start_cycle = cycle;
      window_start_requests = lines_done;
    end
    if (window_end_cycle < 0 && window_closes()) begin
      window_end_cycle = cycle;
      window_end_requests = lines_done;
      window_end_slices = slices_with_lines();
    end
    in_window = window_start_cycle >= 0 && cycle > window_start_cycle &&
                (window_end_cycle < 0 || cycle <= window_end_cycle);
  endfunction

  // Reset behaviour at the ports
  function automatic void check_ports_in_reset();
    if (quad_ready !== 1'b0 || setup_ready !== 1'b0 || vary0_ready !== 1'b0 || vary1_ready !== 1'b0 ||
        vary_handle_valid !== 1'b0 || result0_valid !== 1'b0 || result1_valid !== 1'b0) begin
      fail($sformatf("%0d clk edges into rst_n: quad_ready %b setup_ready %b vary0_ready %b vary1_ready %b vary_handle_valid %b result0_valid %b result1_valid %b",
                     reset_steps, quad_ready, setup_ready, vary0_ready, vary1_ready, vary_handle_valid,
                     result0_valid, result1_valid));
    end
  endfunction

  function automatic void watch_first_transfers();
    logic ready [4];
    bit valid [4];
    string names [4] = '{"setup", "quad", "vary0", "vary1"};
    ready[0] = setup_ready;
    ready[1] = quad_ready;
    ready[2] = vary0_ready;
    ready[3] = vary1_ready;
    valid[0] = setup_active;
    valid[1] = quad_active;
    valid[2] = port_active[0];
    valid[3] = port_active[1];
    for (int index = 0; index < 4; index++) begin
      if (first_ready_pending[index] && ready[index] === 1'b1) begin
        first_ready_pending[index] = 1'b0;
        if (valid[index]) begin
          $display("cycle %0d: %s port transfers in its first ready cycle, %0d cycles after reset ends",
                   cycle, names[index], cycle - release_cycle);
        end else begin
          fail($sformatf("%s port had nothing to present in its first ready cycle after reset", names[index]));
        end
      end
    end
  endfunction

  function automatic void enter_reset();
    if (pass_active) begin
      $display("cycle %0d: rst_n asserted, the pass in flight is lost", cycle);
    end
    restart_pending = pass_active && restart_on_reset;
    clear_traffic();
    pass_active = 1'b0;
    quads_since_reset = 0;
    drops_since_reset = 0;
    requests_since_reset = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_owner[tag] = TAG_FREE;
    end
    dropped_tags.delete();
    dropped_tag_cycles.delete();
    clear_status_model();
  endfunction

  function automatic void drive_pins();
    setup_valid = setup_active;
    setup_data = setup_active ? setup_beat(setup_next) : '0;
    quad_valid = quad_active;
    quad_data = quad_active ? quad_word(quad_next) : '0;
    vary0_valid = port_active[0];
    vary0_data = port_active[0] ? port_word[0] : '0;
    vary1_valid = port_active[1];
    vary1_data = port_active[1] ? port_word[1] : '0;
  endfunction

  function automatic void print_progress();
    $display("cycle %0d: %s: setup %0d/%0d, quads %0d/%0d, requests %0d/%0d accepted, %0d done",
             cycle, case_name, setup_next, beat_total, quad_next, quad_total, lines_accepted, line_total,
             lines_done);
  endfunction

  // STATUS model
  function automatic void clear_status_model();
    for (int index = 0; index < STATUS_HISTORY; index++) begin
      flight_change[index] = 0;
    end
    requests_in_flight = 0;
    drop_accept_cycles[0].delete();
    drop_accept_cycles[1].delete();
    drops_settle_cycle = -1;
    quads_open = 0;
    quads_held = 0;
    last_quad_done_cycle = -1;
    header_seen = 1'b0;
    latest_primitive = -1;
    latest_primitive_announced = 1'b0;
  endfunction

  // Record what the bench knows of each STATUS bit in this cycle, from transfers of earlier cycles
  // and results up to this one. Bit 2 follows the rule of the interface exactly. Bits 0 and 1 are
  // known only where the ports leave no doubt.
  function automatic void model_status();
    int index = cycle % STATUS_HISTORY;
    bit drop_unsettled = cycle <= drops_settle_cycle;
    logic [2:0] known = 3'b000;
    logic [2:0] value = 3'b000;

    // Count the requests of bit 2
    requests_in_flight += flight_change[index];
    flight_change[index] = 0;
    for (int port = 0; port < 2; port++) begin
      if (drop_accept_cycles[port].size() > 0 && drop_accept_cycles[port][0] + FLIGHT_START <= cycle) begin
        drop_unsettled = 1'b1;
      end
    end
    if (requests_in_flight > 0) begin
      known[2] = 1'b1;
      value[2] = 1'b1;
    end else if (!drop_unsettled) begin
      known[2] = 1'b1;
    end

    // A quad announced and not yet given its last request, or no quad left at all
    if (quads_held > 0) begin
      known[0] = 1'b1;
      value[0] = 1'b1;
    end else if (quads_open == 0 && (last_quad_done_cycle < 0 || cycle >= last_quad_done_cycle + QUAD_SETTLE_CYCLES)) begin
      known[0] = 1'b1;
    end

    // The primitive of the newest quad, once announced, stays open until a quad of another one arrives
    if (latest_primitive_announced) begin
      known[1] = 1'b1;
      value[1] = 1'b1;
    end else if (!header_seen) begin
      known[1] = 1'b1;
    end

    if (rst_n !== 1'b1) begin
      known = 3'b000;
    end
    status_cycle[index] = cycle;
    status_known[index] = known;
    status_value[index] = value;
  endfunction

  // One step per clk cycle, in the middle of the cycle
  function automatic void step();
    bit in_reset = (rst_n !== 1'b1);

    cycle++;
    sampled_valid[0] = result0_valid;
    sampled_kind[0] = result0_kind;
    sampled_tag[0] = result0_tag;
    sampled_hi_valid[0] = result0_hi_valid;
    sampled_tag_hi[0] = result0_tag_hi;
    sampled_data[0] = result0_data;
    sampled_valid[1] = result1_valid;
    sampled_kind[1] = result1_kind;
    sampled_tag[1] = result1_tag;
    sampled_hi_valid[1] = result1_hi_valid;
    sampled_tag_hi[1] = result1_tag_hi;
    sampled_data[1] = result1_data;

    // Follow rst_n
    if (in_reset) begin
      if (reset_previous) begin
        reset_steps = 0;
        enter_reset();
      end else begin
        reset_steps++;
      end
      reset_previous = 1'b0;

      // The rule holds in the power-up reset too, so it is checked before checks_on is set
      if (reset_steps >= 4) begin
        check_ports_in_reset();
      end
      if (reset_steps < 4 || !checks_on) begin
        setup_active = 1'b0;
        quad_active = 1'b0;
        port_active[0] = 1'b0;
        port_active[1] = 1'b0;
        drive_pins();
        return;
      end
      if (restart_pending) begin
        restart_pending = 1'b0;
        start_pass();
        queue_drop(0);
        queue_drop(1);
      end
    end else if (!reset_previous) begin
      reset_previous = 1'b1;
      release_cycle = cycle;
      for (int index = 0; index < 4; index++) begin
        first_ready_pending[index] = pass_active;
      end
    end

    if (!checks_on) begin
      drive_pins();
      return;
    end

    // Check the outputs of this cycle
    check_results();
    model_status();
    take_announcement();
    retire_drops();
    release_dropped_tags();
    track_window();

    if (!pass_active) begin
      drive_pins();
      return;
    end

    // Inject dropped requests
    if (drops_to_inject > 0 && drop_percent > 0 && chance(drop_percent)) begin
      queue_drop(int'(next_random() % 2));
      drops_to_inject--;
    end

    // Present, then record the transfers of this cycle
    choose_setup();
    open_pair();
    choose_request(0);
    choose_request(1);
    choose_quad();
    if (!in_reset) begin
      watch_first_transfers();
    end
    drive_pins();
    count_cycle(0, port_active[0], vary0_ready);
    count_cycle(1, port_active[1], vary1_ready);
    count_cycle(PORT_SETUP, setup_active, setup_ready);
    count_cycle(PORT_QUAD, quad_active, quad_ready);
    count_slice_cycles();
    if (setup_active && setup_ready === 1'b1) begin
      accept_setup();
    end
    if (quad_active && quad_ready === 1'b1) begin
      accept_quad();
    end
    if (port_active[0] && vary0_ready === 1'b1) begin
      accept_request(0);
    end
    if (port_active[1] && vary1_ready === 1'b1) begin
      accept_request(1);
    end

    // Count the pairs that both ports took in the cycle they were presented
    if (pair_open && pair_first + 1 < line_total) begin
      if (line_state[pair_first] == LINE_ACCEPTED && line_state[pair_first + 1] == LINE_ACCEPTED &&
          line_accept_cycle[pair_first] == cycle && line_accept_cycle[pair_first + 1] == cycle) begin
        pairs_together++;
      end else begin
        pairs_apart++;
      end
    end

    // Watch progress
    if ((cycle - pass_start_cycle) % 1000 == 0) begin
      print_progress();
    end
    if (!pass_stalled && cycle - last_event_cycle > STALL_CYCLES && !hold_requests) begin
      pass_stalled = 1'b1;
      fail($sformatf("no transfer, announcement or result for %0d cycles", STALL_CYCLES));
      dump_state();
    end
  endfunction

  always @(negedge clk) begin
    step();
  end

endmodule
