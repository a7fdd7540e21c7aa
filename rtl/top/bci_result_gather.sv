// Result gather
module bci_result_gather
  import bci_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SLICE_COUNT-1:0]              beat_valid,
  input  logic [SLICE_COUNT-1:0]              beat_bus,
  input  logic [SLICE_COUNT-1:0]              beat_kind,
  input  logic [SLICE_COUNT-1:0]              beat_high,
  input  logic [SLICE_COUNT-1:0][TAG_BITS-1:0] beat_tag,
  input  logic [SLICE_COUNT-1:0][127:0]       beat_data,
  output logic [1:0]                          result_valid,
  output logic [1:0]                          result_kind,
  output logic [1:0][TAG_BITS-1:0]            result_tag,
  output logic [1:0]                          result_hi_valid,
  output logic [1:0][TAG_BITS-1:0]            result_tag_hi,
  output logic [1:0][127:0]                   result_data
);

  // Select each slice's beat onto its bus
  // Gating the selects with the reset keeps every result output at zero while the slices,
  // which enter reset a cycle after the top, may still hold a beat.
  logic [1:0][SLICE_COUNT-1:0] select;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        select[b][s] = rst_n & beat_valid[s] & (beat_bus[s] == 1'(b));
      end
    end
  end

  // Merge the beats of each bus
  logic [1:0]                 bus_valid;
  logic [1:0]                 bus_kind;
  logic [1:0][TAG_BITS-1:0]   bus_tag;
  logic [1:0]                 bus_hi_valid;
  logic [1:0][TAG_BITS-1:0]   bus_tag_hi;
  logic [1:0][127:0]          bus_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bus_valid[b] = |select[b];
      bus_kind[b] = |(select[b] & beat_kind);
      bus_hi_valid[b] = |(select[b] & beat_high);
      bus_tag[b] = '0;
      bus_tag_hi[b] = '0;
      bus_data[b] = '0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        bus_tag[b] = bus_tag[b] | ({TAG_BITS{select[b][s] & ~beat_high[s]}} & beat_tag[s]);
        bus_tag_hi[b] = bus_tag_hi[b] | ({TAG_BITS{select[b][s] & beat_high[s]}} & beat_tag[s]);
        bus_data[b] = bus_data[b] | ({128{select[b][s]}} & beat_data[s]);
      end
    end
  end

  // Result registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_kind <= bus_kind;
    result_tag <= bus_tag;
    result_hi_valid <= bus_hi_valid;
    result_tag_hi <= bus_tag_hi;
    result_data <= bus_data;
  end

  // One beat per bus position
  for (genvar b = 0; b < 2; b++) begin : g_bus_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0(select[b] & ~beat_high));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0(select[b] & beat_high));
  end

endmodule
