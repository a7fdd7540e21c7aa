// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int REPORTED_MISMATCHES = 5;

  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [STIMULUS_BITS-1:0] stimulus = '0;

  bit sent [CHAINS][SHIFT_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .stimulus (stimulus)
  );

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  initial begin
    $display("scan shift: %0d chains, %0d shift cycles at 10 ns", CHAINS, SHIFT_CYCLES);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);

      // Compare each output with the bit that entered its chain one chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      // Apply new random bits to the chains and the functional inputs
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom());
        scan_in[chain] = sent[chain][cycle];
      end
      for (int bit_index = 0; bit_index < STIMULUS_BITS; bit_index++) begin
        stimulus[bit_index] = 1'($urandom());
      end

      if (cycle % 2000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, SHIFT_CYCLES);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      string verdict;
      polarity = CHAIN_INVERTS[chain] ? "inverting" : "non-inverting";
      verdict = "PASS";
      if (mismatches[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain] + 16) begin
        verdict = "FAIL";
        failed_chains++;
      end
      $display("scan shift: chain %0d: length %0d, %s, %0d bits compared, %0d mismatches: %s",
               chain, CHAIN_LENGTH[chain], polarity, compared[chain], mismatches[chain], verdict);
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d of %0d chains", CHAINS, CHAINS);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
