// Current sub-banks, as compared with a release
module bci_store_banks_compared (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       read_enable,
  input  logic [4:0]       read_slot,
  input  logic [2:0]       read_line,
  input  logic [2:0]       read_offset,
  output logic [3:0][7:0]  read_row,
  input  logic [3:0]       write_enable,
  input  logic [3:0][7:0]  write_row,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0]       forward_enable,
  input  logic [3:0][63:0] forward_data,
  output logic [7:0][31:0] line_words,
  output logic [2:0][31:0] window_words
);
  bci_store_banks u_banks (.clk, .scan_en, .read_enable, .read_slot, .read_line, .read_offset, .read_row,
    .write_enable, .write_row, .write_data, .forward_enable, .forward_data, .line_words, .window_words);
endmodule
