--- a/tb/goldeye_bci_tb.sv
+++ b/tb/goldeye_bci_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h12;
   localparam logic [7:0] ADDRESS_QUAD_COUNT = 8'h13;
   localparam logic [7:0] ADDRESS_REQUEST_COUNT = 8'h14;
-  localparam logic [31:0] IDENT_VALUE = 32'h4243_4901;
+  localparam logic [31:0] IDENT_VALUE = 32'h4243_4902;
 
   localparam int CLK_RESET_CYCLES = 16;
   localparam int REGISTER_RESET_CYCLES = 4;
@@ -26,6 +26,12 @@
   localparam int STATUS_GAP_MIN = 36;
   localparam int SWEEP_OFFSETS = 24;
 
+  // SLICE_ENABLE writes of release 1.4
+  localparam int SLICE_REQUEST_CYCLES = 4;
+  localparam int HEADER_WAIT_CYCLES = 32;
+  localparam int HEADER_WAIT_LIMIT = 2000;
+  localparam int HEADER_RELEASE_LIMIT = 2000;
+
   // Aim the read window at the two cycles after the value beat of an uncontended derivative
   // request (cycle 14 after acceptance) and before its derivative half (cycle 17). The edge
   // offsets give the first and the last window in which bit 2 must read set.
@@ -106,6 +112,13 @@
   real          rise_ns [RISE_HISTORY];
   int           last_rise_cycle = 0;
 
+  // value beats against the enabled slices
+  bit           beat_watch_on = 1'b0;
+  int           beat_watch_slices = 8;
+  int           beat_watch_most = 0;
+  int           beat_watch_excess = 0;
+  int           value_beat_history [SLICE_REQUEST_CYCLES] = '{0, 0, 0, 0};
+
   goldeye_bci dut (
     .clk               (clk),
     .rst_n             (rst_n),
@@ -311,6 +324,31 @@
     check_control_outputs();
   end
 
+  // Count the value beats of the last four clk cycles. A slice gives at most one value beat in four
+  // cycles, so more beats than enabled slices show a primitive placed on a slice that is not enabled.
+  always @(negedge clk) begin
+    int beats;
+    beats = 0;
+    for (int index = SLICE_REQUEST_CYCLES - 1; index > 0; index--) begin
+      value_beat_history[index] = value_beat_history[index - 1];
+    end
+    value_beat_history[0] = int'(result0_valid === 1'b1 && result0_kind === 1'b0) +
+                            int'(result1_valid === 1'b1 && result1_kind === 1'b0);
+    foreach (value_beat_history[index]) begin
+      beats += value_beat_history[index];
+    end
+    if (beat_watch_on && beats > beat_watch_most) begin
+      beat_watch_most = beats;
+    end
+    if (beat_watch_on && beats > beat_watch_slices) begin
+      if (beat_watch_excess == 0) begin
+        fail($sformatf("%0d value beats in four cycles with %0d slices enabled (SLICE_ENABLE %08h)", beats,
+                       beat_watch_slices, model_slice_enable));
+      end
+      beat_watch_excess++;
+    end
+  end
+
   // Register model
   function automatic int dropped_since_clear();
     return u_traffic.drops_since_reset - model_drops_cleared;
@@ -328,13 +366,21 @@
     endcase
   endfunction
 
+  // Give SLICE_ENABLE after a write of data to it. A write with bits 7:0 clear is ignored.
+  function automatic logic [31:0] enable_after_write(logic [31:0] previous, logic [31:0] data);
+    if (data[7:0] == 8'd0) begin
+      return previous;
+    end
+    return {24'd0, data[7:0]};
+  endfunction
+
   task automatic write_register(input logic [7:0] address, input logic [31:0] data);
     u_registers.write(address, data);
     if (address == ADDRESS_SCRATCH) begin
       model_scratch = data;
     end
     if (address == ADDRESS_SLICE_ENABLE) begin
-      model_slice_enable = {24'd0, data[7:0]};
+      model_slice_enable = enable_after_write(model_slice_enable, data);
     end
     if (address == ADDRESS_DROP_COUNT) begin
       model_drops_cleared = u_traffic.drops_since_reset;
@@ -859,6 +905,8 @@
                                   32'h0123_4567};
     logic [7:0] unmapped [9] = '{8'h02, 8'h0F, 8'h15, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h80, 8'hFF};
     logic [31:0] status;
+    logic [31:0] quad_count;
+    int earlier_quads;
     int open_quads;
 
     // Reset values
@@ -886,20 +934,26 @@
       check_register(unmapped[index], "unmapped address");
     end
 
-    // With no slice enabled, setup headers wait
+    // A write with bits 7:0 clear is ignored, so setup headers go on
     write_register(ADDRESS_SLICE_ENABLE, 32'hFFFF_FF00);
-    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE");
+    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write with bits 7:0 clear");
     load("special");
     u_traffic.policy = u_traffic.POLICY_ALTERNATE;
     @(posedge clk);
     u_traffic.start_pass();
-    repeat (400) @(posedge clk);
-    if (u_traffic.quads_accepted > 2 || u_traffic.quads_announced != 0) begin
-      fail($sformatf("%0d quads entered intake and %0d were announced with SLICE_ENABLE clear",
+    for (int wait_cycle = 0; wait_cycle < 400 && u_traffic.quads_announced < 2; wait_cycle++) begin
+      @(posedge clk);
+    end
+    if (u_traffic.quads_accepted == 0 || u_traffic.quads_announced == 0) begin
+      fail($sformatf("%0d quads entered intake and %0d were announced after a write of ffffff00 to SLICE_ENABLE",
                      u_traffic.quads_accepted, u_traffic.quads_announced));
     end
-    u_registers.read_check(ADDRESS_QUAD_COUNT, 32'd0, "QUAD_COUNT with SLICE_ENABLE clear");
-    u_registers.read_check(ADDRESS_STATUS, 32'd0, "STATUS with SLICE_ENABLE clear");
+    earlier_quads = u_traffic.quads_since_reset;
+    u_registers.read(ADDRESS_QUAD_COUNT, quad_count);
+    if (quad_count == 32'd0 || int'(quad_count) > u_traffic.quads_since_reset || int'(quad_count) + 8 < earlier_quads) begin
+      fail($sformatf("QUAD_COUNT reads %0d after a write of ffffff00 to SLICE_ENABLE, while %0d to %0d quads were accepted",
+                     quad_count, earlier_quads, u_traffic.quads_since_reset));
+    end
 
     // Two slices, then hold requests and read the status with quads in flight
     write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0024);
@@ -932,6 +986,212 @@
     // Check that no access to a reg_clk register or an unused address crossed to clk
     u_registers.check_acknowledge_times();
     run_status();
+
+    // Run the checks of release 1.4 here as well, since the bench has at most twelve runs
+    run_revision();
+  endtask
+
+  // Release 1.4
+
+  function automatic int headers_sent();
+    int count = 0;
+    for (int beat = 0; beat < u_traffic.setup_next; beat++) begin
+      if (u_traffic.beat_is_header[beat]) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // A setup beat presented and not taken, seen just after the traffic's step
+  function automatic bit setup_stalled();
+    return u_traffic.setup_active && setup_ready !== 1'b1;
+  endfunction
+
+  // Give the primitive of a setup beat
+  function automatic int beat_primitive(int beat);
+    int found = 0;
+    while (found < u_traffic.primitive_total - 1 && u_traffic.primitive_end_beat[found] <= beat) begin
+      found++;
+    end
+    return found;
+  endfunction
+
+  // Wait until every beat of a primitive has been sent, which needs its header accepted. On a stall,
+  // write SLICE_ENABLE again from the model, so that the case can end and later checks still run.
+  task automatic wait_primitive_sent(int index, string label);
+    int start_cycle = u_traffic.cycle;
+    while (u_traffic.setup_next < u_traffic.primitive_end_beat[index]) begin
+      @(posedge clk);
+      if (u_traffic.cycle - start_cycle > HEADER_RELEASE_LIMIT) begin
+        fail($sformatf("%s: primitive %0d still has %0d setup beats to send after %0d cycles", label, index,
+                       u_traffic.primitive_end_beat[index] - u_traffic.setup_next, HEADER_RELEASE_LIMIT));
+        write_register(ADDRESS_SLICE_ENABLE, model_slice_enable);
+        return;
+      end
+    end
+    $display("cycle %0d: %s: the last beat of primitive %0d was sent %0d cycles later", u_traffic.cycle, label,
+             index, u_traffic.cycle - start_cycle);
+  endtask
+
+  function automatic void start_beat_watch();
+    beat_watch_slices = $countones(model_slice_enable[7:0]);
+    beat_watch_most = 0;
+    beat_watch_excess = 0;
+    beat_watch_on = 1'b1;
+  endfunction
+
+  // Report the busiest four cycles, and fail unless they filled every enabled slice's lane, since
+  // the check tells the enabled slices from more only where the traffic reaches their number
+  function automatic void stop_beat_watch(string label);
+    beat_watch_on = 1'b0;
+    $display("cycle %0d: %s: at most %0d value beats in four cycles with %0d slices enabled (SLICE_ENABLE %08h)",
+             u_traffic.cycle, label, beat_watch_most, beat_watch_slices, model_slice_enable);
+    if (beat_watch_excess > 0) begin
+      fail($sformatf("%s: %0d spans of four cycles held more value beats than the %0d enabled slices give",
+                     label, beat_watch_excess, beat_watch_slices));
+    end
+    if (beat_watch_most < beat_watch_slices) begin
+      fail($sformatf("%s: no span of four cycles held %0d value beats, so the slices in use were not seen",
+                     label, beat_watch_slices));
+    end
+  endfunction
+
+  task automatic check_ident_revision();
+    logic [31:0] ident;
+    u_registers.read(ADDRESS_IDENT, ident);
+    $display("cycle %0d: IDENT reads %08h, layout revision %02h", u_traffic.cycle, ident, ident[7:0]);
+    if (ident !== IDENT_VALUE) begin
+      fail($sformatf("IDENT reads %08h, expected %08h (layout revision %02h)", ident, IDENT_VALUE,
+                     IDENT_VALUE[7:0]));
+    end
+  endtask
+
+  // Write zero twice while primitives still arrive for two enabled slices. The register keeps its
+  // value, and the rest of the case goes on through the same two slices with every result checked.
+  task automatic zero_write_in_traffic();
+    logic [31:0] zero_writes [2] = '{32'h0000_0000, 32'hFFFF_FF00};
+    int headers_before;
+    int quads_before;
+    int next_primitive;
+
+    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0042);
+    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE");
+    load("reset");
+    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
+    u_traffic.change_tags();
+    start_beat_watch();
+    @(posedge clk);
+    u_traffic.start_pass();
+    while (u_traffic.lines_done < u_traffic.line_total / 4) begin
+      @(posedge clk);
+    end
+
+    // Write zero with bits 31:8 clear and set
+    foreach (zero_writes[index]) begin
+      write_register(ADDRESS_SLICE_ENABLE, zero_writes[index]);
+      check_register(ADDRESS_SLICE_ENABLE, $sformatf("SLICE_ENABLE after a write of %08h", zero_writes[index]));
+    end
+    headers_before = headers_sent();
+    quads_before = u_traffic.quads_accepted;
+    next_primitive = beat_primitive(u_traffic.setup_next) + 1;
+    $display("cycle %0d: SLICE_ENABLE written zero with %0d of %0d setup headers and %0d of %0d quads accepted",
+             u_traffic.cycle, headers_before, u_traffic.primitive_total, quads_before, u_traffic.quad_total);
+    if (next_primitive >= u_traffic.primitive_total) begin
+      fail("case reset has no primitive left whose header follows the writes of zero");
+    end else begin
+      wait_primitive_sent(next_primitive, "after the writes of zero");
+    end
+
+    wait_pass();
+    stop_beat_watch("zero writes in traffic");
+    $display("cycle %0d: %0d setup headers and %0d quads were accepted after the writes of zero", u_traffic.cycle,
+             headers_sent() - headers_before, u_traffic.quads_accepted - quads_before);
+    check_quiet_registers(32'h2);
+  endtask
+
+  // Hold the quads, so that eight open primitives fill the open list and the next setup header waits
+  // for a slot with its first data beat behind it, which stalls the setup port. Then write zero. Once
+  // the quads go, that header must be accepted with no other write.
+  task automatic zero_write_while_headers_wait();
+    int stalled_cycles = 0;
+    int stalled_beat;
+    int waiting_primitive;
+
+    load("overtake");
+    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
+    u_traffic.change_tags();
+    u_traffic.hold_quads = 1'b1;
+    start_beat_watch();
+    @(posedge clk);
+    u_traffic.start_pass();
+    while (stalled_cycles < HEADER_WAIT_CYCLES) begin
+      @(negedge clk);
+      #0.1ns;
+      stalled_cycles = setup_stalled() ? stalled_cycles + 1 : 0;
+      if (u_traffic.cycle - u_traffic.pass_start_cycle > HEADER_WAIT_LIMIT) begin
+        fail($sformatf("the setup port did not stall for %0d cycles within %0d cycles of holding the quads",
+                       HEADER_WAIT_CYCLES, HEADER_WAIT_LIMIT));
+        u_traffic.dump_state();
+        finish_run();
+      end
+    end
+    stalled_beat = u_traffic.setup_next;
+    waiting_primitive = beat_primitive(stalled_beat);
+    $display("cycle %0d: with the quads held, %0d setup headers were accepted and the setup port has stalled %0d cycles at beat %0d, so the header of primitive %0d waits",
+             u_traffic.cycle, headers_sent(), stalled_cycles, stalled_beat, waiting_primitive);
+
+    // Write zero while the header waits
+    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0000);
+    @(negedge clk);
+    #0.1ns;
+    if (u_traffic.setup_next != stalled_beat || !setup_stalled()) begin
+      fail("the setup port moved on before the write of zero was acknowledged");
+    end
+    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write of zero while a setup header waits");
+
+    // Release the quads, after which the waiting primitive's beats must go on
+    u_traffic.hold_quads = 1'b0;
+    wait_primitive_sent(waiting_primitive, "quads released after a write of zero while its header waited");
+    wait_pass();
+    stop_beat_watch("zero write while a header waits");
+    check_quiet_registers(32'h2);
+  endtask
+
+  // After a write of zero, a write of each single bit applies, with bits 31:8 set. The last leaves
+  // slice 7 alone for new primitives, and a further write of zero in traffic keeps it so.
+  task automatic single_bit_writes();
+    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_0000);
+    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write of zero");
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      logic [31:0] data = 32'hA5A5_A500 | (32'd1 << bit_index);
+      write_register(ADDRESS_SLICE_ENABLE, data);
+      check_register(ADDRESS_SLICE_ENABLE, $sformatf("SLICE_ENABLE after a write of %08h", data));
+    end
+
+    load("overtake");
+    u_traffic.policy = u_traffic.POLICY_ALTERNATE;
+    u_traffic.change_tags();
+    start_beat_watch();
+    @(posedge clk);
+    u_traffic.start_pass();
+    while (u_traffic.lines_done < u_traffic.line_total / 2) begin
+      @(posedge clk);
+    end
+    write_register(ADDRESS_SLICE_ENABLE, 32'hFFFF_FF00);
+    check_register(ADDRESS_SLICE_ENABLE, "SLICE_ENABLE after a write of ffffff00 with one slice enabled");
+    wait_pass();
+    stop_beat_watch("one slice");
+    write_register(ADDRESS_SLICE_ENABLE, 32'h0000_00FF);
+    check_quiet_registers(32'h2);
+  endtask
+
+  task automatic run_revision();
+    $display("cycle %0d: release 1.4 checks of IDENT and SLICE_ENABLE", u_traffic.cycle);
+    check_ident_revision();
+    zero_write_in_traffic();
+    zero_write_while_headers_wait();
+    single_bit_writes();
   endtask
 
   // Read STATUS at offsets from the acceptance of a quad's only request, a derivative request, one
@@ -1021,7 +1281,7 @@
   // offset starts the access that many clk cycles into the reset instead.
   task automatic access_during_clk_reset(input bit write, input int offset);
     logic [31:0] value = write ? 32'h0000_0011 + 32'((offset + 16) * 7) : 32'd0;
-    logic [31:0] written = {24'd0, value[7:0]};
+    logic [31:0] written = enable_after_write(32'h0000_00FF, value);
     logic [31:0] old = model_slice_enable;
     logic [31:0] result;
     logic [31:0] readback;
@@ -1112,6 +1372,7 @@
   task automatic access_during_register_reset(input bit write, input int offset);
     logic [31:0] value = write ? 32'h0000_0033 + 32'(offset * 5) : 32'd0;
     logic [31:0] old = model_slice_enable;
+    logic [31:0] written = enable_after_write(old, value);
     logic [31:0] result;
     logic [31:0] readback;
     bit done;
@@ -1141,9 +1402,9 @@
       if (!write && result !== old) begin
         fail($sformatf("read acknowledged before reg_rst_n returns %08h, expected %08h", result, old));
       end
-      model_slice_enable = write ? {24'd0, value[7:0]} : old;
+      model_slice_enable = write ? written : old;
     end else begin
-      model_slice_enable = (write && readback === {24'd0, value[7:0]}) ? {24'd0, value[7:0]} : old;
+      model_slice_enable = (write && readback === written) ? written : old;
     end
     if (readback !== model_slice_enable) begin
       fail($sformatf("after a %s cut by reg_rst_n %0d clk cycles into it, SLICE_ENABLE reads %08h, expected %08h",
@@ -1263,6 +1524,7 @@
       "mixed":      watchdog_cycles = 20000;
       "drop":       watchdog_cycles = 60000;
       "registers":  watchdog_cycles = 40000;
+      "revision":   watchdog_cycles = 20000;
       "status":     watchdog_cycles = 30000;
       "resets":     watchdog_cycles = 60000;
       default:      watchdog_cycles = 10000;
@@ -1284,6 +1546,7 @@
       "drop":       run_drop();
       "registers":  run_registers();
       "status":     run_status();
+      "revision":   run_revision();
       "resets":     run_resets();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/bci_traffic.sv
+++ b/tb/bci_traffic.sv
@@ -139,6 +139,7 @@
   int           drop_percent = 0;
   int           drops_to_inject = 0;
   bit           hold_requests = 1'b0;
+  bit           hold_quads = 1'b0;
   bit           restart_on_reset = 1'b0;
   bit           checks_on = 1'b0;
   logic [15:0]  tag_xor = 16'h0000;
@@ -1210,7 +1211,7 @@
       return;
     end
     port_idle_kind[PORT_QUAD] = (quad_next < quad_total) ? CYCLE_BENCH : CYCLE_EMPTY;
-    if (quads_one_at_a_time && quads_open > 0) begin
+    if (hold_quads || (quads_one_at_a_time && quads_open > 0)) begin
       return;
     end
     if (quad_next < quad_total && !(quad_gap_percent > 0 && chance(quad_gap_percent))) begin
