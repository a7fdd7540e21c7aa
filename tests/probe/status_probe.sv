// STATUS probe
module status_probe;

  goldeye_bci_tb bench ();

  // STATUS as the crossing samples it, and the acceptance cycle of each tag
  localparam int CYCLES = 200000;
  bit status0_zero [CYCLES];
  bit status_zero [CYCLES];
  bit status2_zero [CYCLES];
  int accept_cycle [4096];
  int cycle = 0;
  int pieces = 0;
  int late0 = 0;
  int late0_worst = 0;
  int late = 0;
  int late_worst = 0;
  int late2 = 0;
  int worst_tag = -1;
  int worst_accept = -1;
  int worst_zero = -1;
  int worst_cycle = -1;
  int owed = 0;
  int owed_most = 0;
  logic [1:0] accepted = '0;
  logic [1:0] accepted_derivative = '0;
  logic [1:0] dropped = '0;
  logic [1:0] dropped_derivative = '0;

  // Find the first cycle after acceptance in which a STATUS view read zero
  function automatic int first_zero(ref bit zero [CYCLES], input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (zero[c]) return c;
    end
    return -1;
  endfunction

  // Judge one result piece against the STATUS views
  task automatic judge(input int tag);
    int accepted;
    int found;
    accepted = accept_cycle[tag];
    pieces++;
    found = first_zero(status0_zero, accepted + 3, cycle);
    if (found >= 0) begin
      late0++;
      if (cycle - found > late0_worst) begin
        late0_worst = cycle - found;
        worst_tag = tag;
        worst_accept = accepted;
        worst_zero = found;
        worst_cycle = cycle;
      end
    end
    found = first_zero(status_zero, accepted + 3, cycle);
    if (found >= 0) begin
      late++;
      if (cycle - found > late_worst) late_worst = cycle - found;
    end
    if (first_zero(status2_zero, accepted + 3, cycle - 1) >= 0) late2++;
  endtask

  always @(posedge bench.dut.clk) begin
    logic [31:0] status;
    cycle++;
    status = 32'(bench.dut.u_registers.u_clk_registers.status);
    status0_zero[cycle] = status[0] == 1'b0;
    status_zero[cycle] = status[1:0] == 2'b00;
    status2_zero[cycle] = status[2] == 1'b0;
    if (bench.dut.clk_rst_n === 1'b1) begin
      if (bench.dut.result0_valid) judge(bench.dut.result0_tag);
      if (bench.dut.result0_hi_valid) judge(bench.dut.result0_tag_hi);
      if (bench.dut.result1_valid) judge(bench.dut.result1_tag);
      if (bench.dut.result1_hi_valid) judge(bench.dut.result1_tag_hi);
    end

    // Count the result pieces owed, as the ports and the router's drop decisions give them
    // A drop and its head request's derivative bit are taken in the cycle of the decision.
    for (int p = 0; p < 2; p++) begin
      owed += accepted[p] + (accepted[p] & accepted_derivative[p]) - dropped[p] - (dropped[p] & dropped_derivative[p]);
    end
    owed -= bench.dut.result0_valid + bench.dut.result0_hi_valid + bench.dut.result1_valid + bench.dut.result1_hi_valid;
    if (bench.dut.clk_rst_n !== 1'b1) owed = 0;
    if (owed > owed_most) owed_most = owed;
    accepted = {bench.dut.vary1_valid & bench.dut.vary1_ready, bench.dut.vary0_valid & bench.dut.vary0_ready};
    accepted_derivative = {bench.dut.vary1_data[10], bench.dut.vary0_data[10]};
    dropped = bench.dut.u_router.drop;
    dropped_derivative = {bench.dut.u_router.head[1].derivative, bench.dut.u_router.head[0].derivative};

    if (bench.dut.vary0_valid & bench.dut.vary0_ready) accept_cycle[bench.dut.vary0_data[23:12]] = cycle;
    if (bench.dut.vary1_valid & bench.dut.vary1_ready) accept_cycle[bench.dut.vary1_data[23:12]] = cycle;
  end

  // Report what each STATUS view missed
  final begin
    $display("PROBE %0d clk cycles, %0d result pieces, at most %0d owed at once", cycle, pieces, owed_most);
    $display("PROBE bit 0 read zero ahead of %0d pieces, the latest %0d cycles ahead", late0, late0_worst);
    $display("PROBE bits 1:0 read zero ahead of %0d pieces, the latest %0d cycles ahead", late, late_worst);
    $display("PROBE bit 2 read zero ahead of %0d pieces", late2);
    if (worst_tag >= 0) begin
      $display("PROBE latest: tag %0d accepted in cycle %0d, bit 0 zero from cycle %0d, piece at the pins in cycle %0d",
               worst_tag, worst_accept, worst_zero, worst_cycle);
    end
  end

endmodule
