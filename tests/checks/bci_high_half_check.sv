// High half rule check
module bci_high_half_check
  import bci_pkg::*;
#(
  parameter string PLACE = "router"
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [SLICE_COUNT-1:0] half_valid,
  input logic [SLICE_COUNT-1:0] half_bus,
  input logic [SLICE_COUNT-1:0] half_high
);

  localparam int PRINTED_ERRORS = 20;

  // Halves of each bus beat
  logic [1:0] low_on_bus;
  logic [1:0] high_on_bus;

  always_comb begin
    low_on_bus[0] = |(half_valid & ~half_high & ~half_bus);
    low_on_bus[1] = |(half_valid & ~half_high & half_bus);
    high_on_bus[0] = |(half_valid & half_high & ~half_bus);
    high_on_bus[1] = |(half_valid & half_high & half_bus);
  end

  int cycle;
  int cycles_checked;
  int low_halves;
  int high_halves;
  int four_half_cycles;
  int violations;

  // A high half travels only with the low half of its bus beat
  // The request tracker counts a derivative beat's pieces by resultN_valid and resultN_hi_valid,
  // which is exact only under this rule.
  for (genvar b = 0; b < 2; b++) begin : g_bus
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) high_on_bus[b] |-> low_on_bus[b])
    else begin
      violations++;
      if (violations <= PRINTED_ERRORS) begin
        $error("HIGH HALF ERROR %s clk cycle %0d: bus %0d carries a high half without a low half (valid %b, bus %b, high %b)",
               PLACE, cycle, b, $sampled(half_valid), $sampled(half_bus), $sampled(half_high));
      end
    end
  end

  // Count what the rule was checked on
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      cycles_checked++;
      if (high_on_bus === 2'b11) begin
        four_half_cycles++;
      end
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (half_valid[s] === 1'b1) begin
          if (half_high[s] === 1'b1) begin
            high_halves++;
          end else begin
            low_halves++;
          end
        end
      end
    end
  end

  final begin
    $display("HIGH HALF %s: %0d clk cycles, %0d low halves, %0d high halves, %0d cycles with a high half on both buses, %0d violations",
             PLACE, cycles_checked, low_halves, high_halves, four_half_cycles, violations);
  end

endmodule

bind bci_request_router bci_high_half_check #(
  .PLACE ("router grants")
) u_high_half_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .half_valid (half_valid),
  .half_bus   (half_bus),
  .half_high  (half_high)
);

bind bci_result_gather bci_high_half_check #(
  .PLACE ("gathered beats")
) u_high_half_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .half_valid (beat_valid & beat_kind),
  .half_bus   (beat_bus),
  .half_high  (beat_high)
);
