// Store sub-bank SRAM wrapper
module bci_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clk;

  // Clock the macro only in the cycles that read or write it. The macro samples chip_enable at
  // the same edge, so an edge that the gate passes is one that the macro would act on, and an
  // idle cycle, which leaves the read data unknown in the macro's model, now leaves it held.
  bci_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (bank_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
