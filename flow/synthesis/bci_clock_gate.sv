// Clock gate for synthesis
module bci_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit's integrated clock gate in place of the latch and AND. Keep it even where the
  // enable is constant, since synthesis would otherwise drop an always-open gate.
  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
