// Store SRAM model with clock check
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  reg        clock_started = 1'b0;

  // Read and write port
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

  // Fail on a clock edge whose chip enable is low, since the bank's clock gate passes only the
  // edges at which the bank reads or writes. The first edge is skipped because the gate's latch
  // may still hold its start state until the clock first falls.
  always @(posedge clk) begin
    if (clock_started && ce_in === 1'b0) begin
      $error("sub-bank clock rose with ce_in low (we_in %b, addr_in %h)", we_in, addr_in);
    end
    clock_started <= 1'b1;
  end

endmodule
