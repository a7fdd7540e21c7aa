diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -138,6 +138,10 @@
        the previous one finished
      - case
      - latency
+   * - timed
+     - alternate, one request at a time, each in the cycle that the ``STATUS`` sweep sets for it
+     - case
+     - status
 
 In case order a port presents its lines in the order of the case, so a line whose quad is not
 announced yet holds back every later line of the port.
@@ -234,13 +238,17 @@
        clears it; then 65,600 dropped requests, one a cycle on each port ahead of the ``warp``
        case, after which ``DROP_COUNT`` reads 0xFFFF until a write clears it
    * - ``registers``
-     - special
+     - special, status
      - reset values, ``SCRATCH`` patterns, writes to read-only and unused addresses (0x15 to 0x17
        among them), setup waiting while ``SLICE_ENABLE`` is clear, traffic on two enabled slices,
        ``STATUS`` with quads in flight, and the counters after the traffic; at the end, every
        access to ``IDENT``, ``SCRATCH`` or an unused address must have been acknowledged in fewer
        ``reg_clk`` cycles than the fastest access to a ``clk`` register, so none of them crossed
-       to ``clk``
+       to ``clk``; then the ``STATUS`` sweep of the ``status`` run
+   * - ``status``
+     - status
+     - the ``STATUS`` sweep below, alone; the sign-off runs it inside ``registers``, since a bench
+       has twelve runs at most
    * - ``resets``
      - reset, latency
      - the resets below, each at its minimum length
@@ -268,6 +276,88 @@
   takes effect at most once, and the next access is served as usual.
 - The block carries traffic again after the sweeps.
 
+STATUS reads
+------------
+
+A background reader reads ``STATUS`` at random times during the passes of ``workload``,
+``derivative``, ``mixed`` and ``drop``. It waits 0 to 15 ``reg_clk`` cycles between reads, shares
+the register port with the random accesses of ``mixed``, and reads twice more after each pass has
+settled. Every read is compared with a model of the three bits that the bench keeps for each
+``clk`` cycle from what it sees at the ports.
+
+A read takes ``STATUS`` in one ``clk`` cycle of a window. When the previous access ended at least
+four ``reg_clk`` cycles before ``reg_req`` rose, the window holds the two cycles that begin at the
+second and third rising ``clk`` edges after the second rising ``reg_clk`` edge with ``reg_req``
+high. The bench takes the end of an access as the falling ``reg_clk`` edge at which it sees
+``reg_ack`` low, which is no earlier than the true end. A ``clk`` edge within 20 ps of that
+``reg_clk`` edge may fall on either side, and the window then grows by one cycle on that side.
+After a shorter pause the window holds every cycle from the rise of ``reg_req`` to the rise of
+``reg_ack``. A bit whose model holds one known value in every cycle of the window must read that
+value. A bit that changes inside the window, or is unknown in part of it, may read either value.
+Bits 31:3 must always read zero.
+
+.. list-table::
+   :header-rows: 1
+
+   * - bit
+     - known set
+     - known clear
+   * - 2
+     - from cycle t + 3 of every request accepted at the edge that ends cycle t, through the cycle
+       after its last result piece (its value beat, or the derivative beat that carries its half)
+     - in every other cycle, unless a dropped request is unsettled
+   * - 0
+     - while a quad has been announced in an earlier cycle and its last request was not accepted
+       before this cycle
+     - when every quad on the quad port has had the last piece of its last request at least 16
+       cycles earlier, or no quad has been sent since ``rst_n``
+   * - 1
+     - while a quad of the primitive of the newest quad on the quad port has been announced in an
+       earlier cycle
+     - until the first setup header since ``rst_n`` has been sent
+
+Bit 2 follows the interface's rule exactly, except for dropped requests. The bench cannot see the
+cycle in which ``DROP_COUNT`` counts a drop, so it leaves bit 2 unknown from cycle t + 3 of a dropped
+request until 16 cycles after it retires the drop. A drop is retired three cycles after its
+acceptance once every earlier request on its port has had its value beat. By then the drop has
+reached the head of its port, where the router decides it within two cycles, and the 16 cycles
+cover the count, for which the interface gives no cycle. While bit 2 is unknown only because of
+drops, a request in flight still makes it known set.
+
+Bits 0 and 1 have no cycle rule. The bench assumes that ``STATUS`` follows the block's state by
+fewer cycles than a quad takes from intake to its announcement, and that bit 0 clears within 16
+cycles of the last piece of a quad's last request. Elsewhere both bits are unknown, so their
+comparisons are few. Bit 0 is compared clear mostly in the two reads after a pass, and bit 1 is
+compared clear only before the first header.
+
+The ``status`` run sends a case of 96 primitives of one quad each, whose only request is a
+derivative request. A quad enters intake only after the last piece of the previous quad's request,
+so one quad at a time is in flight. When a quad is announced and the register port has been idle
+for four ``reg_clk`` cycles, the bench picks the falling ``reg_clk`` edge at which ``reg_req`` will
+rise, works out the first cycle w of that read's window, and presents the request so that it is
+accepted in cycle w − s for an offset s. The offset of quads 0, 2, 4 and so on is 15, which places
+the window in cycles t + 15 and t + 16, after the value beat (t + 14) and before the derivative
+half (t + 17) of an uncontended request. Quads 1, 5, 9 and so on sweep s from 0 to 23, and quads 3,
+7, 11 and so on alternate s = 3 and s = 17, the first and the last windows in which bit 2 must read
+set.
+
+After each read the bench prints the cycles of the acceptance, the value beat, the derivative half
+and the window. A read counts as between the value beat and the half when its window follows the
+idle pause and lies wholly after the value beat and before the half. In each such read bit 2 must
+read set. The run fails when fewer than 36 of the 48 aimed reads land there, and when no read
+compared bit 2 both set and clear. It prints ``FIGURE status_reads_between_value_and_half`` (45 at
+release 1.2) and ``FIGURE status_quad_bit_clear_between_value_and_half``, the number of those reads
+in which bit 0 already read clear (45 of 45 at release 1.2). That is the case in which bit 0 alone
+would tell a power controller that the block is idle while a result is still to come.
+
+Each reader prints its number of reads and of comparisons of each bit, set and clear, and fails
+when it never compared bit 2.
+
+These checks were seen failing on the release 1.1 RTL, whose bit 2 always reads zero, and on
+three deliberate faults of release 1.2 in ``tests/cases/status`` (a derivative request done at its
+value beat, bit 2 rising one cycle late, and drops not paid back). The folder's description gives
+the runs that fail on each and their first error lines.
+
 Write queue distances
 ---------------------
 
@@ -400,3 +490,10 @@
   earlier or later in that case is not told apart.
 - ``QUAD_COUNT`` while traffic runs, beyond a window of eight quads around the bench's own count of
   transfers.
+- A ``STATUS`` bit that changes only in the later cycle of a two-cycle read window. In the sweep of
+  the ``status`` run the block takes ``STATUS`` in the earlier cycle, so bit 2 falling one cycle
+  early, in the cycle after the last result piece, passes every run.
+- ``STATUS`` bit 2 while a dropped request is unsettled, and bits 0 and 1 outside the cases in the
+  table above.
+- The rule that bit 2 falls in the cycle in which ``DROP_COUNT`` rises, since a read returns one
+  register.
diff -ruN a/tb/bci_traffic.sv b/tb/bci_traffic.sv
--- a/tb/bci_traffic.sv
+++ b/tb/bci_traffic.sv
@@ -69,6 +69,7 @@
   localparam int POLICY_OVERTAKE = 3;
   localparam int POLICY_SINGLE = 4;
   localparam int POLICY_PAIR = 5;
+  localparam int POLICY_TIMED = 6;
 
   // what a port does in one cycle
   localparam int CYCLE_TRANSFER = 0;
@@ -95,6 +96,16 @@
   localparam int TURN_DISTANCE = 56;
   localparam int TURN_HOLD = 128;
 
+  // STATUS model, one entry per clk cycle
+  localparam int STATUS_HISTORY = 8192;
+  localparam int FLIGHT_START = 3;
+
+  // The interface gives no cycle for the count of a drop or for bit 0 after the last result. A drop
+  // counts as settled DROP_SETTLE_CYCLES after it is retired, and bit 0 as clear QUAD_SETTLE_CYCLES
+  // after the last piece of the last request of every quad.
+  localparam int DROP_SETTLE_CYCLES = 16;
+  localparam int QUAD_SETTLE_CYCLES = 16;
+
   // progress limits
   localparam int STALL_CYCLES = 4000;
   localparam int PRINTED_ERRORS = 20;
@@ -134,6 +145,8 @@
   int unsigned  random_state = 32'h1234_5678;
   int           window_start_percent = 40;
   int           window_end_percent = 90;
+  int           timed_cycle = 0;
+  bit           quads_one_at_a_time = 1'b0;
 
   // status read by the testbench
   int           errors = 0;
@@ -178,6 +191,7 @@
   int           line_tag [MAX_LINES];
   int           line_accept_cycle [MAX_LINES];
   int           line_value_cycle [MAX_LINES];
+  int           line_done_cycle [MAX_LINES];
   bit           quad_accepted [MAX_QUADS];
   int           quad_transfer_cycle [MAX_QUADS];
   int           quad_handle [MAX_QUADS];
@@ -212,6 +226,21 @@
   int           outstanding = 0;
   int           last_event_cycle = 0;
 
+  // STATUS model
+  logic [2:0]   status_known [STATUS_HISTORY];
+  logic [2:0]   status_value [STATUS_HISTORY];
+  int           status_cycle [STATUS_HISTORY];
+  int           flight_change [STATUS_HISTORY];
+  int           requests_in_flight = 0;
+  int           drop_accept_cycles [2][$];
+  int           drops_settle_cycle = -1;
+  int           quads_open = 0;
+  int           quads_held = 0;
+  int           last_quad_done_cycle = -1;
+  bit           header_seen = 1'b0;
+  int           latest_primitive = -1;
+  bit           latest_primitive_announced = 1'b0;
+
   // reset tracking
   bit           reset_previous = 1'b0;
   int           reset_steps = 0;
@@ -253,6 +282,12 @@
     for (int tag = 0; tag < TAGS; tag++) begin
       tag_owner[tag] = TAG_FREE;
     end
+    for (int index = 0; index < STATUS_HISTORY; index++) begin
+      status_cycle[index] = -1;
+      status_known[index] = '0;
+      status_value[index] = '0;
+      flight_change[index] = 0;
+    end
   end
 
   // Error reporting
@@ -536,6 +571,7 @@
       port_turn[port] = 0;
       port_list[port] = 0;
     end
+    latest_primitive = -1;
     lines_accepted = 0;
     lines_done = 0;
     values_seen = 0;
@@ -696,6 +732,9 @@
     if (policy == POLICY_PAIR && (!pair_open || (line != pair_first && line != pair_first + 1))) begin
       return CYCLE_BENCH;
     end
+    if (policy == POLICY_TIMED && (line != single_next || outstanding != 0 || cycle < timed_cycle)) begin
+      return CYCLE_BENCH;
+    end
     return CYCLE_TRANSFER;
   endfunction
 
@@ -747,7 +786,7 @@
                        line_words[item][15:12], quad_handle[quad][5:0]};
     port_active[port] = 1'b1;
     outstanding++;
-    if (policy == POLICY_SINGLE || policy == POLICY_PAIR) begin
+    if (policy == POLICY_SINGLE || policy == POLICY_PAIR || policy == POLICY_TIMED) begin
       single_next++;
     end
   endfunction
@@ -893,6 +932,7 @@
     if (item == ITEM_DROP) begin
       drops_accepted++;
       drops_since_reset++;
+      drop_accept_cycles[port].push_back(cycle);
       dropped_tags.push_back(int'(port_word[port][23:12]));
       dropped_tag_cycles.push_back(cycle);
       return;
@@ -903,6 +943,10 @@
       line_accept_cycle[item] = cycle;
       lines_accepted++;
       requests_since_reset++;
+      flight_change[(cycle + FLIGHT_START) % STATUS_HISTORY]++;
+      if (line_last(item)) begin
+        quads_held--;
+      end
       if (line_last(item) && quad_values_seen[quad] < quad_lines_accepted[quad]) begin
         last_requests_ahead++;
       end
@@ -931,6 +975,8 @@
             break;
           end
           drop_pending[-1 - item]--;
+          void'(drop_accept_cycles[port].pop_front());
+          drops_settle_cycle = cycle + DROP_SETTLE_CYCLES;
         end
         void'(port_fifo_item[port].pop_front());
         void'(port_fifo_cycle[port].pop_front());
@@ -952,10 +998,18 @@
   // Result checks
   function automatic void complete_line(int line);
     line_state[line] = LINE_DONE;
+    line_done_cycle[line] = cycle;
     tag_owner[line_tag[line]] = TAG_FREE;
     lines_done++;
     outstanding--;
     single_ready_cycle = cycle + 4;
+
+    // A request counts in bit 2 through the cycle after its last piece
+    flight_change[(cycle + 2) % STATUS_HISTORY]--;
+    if (line_last(line)) begin
+      quads_open--;
+      last_quad_done_cycle = cycle;
+    end
   endfunction
 
   function automatic int owner_of(int port, int tag, string what);
@@ -1116,6 +1170,10 @@
     quad_announced[quad] = 1'b1;
     quad_announce_cycle[quad] = cycle;
     quads_announced++;
+    quads_held++;
+    if (quad_primitive[quad] == latest_primitive) begin
+      latest_primitive_announced = 1'b1;
+    end
   endfunction
 
   // Rasterizer side
@@ -1137,6 +1195,9 @@
 
   function automatic void accept_setup();
     setup_active = 1'b0;
+    if (setup_next < MAX_BEATS && beat_is_header[setup_next]) begin
+      header_seen = 1'b1;
+    end
     if (setup_next < MAX_BEATS && beat_stall[setup_next]) begin
       setup_stall_left = setup_stall_cycles;
     end
@@ -1149,6 +1210,9 @@
       return;
     end
     port_idle_kind[PORT_QUAD] = (quad_next < quad_total) ? CYCLE_BENCH : CYCLE_EMPTY;
+    if (quads_one_at_a_time && quads_open > 0) begin
+      return;
+    end
     if (quad_next < quad_total && !(quad_gap_percent > 0 && chance(quad_gap_percent))) begin
       int handle = quads_since_reset % HANDLES;
       if (drop_pending[handle] == 0) begin
@@ -1171,6 +1235,11 @@
     quad_transfer_cycle[quad_next] = cycle;
     quad_handle[quad_next] = handle;
     quad_active = 1'b0;
+    quads_open++;
+    if (quad_primitive[quad_next] != latest_primitive) begin
+      latest_primitive = quad_primitive[quad_next];
+      latest_primitive_announced = 1'b0;
+    end
     quad_next++;
     quads_accepted++;
     quads_since_reset++;
@@ -1256,6 +1325,7 @@
     end
     dropped_tags.delete();
     dropped_tag_cycles.delete();
+    clear_status_model();
   endfunction
 
   function automatic void drive_pins();
@@ -1275,6 +1345,71 @@
              lines_done);
   endfunction
 
+  // STATUS model
+  function automatic void clear_status_model();
+    for (int index = 0; index < STATUS_HISTORY; index++) begin
+      flight_change[index] = 0;
+    end
+    requests_in_flight = 0;
+    drop_accept_cycles[0].delete();
+    drop_accept_cycles[1].delete();
+    drops_settle_cycle = -1;
+    quads_open = 0;
+    quads_held = 0;
+    last_quad_done_cycle = -1;
+    header_seen = 1'b0;
+    latest_primitive = -1;
+    latest_primitive_announced = 1'b0;
+  endfunction
+
+  // Record what the bench knows of each STATUS bit in this cycle, from transfers of earlier cycles
+  // and results up to this one. Bit 2 follows the rule of the interface exactly. Bits 0 and 1 are
+  // known only where the ports leave no doubt.
+  function automatic void model_status();
+    int index = cycle % STATUS_HISTORY;
+    bit drop_unsettled = cycle <= drops_settle_cycle;
+    logic [2:0] known = 3'b000;
+    logic [2:0] value = 3'b000;
+
+    // Count the requests of bit 2
+    requests_in_flight += flight_change[index];
+    flight_change[index] = 0;
+    for (int port = 0; port < 2; port++) begin
+      if (drop_accept_cycles[port].size() > 0 && drop_accept_cycles[port][0] + FLIGHT_START <= cycle) begin
+        drop_unsettled = 1'b1;
+      end
+    end
+    if (requests_in_flight > 0) begin
+      known[2] = 1'b1;
+      value[2] = 1'b1;
+    end else if (!drop_unsettled) begin
+      known[2] = 1'b1;
+    end
+
+    // A quad announced and not yet given its last request, or no quad left at all
+    if (quads_held > 0) begin
+      known[0] = 1'b1;
+      value[0] = 1'b1;
+    end else if (quads_open == 0 && (last_quad_done_cycle < 0 || cycle >= last_quad_done_cycle + QUAD_SETTLE_CYCLES)) begin
+      known[0] = 1'b1;
+    end
+
+    // The primitive of the newest quad, once announced, stays open until a quad of another one arrives
+    if (latest_primitive_announced) begin
+      known[1] = 1'b1;
+      value[1] = 1'b1;
+    end else if (!header_seen) begin
+      known[1] = 1'b1;
+    end
+
+    if (rst_n !== 1'b1) begin
+      known = 3'b000;
+    end
+    status_cycle[index] = cycle;
+    status_known[index] = known;
+    status_value[index] = value;
+  endfunction
+
   // One step per clk cycle, in the middle of the cycle
   function automatic void step();
     bit in_reset = (rst_n !== 1'b1);
@@ -1336,6 +1471,7 @@
 
     // Check the outputs of this cycle
     check_results();
+    model_status();
     take_announcement();
     retire_drops();
     release_dropped_tags();
diff -ruN a/tb/goldeye_bci_tb.f b/tb/goldeye_bci_tb.f
--- a/tb/goldeye_bci_tb.f
+++ b/tb/goldeye_bci_tb.f
@@ -19,6 +19,7 @@
 rtl/top/bci_quad_intake.sv
 rtl/top/bci_register_port.sv
 rtl/top/bci_request_router.sv
+rtl/top/bci_request_tracker.sv
 rtl/top/bci_result_gather.sv
 rtl/top/bci_setup_steering.sv
 rtl/top/bci_skid_buffer.sv
diff -ruN a/tb/goldeye_bci_tb.sv b/tb/goldeye_bci_tb.sv
--- a/tb/goldeye_bci_tb.sv
+++ b/tb/goldeye_bci_tb.sv
@@ -19,6 +19,20 @@
   localparam real REGISTER_PHASE_NS = 1.37;
   localparam int SATURATING_DROPS = 65600;
 
+  // STATUS reads
+  localparam int RISE_HISTORY = 8192;
+  localparam real EDGE_MARGIN_NS = 0.02;
+  localparam int IDLE_REGISTER_CYCLES = 4;
+  localparam int STATUS_GAP_MIN = 36;
+  localparam int SWEEP_OFFSETS = 24;
+
+  // Aim the read window at the two cycles after the value beat of an uncontended derivative
+  // request (cycle 14 after acceptance) and before its derivative half (cycle 17). The edge
+  // offsets give the first and the last window in which bit 2 must read set.
+  localparam int GAP_OFFSET = 15;
+  localparam int FIRST_SET_OFFSET = 3;
+  localparam int LAST_SET_OFFSET = 17;
+
   // clocks and resets
   logic         clk = 1'b0;
   logic         reg_clk = 1'b0;
@@ -80,6 +94,18 @@
   bit           clk_reset_done = 1'b0;
   bit           register_reset_done = 1'b0;
 
+  // STATUS reader
+  semaphore     register_port = new(1);
+  bit           status_reader_on = 1'b0;
+  bit           status_reader_running = 1'b0;
+  int unsigned  status_random = 32'h6A09_E667;
+  int           status_reads = 0;
+  int           status_narrow_reads = 0;
+  int           status_compared [3] = '{0, 0, 0};
+  int           status_compared_set [3] = '{0, 0, 0};
+  real          rise_ns [RISE_HISTORY];
+  int           last_rise_cycle = 0;
+
   goldeye_bci dut (
     .clk               (clk),
     .rst_n             (rst_n),
@@ -197,6 +223,18 @@
     end
   end
 
+  // Record the time at which each clk cycle begins
+  initial begin
+    for (int index = 0; index < RISE_HISTORY; index++) begin
+      rise_ns[index] = 0.0;
+    end
+  end
+
+  always @(posedge clk) begin
+    last_rise_cycle = u_traffic.cycle + 1;
+    rise_ns[last_rise_cycle % RISE_HISTORY] = $realtime / 1ns;
+  end
+
   // Move an asynchronous reset edge off both clocks' edges, so that every simulator sees one order.
   function automatic bit near_edge(real edge_time, real half_period);
     real since = $realtime / 1ns - edge_time;
@@ -455,6 +493,7 @@
     while (background_registers) begin
       int unsigned pick = u_traffic.next_random();
       repeat (pick % 16) @(negedge reg_clk);
+      register_port.get(1);
       if (pick[4]) begin
         write_register(ADDRESS_SCRATCH, u_traffic.next_random());
         check_register(ADDRESS_SCRATCH, "SCRATCH");
@@ -467,10 +506,175 @@
                          u_traffic.quads_since_reset));
         end
       end
+      register_port.put(1);
     end
     background_running = 1'b0;
   endtask
 
+  // STATUS reads against the model
+
+  // Give the first clk cycle that begins after a time, or -1 when the history no longer holds it
+  function automatic int cycle_after(real time_ns);
+    int found = last_rise_cycle;
+    if (rise_ns[found % RISE_HISTORY] <= time_ns) begin
+      return found + 1;
+    end
+    while (found > 1 && rise_ns[(found - 1) % RISE_HISTORY] > time_ns) begin
+      found--;
+      if (last_rise_cycle - found >= RISE_HISTORY - 2) begin
+        return -1;
+      end
+    end
+    return found;
+  endfunction
+
+  // Give the clk cycles from which the last read may have taken STATUS. After an idle port the value
+  // is taken in the cycle that begins at the second or third clk edge after the second reg_clk edge
+  // with reg_req high; a clk edge within EDGE_MARGIN_NS of that reg_clk edge may count on either
+  // side. Otherwise any cycle from reg_req to reg_ack may hold it.
+  function automatic void read_window(bit narrow, output int first, output int last);
+    if (narrow) begin
+      real register_edge = u_registers.request_ns + 1.5 * REGISTER_PERIOD_NS;
+      int next = cycle_after(register_edge);
+      first = next + 1;
+      last = next + 2;
+      if (next > 1 && rise_ns[next % RISE_HISTORY] - register_edge < EDGE_MARGIN_NS) begin
+        last++;
+      end
+      if (next > 1 && register_edge - rise_ns[(next - 1) % RISE_HISTORY] < EDGE_MARGIN_NS) begin
+        first--;
+      end
+    end else begin
+      first = cycle_after(u_registers.request_ns) - 1;
+      last = cycle_after(u_registers.ack_ns) - 1;
+    end
+  endfunction
+
+  // Plan the first window cycle of a read whose reg_req rises lead reg_clk cycles after this
+  // falling edge of reg_clk
+  function automatic int planned_window(int lead);
+    real register_edge = $realtime / 1ns + (real'(lead) + 1.5) * REGISTER_PERIOD_NS;
+    real last_rise = rise_ns[last_rise_cycle % RISE_HISTORY];
+    real period = last_rise - rise_ns[(last_rise_cycle - 1) % RISE_HISTORY];
+    return last_rise_cycle + $rtoi((register_edge - last_rise) / period) + 2;
+  endfunction
+
+  // Compare each bit with the model where the model holds one known value over the whole window
+  function automatic void check_status_read(logic [31:0] data, int first, int last);
+    string names [3] = '{"bit 0 (a quad is in flight)", "bit 1 (a primitive is open)",
+                         "bit 2 (a request is in flight)"};
+    status_reads++;
+    if (first < 1 || last < first || last - first >= u_traffic.STATUS_HISTORY / 2 || last > u_traffic.cycle) begin
+      fail($sformatf("STATUS read from %0.3f to %0.3f ns has no window in the model (cycles %0d to %0d)",
+                     u_registers.request_ns, u_registers.ack_ns, first, last));
+      return;
+    end
+    for (int position = 0; position < 3; position++) begin
+      bit known = 1'b1;
+      logic expected = 1'b0;
+      for (int window_cycle = first; window_cycle <= last && known; window_cycle++) begin
+        int index = window_cycle % u_traffic.STATUS_HISTORY;
+        if (u_traffic.status_cycle[index] != window_cycle || !u_traffic.status_known[index][position]) begin
+          known = 1'b0;
+        end else if (window_cycle == first) begin
+          expected = u_traffic.status_value[index][position];
+        end else if (u_traffic.status_value[index][position] !== expected) begin
+          known = 1'b0;
+        end
+      end
+      if (known) begin
+        status_compared[position]++;
+        if (expected) begin
+          status_compared_set[position]++;
+        end
+        if (data[position] !== expected) begin
+          fail($sformatf("STATUS reads %08h from clk cycles %0d to %0d, %s expected %0d", data, first, last,
+                         names[position], expected));
+        end
+      end
+    end
+    if (data[31:3] !== 29'd0) begin
+      fail($sformatf("STATUS reads %08h, bits 31:3 expected clear", data));
+    end
+  endfunction
+
+  // Read STATUS and wait until the model covers the read's window
+  task automatic read_status(output logic [31:0] data, output int first, output int last, output bit narrow);
+    real previous_finish = u_registers.finish_ns;
+    int previous_accesses = u_registers.finished;
+    u_registers.read(ADDRESS_STATUS, data);
+    narrow = previous_accesses > 0 &&
+             u_registers.request_ns - previous_finish >= IDLE_REGISTER_CYCLES * REGISTER_PERIOD_NS;
+    read_window(narrow, first, last);
+    wait (u_traffic.cycle > last);
+    if (narrow) begin
+      status_narrow_reads++;
+    end
+  endtask
+
+  task automatic read_and_check_status();
+    logic [31:0] data;
+    int first;
+    int last;
+    bit narrow;
+    register_port.get(1);
+    read_status(data, first, last, narrow);
+    register_port.put(1);
+    if (u_registers.acknowledged) begin
+      check_status_read(data, first, last);
+    end
+  endtask
+
+  task automatic status_reader();
+    status_reader_running = 1'b1;
+    while (status_reader_on) begin
+      status_random = status_random ^ (status_random << 13);
+      status_random = status_random ^ (status_random >> 17);
+      status_random = status_random ^ (status_random << 5);
+      repeat (status_random % 16) @(negedge reg_clk);
+      if (!status_reader_on) begin
+        break;
+      end
+      read_and_check_status();
+    end
+    status_reader_running = 1'b0;
+  endtask
+
+  function automatic void clear_status_counts();
+    status_reads = 0;
+    status_narrow_reads = 0;
+    status_compared = '{0, 0, 0};
+    status_compared_set = '{0, 0, 0};
+  endfunction
+
+  task automatic start_status_reader();
+    clear_status_counts();
+    status_reader_on = 1'b1;
+    fork
+      status_reader();
+    join_none
+  endtask
+
+  // Report the comparisons, and fail a reader that never compared bit 2
+  function automatic void report_status_reads(string label);
+    $display("cycle %0d: %s: %0d STATUS reads, %0d after an idle port; bit 0 compared %0d times (%0d set), bit 1 %0d (%0d set), bit 2 %0d (%0d set)",
+             u_traffic.cycle, label, status_reads, status_narrow_reads, status_compared[0], status_compared_set[0],
+             status_compared[1], status_compared_set[1], status_compared[2], status_compared_set[2]);
+    if (status_compared[2] == 0) begin
+      fail($sformatf("%s: no STATUS read compared bit 2", label));
+    end
+  endfunction
+
+  // Stop the reader, then read twice more once the pass has settled, where every bit is known
+  task automatic stop_status_reader(string label);
+    status_reader_on = 1'b0;
+    wait (!status_reader_running);
+    repeat (2) begin
+      read_and_check_status();
+    end
+    report_status_reads(label);
+  endtask
+
   // Runs
 
   // Check that the steady-state window closed while every slice still had request lines left, then report
@@ -496,7 +700,9 @@
     int requests;
     load("workload");
     u_traffic.policy = u_traffic.POLICY_SLICE;
+    start_status_reader();
     run_pass();
+    stop_status_reader("workload");
     check_window(cycles, requests);
     if (cycles <= 0) begin
       return;
@@ -511,7 +717,9 @@
     int requests;
     load("derivative");
     u_traffic.policy = u_traffic.POLICY_SLICE;
+    start_status_reader();
     run_pass();
+    stop_status_reader("derivative");
     check_window(cycles, requests);
     if (cycles <= 0 || requests <= 0) begin
       return;
@@ -592,9 +800,11 @@
     fork
       register_background();
     join_none
+    start_status_reader();
     run_pass();
     background_registers = 1'b0;
     wait (!background_running);
+    stop_status_reader("mixed");
     check_quiet_registers(32'h2);
   endtask
 
@@ -604,12 +814,14 @@
     set_gaps(10);
     u_traffic.drop_percent = 10;
     u_traffic.drops_to_inject = 60;
+    start_status_reader();
     @(posedge clk);
     u_traffic.start_pass();
     for (int index = 0; index < 6; index++) begin
       u_traffic.queue_drop(index % 2);
     end
     wait_pass();
+    stop_status_reader("drop");
     $display("cycle %0d: %0d requests were sent for handles not in flight", u_traffic.cycle,
              u_traffic.drops_accepted);
     if (u_traffic.drops_accepted < 30) begin
@@ -627,6 +839,7 @@
     u_traffic.policy = u_traffic.POLICY_ALTERNATE;
     set_gaps(0);
     u_traffic.drops_to_inject = 0;
+    start_status_reader();
     @(posedge clk);
     u_traffic.start_pass();
     for (int index = 0; index < SATURATING_DROPS; index++) begin
@@ -634,6 +847,7 @@
     end
     $display("cycle %0d: %0d dropped requests queued ahead of case warp", u_traffic.cycle, SATURATING_DROPS);
     wait_pass();
+    stop_status_reader("saturating drops");
     u_registers.read_check(ADDRESS_DROP_COUNT, 32'h0000_FFFF, "DROP_COUNT after saturation");
     check_quiet_registers(32'h2);
     write_register(ADDRESS_DROP_COUNT, 32'd0);
@@ -717,6 +931,90 @@
 
     // Check that no access to a reg_clk register or an unused address crossed to clk
     u_registers.check_acknowledge_times();
+    run_status();
+  endtask
+
+  // Read STATUS at offsets from the acceptance of a quad's only request, a derivative request, one
+  // quad at a time. Every even quad aims the read between the request's value beat and its
+  // derivative half, where bit 2 must read set while bit 0 may already read clear. The odd quads
+  // sweep the offsets in turn or take the edge offsets.
+  task automatic run_status();
+    int gap_reads = 0;
+    int gap_quad_clear = 0;
+    load("status");
+    u_traffic.policy = u_traffic.POLICY_TIMED;
+    u_traffic.timed_cycle = 32'h7FFF_FFFF;
+    u_traffic.quads_one_at_a_time = 1'b1;
+    check_register(ADDRESS_IDENT, "IDENT");
+    clear_status_counts();
+    @(posedge clk);
+    u_traffic.start_pass();
+    for (int quad = 0; quad < u_traffic.quad_total; quad++) begin
+      int line = u_traffic.quad_last_line[quad];
+      int offset = GAP_OFFSET;
+      int lead = 1;
+      int first;
+      int last;
+      bit narrow;
+      bit in_gap;
+      logic [31:0] data;
+
+      // Choose the offset
+      if (quad % 4 == 1) begin
+        offset = (quad / 4) % SWEEP_OFFSETS;
+      end else if (quad % 4 == 3) begin
+        offset = (quad % 8 == 3) ? FIRST_SET_OFFSET : LAST_SET_OFFSET;
+      end
+
+      // Wait for the quad and an idle register port
+      wait (u_traffic.quad_announced[quad]);
+      @(negedge reg_clk);
+      while ($realtime / 1ns - u_registers.finish_ns < IDLE_REGISTER_CYCLES * REGISTER_PERIOD_NS) begin
+        @(negedge reg_clk);
+      end
+
+      // Time the request so that the read's window begins offset cycles after its acceptance
+      while (planned_window(lead) - offset < u_traffic.cycle + 2) begin
+        lead++;
+      end
+      u_traffic.timed_cycle = planned_window(lead) - offset;
+      repeat (lead - 1) @(negedge reg_clk);
+      #0.1ns;
+      read_status(data, first, last, narrow);
+      check_status_read(data, first, last);
+
+      // Place the window against the request's value beat and derivative half
+      wait (u_traffic.line_state[line] == u_traffic.LINE_DONE);
+      u_traffic.timed_cycle = 32'h7FFF_FFFF;
+      in_gap = narrow && first > u_traffic.line_value_cycle[line] && last < u_traffic.line_done_cycle[line];
+      $display("cycle %0d: quad %0d: request accepted in cycle %0d, value beat in %0d, derivative half in %0d; STATUS %08h from cycles %0d to %0d%s",
+               u_traffic.cycle, quad, u_traffic.line_accept_cycle[line], u_traffic.line_value_cycle[line],
+               u_traffic.line_done_cycle[line], data, first, last,
+               u_traffic.select_text(in_gap, ", between the two", ""));
+      if (in_gap) begin
+        gap_reads++;
+        if (data[2] !== 1'b1) begin
+          fail($sformatf("STATUS reads %08h between the value beat and the derivative half of quad %0d, bit 2 expected set",
+                         data, quad));
+        end
+        if (data[0] === 1'b0) begin
+          gap_quad_clear++;
+        end
+      end
+    end
+    wait_pass();
+    u_traffic.quads_one_at_a_time = 1'b0;
+    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
+    report_status_reads("status");
+    if (status_compared_set[2] == 0 || status_compared_set[2] == status_compared[2]) begin
+      fail("the STATUS sweep did not compare bit 2 both set and clear");
+    end
+    $display("FIGURE status_reads_between_value_and_half %0d", gap_reads);
+    $display("FIGURE status_quad_bit_clear_between_value_and_half %0d", gap_quad_clear);
+    if (gap_reads < STATUS_GAP_MIN) begin
+      fail($sformatf("only %0d STATUS reads fell between a value beat and its derivative half, at least %0d expected",
+                     gap_reads, STATUS_GAP_MIN));
+    end
   endtask
 
   // Register accesses crossing to clk while rst_n is asserted in each of their cycles. A negative
@@ -957,13 +1255,15 @@
     end
     u_traffic.random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
     u_registers.random_state = 32'h2545_F491 ^ 32'(seed * 32'hC2B2_AE35);
+    status_random = 32'h6A09_E667 ^ 32'(seed * 32'h9E37_79B9);
     case (test_name)
       "workload":   watchdog_cycles = 12000;
       "derivative": watchdog_cycles = 10000;
       "large":      watchdog_cycles = 30000;
       "mixed":      watchdog_cycles = 20000;
       "drop":       watchdog_cycles = 60000;
-      "registers":  watchdog_cycles = 20000;
+      "registers":  watchdog_cycles = 40000;
+      "status":     watchdog_cycles = 30000;
       "resets":     watchdog_cycles = 60000;
       default:      watchdog_cycles = 10000;
     endcase
@@ -983,6 +1283,7 @@
       "mixed":      run_mixed();
       "drop":       run_drop();
       "registers":  run_registers();
+      "status":     run_status();
       "resets":     run_resets();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
