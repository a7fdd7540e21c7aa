// Store sub-bank testbench
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  int        active_edges;
  int        idle_edges;

  // Count the edges that act and fail on an edge without chip enable
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      active_edges++;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      idle_edges++;
      rd_out <= 64'bx;
    end
  end

endmodule

module bci_store_banks_tb;

  localparam int CYCLES = 20000;

  logic             clk;
  logic             scan_en;
  logic [3:0]       read_enable;
  logic [4:0]       read_slot;
  logic [2:0]       read_line;
  logic [2:0]       read_offset;
  logic [3:0][7:0]  read_row;
  logic [3:0]       write_enable;
  logic [3:0][7:0]  write_row;
  logic [3:0][63:0] write_data;
  logic [3:0]       forward_enable;
  logic [3:0][63:0] forward_data;
  logic [7:0][31:0] line_words;
  logic [2:0][31:0] window_words;

  logic [63:0] reference [4][256];
  logic [3:0]  read_last;
  logic [3:0][63:0] expected;
  int          enables [4];
  int          errors;
  int          reads_checked;

  bci_store_banks dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Draw one cycle of reads and writes, never both on one sub-bank
  task automatic draw();
    logic [3:0] reads;
    reads = $urandom_range(0, 15) & {4{$urandom_range(0, 2) != 0}};
    read_enable <= reads;
    read_slot <= 5'($urandom);
    read_line <= 3'($urandom);
    read_offset <= 3'($urandom);
    for (int bank = 0; bank < 4; bank++) begin
      write_enable[bank] <= !reads[bank] && $urandom_range(0, 3) == 0;
      write_row[bank] <= 8'($urandom);
      write_data[bank] <= {$urandom, $urandom};
    end
  endtask

  // Keep the reference, and check each read one cycle later
  always @(posedge clk) begin
    if (scan_en === 1'b0) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_last[bank] && !forward_enable[bank]) begin
          if ({line_words[2 * bank + 1], line_words[2 * bank]} !== expected[bank]) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR: %0t: sub-bank %0d read %h, expected %h", $time, bank,
                       {line_words[2 * bank + 1], line_words[2 * bank]}, expected[bank]);
            end
          end
          reads_checked++;
        end
        if (read_enable[bank] | write_enable[bank]) begin
          enables[bank]++;
        end
        read_last[bank] <= read_enable[bank];
        expected[bank] <= reference[bank][read_row[bank]];
        if (write_enable[bank]) begin
          reference[bank][write_row[bank]] <= write_data[bank];
        end
      end
    end
  end

  initial begin
    int active;
    int idle;

    errors = 0;
    reads_checked = 0;
    scan_en = 1'b0;
    read_enable = '0;
    write_enable = '0;
    forward_enable = '0;
    forward_data = '0;
    read_last = '0;
    read_slot = '0;
    read_line = '0;
    read_offset = '0;
    write_row = '0;
    write_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      enables[bank] = 0;
      for (int row = 0; row < 256; row++) begin
        reference[bank][row] = '0;
      end
    end

    // Fill every row of every sub-bank
    $display("filling the sub-banks");
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      read_enable = '0;
      for (int bank = 0; bank < 4; bank++) begin
        write_enable[bank] = 1'b1;
        write_row[bank] = 8'(row);
        write_data[bank] = {$urandom, $urandom};
      end
    end

    // Random reads, writes and idle cycles
    $display("random traffic, %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      draw();
      forward_enable = 4'($urandom_range(0, 15)) & {4{$urandom_range(0, 7) == 0}};
      for (int bank = 0; bank < 4; bank++) begin
        forward_data[bank] = {$urandom, $urandom};
      end
    end
    @(negedge clk);
    read_enable = '0;
    write_enable = '0;
    repeat (2) @(negedge clk);

    // Each sub-bank acts exactly in its enabled cycles, and sees no other edge
    active = 0;
    idle = 0;
    for (int bank = 0; bank < 4; bank++) begin
      case (bank)
        0: begin active = dut.g_bank[0].u_sram.u_macro.active_edges; idle = dut.g_bank[0].u_sram.u_macro.idle_edges; end
        1: begin active = dut.g_bank[1].u_sram.u_macro.active_edges; idle = dut.g_bank[1].u_sram.u_macro.idle_edges; end
        2: begin active = dut.g_bank[2].u_sram.u_macro.active_edges; idle = dut.g_bank[2].u_sram.u_macro.idle_edges; end
        default: begin active = dut.g_bank[3].u_sram.u_macro.active_edges; idle = dut.g_bank[3].u_sram.u_macro.idle_edges; end
      endcase
      $display("sub-bank %0d: %0d enabled cycles, %0d edges with chip enable, %0d without", bank,
               enables[bank], active, idle);
      if (active != enables[bank] || idle != 0) begin
        errors++;
        $display("ERROR: sub-bank %0d is clocked or enabled outside its reads and writes", bank);
      end
    end
    if (errors != 0 || reads_checked < 1000) begin
      $fatal(1, "FAIL: %0d errors, %0d reads checked", errors, reads_checked);
    end
    $display("PASS: %0d reads checked, every sub-bank clocked only when read or written", reads_checked);
    $finish;
  end

endmodule
