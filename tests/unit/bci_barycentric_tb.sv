// Barycentric unit testbench
module bci_barycentric_tb;

  localparam int MAX_CASES = 8192;
  localparam int RESET_CYCLES = 4;
  localparam int FLUSH_CYCLES = 40;
  localparam int REPORT_EVERY = 500;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [2:0]   in_entry;
  logic [12:0]  in_column;
  logic [12:0]  in_row;
  logic [3:0]   in_coverage;
  logic [287:0] in_planes;
  logic         pixel_valid;
  logic [2:0]   pixel_entry;
  logic [1:0]   pixel_index;
  logic [31:0]  pixel_b1;
  logic [31:0]  pixel_b2;
  logic         diff_valid;
  logic [2:0]   diff_entry;
  logic [3:0]   diff_coverage;
  logic [31:0]  diff_dxb1;
  logic [31:0]  diff_dyb1;
  logic [31:0]  diff_dxb2;
  logic [31:0]  diff_dyb2;

  logic [327:0] case_inputs [0:MAX_CASES-1];
  logic [383:0] case_expected [0:MAX_CASES-1];
  logic [31:0]  case_sizes [0:0];
  int           case_count;
  int           in_case;

  int cycle;
  int pixel_case [$];
  int pixel_issue [$];
  int pixel_number [$];
  int diff_case [$];
  int diff_issue [$];
  int errors;
  int pixels_checked;
  int quads_checked;
  logic reset_last;

  bci_barycentric_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_entry      (in_entry),
    .in_column     (in_column),
    .in_row        (in_row),
    .in_coverage   (in_coverage),
    .in_planes     (in_planes),
    .pixel_valid   (pixel_valid),
    .pixel_entry   (pixel_entry),
    .pixel_index   (pixel_index),
    .pixel_b1      (pixel_b1),
    .pixel_b2      (pixel_b2),
    .diff_valid    (diff_valid),
    .diff_entry    (diff_entry),
    .diff_coverage (diff_coverage),
    .diff_dxb1     (diff_dxb1),
    .diff_dyb1     (diff_dyb1),
    .diff_dxb2     (diff_dxb2),
    .diff_dyb2     (diff_dyb2)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a mismatch, the first few in full
  task automatic mismatch(input string what, input int index, input logic [31:0] seen,
                          input logic [31:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: case %0d %s is %08h, expected %08h (cycle %0d)", index, what, seen, wanted,
               cycle);
    end
  endtask

  // Drive one quad, hold it for the two cycles that the unit reads it, then drive junk
  task automatic send_quad(input int index);
    logic [327:0] line;
    line = case_inputs[index];
    in_valid <= 1'b1;
    in_case <= index;
    in_planes <= line[287:0];
    in_row <= line[300:288];
    in_column <= line[316:304];
    in_coverage <= line[323:320];
    in_entry <= line[326:324];
    @(posedge clk);
    in_valid <= 1'b0;
    in_case <= -1;
    idle(2);
    for (int i = 0; i < 9; i++) begin
      in_planes[32*i +: 32] <= $urandom;
    end
    in_row <= 13'($urandom);
    in_column <= 13'($urandom);
    in_coverage <= 4'($urandom);
    in_entry <= 3'($urandom);
    idle(1);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  // Check pixels and differences, then record the quad that the unit takes
  always @(posedge clk) begin
    reset_last <= !rst_n;
    if (!rst_n || reset_last) begin
      pixel_case.delete();
      pixel_issue.delete();
      pixel_number.delete();
      diff_case.delete();
      diff_issue.delete();
    end else begin
      if ($isunknown({pixel_valid, pixel_index, diff_valid})) begin
        errors++;
        $display("ERROR: unknown control output after reset (cycle %0d)", cycle);
      end
      if (pixel_valid) begin
        if (pixel_case.size() == 0) begin
          errors++;
          $display("ERROR: pixel_valid with no quad in flight (cycle %0d)", cycle);
        end else begin
          int index;
          int issue;
          int number;
          logic [383:0] wanted;
          index = pixel_case.pop_front();
          issue = pixel_issue.pop_front();
          number = pixel_number.pop_front();
          wanted = case_expected[index];
          if (cycle - issue != dut.BARY_PIXEL_LATENCY + number) begin
            mismatch("pixel latency", index, 32'(cycle - issue),
                     32'(dut.BARY_PIXEL_LATENCY + number));
          end
          if (pixel_index != 2'(number)) begin
            mismatch("pixel_index", index, 32'(pixel_index), 32'(number));
          end
          if (pixel_entry != case_inputs[index][326:324]) begin
            mismatch("pixel_entry", index, 32'(pixel_entry), 32'(case_inputs[index][326:324]));
          end
          if (pixel_b1 !== wanted[64*number +: 32]) begin
            mismatch($sformatf("b1 of pixel %0d", number), index, pixel_b1,
                     wanted[64*number +: 32]);
          end
          if (pixel_b2 !== wanted[64*number+32 +: 32]) begin
            mismatch($sformatf("b2 of pixel %0d", number), index, pixel_b2,
                     wanted[64*number+32 +: 32]);
          end
          pixels_checked++;
        end
      end
      if (diff_valid) begin
        if (diff_case.size() == 0) begin
          errors++;
          $display("ERROR: diff_valid with no quad in flight (cycle %0d)", cycle);
        end else begin
          int index;
          int issue;
          logic [383:0] wanted;
          index = diff_case.pop_front();
          issue = diff_issue.pop_front();
          wanted = case_expected[index];
          if (cycle - issue != dut.BARY_DIFF_LATENCY) begin
            mismatch("diff latency", index, 32'(cycle - issue), 32'(dut.BARY_DIFF_LATENCY));
          end
          if (diff_entry != case_inputs[index][326:324]) begin
            mismatch("diff_entry", index, 32'(diff_entry), 32'(case_inputs[index][326:324]));
          end
          if (diff_coverage != case_inputs[index][323:320]) begin
            mismatch("diff_coverage", index, 32'(diff_coverage),
                     32'(case_inputs[index][323:320]));
          end
          if (diff_dxb1 !== wanted[256 +: 32]) begin
            mismatch("dxb1", index, diff_dxb1, wanted[256 +: 32]);
          end
          if (diff_dyb1 !== wanted[288 +: 32]) begin
            mismatch("dyb1", index, diff_dyb1, wanted[288 +: 32]);
          end
          if (diff_dxb2 !== wanted[320 +: 32]) begin
            mismatch("dxb2", index, diff_dxb2, wanted[320 +: 32]);
          end
          if (diff_dyb2 !== wanted[352 +: 32]) begin
            mismatch("dyb2", index, diff_dyb2, wanted[352 +: 32]);
          end
          quads_checked++;
          if (quads_checked % REPORT_EVERY == 0) begin
            $display("checked %0d quads, %0d errors", quads_checked, errors);
          end
        end
      end
    end
    if (rst_n && in_valid) begin
      for (int p = 0; p < 4; p++) begin
        pixel_case.push_back(in_case);
        pixel_issue.push_back(cycle);
        pixel_number.push_back(p);
      end
      diff_case.push_back(in_case);
      diff_issue.push_back(cycle);
    end
  end

  initial begin
    string folder;
    int half;
    int sent;
    int checked_before_reset;
    int first_after_reset;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/barycentric";
    end
    case_sizes[0] = '0;
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    $readmemh({folder, "/inputs.hex"}, case_inputs);
    $readmemh({folder, "/expected.hex"}, case_expected);
    case_count = int'(case_sizes[0]);
    if (case_count < 100 || case_count > MAX_CASES) begin
      $fatal(1, "FAIL: cannot read the cases in %s (count %0d)", folder, case_count);
    end
    $display("read %0d cases from %s, pixel latency %0d, difference latency %0d", case_count,
             folder, dut.BARY_PIXEL_LATENCY, dut.BARY_DIFF_LATENCY);

    cycle = 0;
    errors = 0;
    pixels_checked = 0;
    quads_checked = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_case = -1;
    in_entry = '0;
    in_column = '0;
    in_row = '0;
    in_coverage = '0;
    in_planes = '0;
    idle(RESET_CYCLES);
    rst_n <= 1'b1;
    idle(2);

    // back-to-back quads, one every four cycles
    $display("phase 1: back-to-back quads");
    half = case_count / 2;
    for (sent = 0; sent < half; sent++) begin
      send_quad(sent);
    end

    // random gaps of four to nine cycles
    $display("phase 2: random gaps");
    for (; sent < case_count - 240; sent++) begin
      send_quad(sent);
      idle($urandom_range(0, 5));
    end

    // long gaps, so that each clock window of the datapath closes between quads and its
    // registers hold stale words while the inputs change
    $display("phase 2b: gaps of 18 to 45 cycles");
    for (; sent < case_count - 40; sent++) begin
      send_quad(sent);
      idle($urandom_range(14, 41));
    end
    idle(FLUSH_CYCLES);

    // reset in mid-traffic, while pixels come out
    $display("phase 3: reset in mid-traffic");
    for (int i = 0; i < 6; i++) begin
      send_quad(sent);
      sent++;
    end
    rst_n <= 1'b0;
    idle(RESET_CYCLES);
    checked_before_reset = quads_checked;
    rst_n <= 1'b1;
    first_after_reset = sent;

    // a quad in the first cycle after reset, then back-to-back
    $display("phase 4: quads from the first cycle after reset");
    for (; sent < case_count; sent++) begin
      send_quad(sent);
    end
    idle(FLUSH_CYCLES);

    if (pixel_case.size() != 0 || diff_case.size() != 0) begin
      errors++;
      $display("ERROR: %0d pixels and %0d quads never came out", pixel_case.size(),
               diff_case.size());
    end
    if (checked_before_reset < first_after_reset - 6) begin
      errors++;
      $display("ERROR: %0d quads checked before the reset, expected at least %0d",
               checked_before_reset, first_after_reset - 6);
    end
    if (quads_checked - checked_before_reset != case_count - first_after_reset) begin
      errors++;
      $display("ERROR: %0d quads checked after the reset, expected %0d",
               quads_checked - checked_before_reset, case_count - first_after_reset);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d quads", errors, quads_checked);
    end
    $display("PASS: %0d quads and %0d pixels checked, latencies %0d and %0d cycles",
             quads_checked, pixels_checked, dut.BARY_PIXEL_LATENCY, dut.BARY_DIFF_LATENCY);
    $finish;
  end

endmodule
