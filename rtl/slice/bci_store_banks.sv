// Attribute store sub-banks
module bci_store_banks (
  input  logic             clk,
  input  logic             scan_en,

  // read window within one slot
  input  logic [3:0]       read_enable,
  input  logic [4:0]       read_slot,
  input  logic [2:0]       read_line,
  input  logic [2:0]       read_offset,
  output logic [3:0][7:0]  read_row,

  // write from the queue head
  input  logic [3:0]       write_enable,
  input  logic [3:0][7:0]  write_row,
  input  logic [3:0][63:0] write_data,

  // read data, one cycle after the read
  input  logic [3:0]       forward_enable,
  input  logic [3:0][63:0] forward_data,
  output logic [7:0][31:0] line_words,
  output logic [2:0][31:0] window_words
);

  logic [2:0]       next_line;
  logic [3:0][63:0] bank_data;
  logic [2:0]       offset_q;

  // Step to the next line within the slot, since no window crosses a slot
  assign next_line = read_line + 3'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0] address;

    // Read the next line when the window starts past this sub-bank's words
    if (bank == 3) begin : g_last
      assign read_row[bank] = {read_slot, read_line};
    end else begin : g_wrap
      assign read_row[bank] = {read_slot, (read_offset > 3'(2 * bank + 1)) ? next_line : read_line};
    end

    assign address = read_enable[bank] ? read_row[bank] : write_row[bank];

    bci_sram_256x64 u_sram (
      .clk          (clk),
      .test_enable  (scan_en),
      .chip_enable  (read_enable[bank] | write_enable[bank]),
      .write_enable (write_enable[bank]),
      .address      (address),
      .write_data   (write_data[bank]),
      .read_data    (bank_data[bank])
    );

    // Take queued data over the SRAM's
    assign line_words[2 * bank] = forward_enable[bank] ? forward_data[bank][31:0] : bank_data[bank][31:0];
    assign line_words[2 * bank + 1] = forward_enable[bank] ? forward_data[bank][63:32] : bank_data[bank][63:32];
  end

  // Hold the window start for the bank select
  always_ff @(posedge clk) begin
    offset_q <= read_offset;
  end

  // Rotate the window to its first word
  for (genvar word = 0; word < 3; word++) begin : g_window
    assign window_words[word] = line_words[3'(offset_q + 3'(word))];
  end

endmodule
