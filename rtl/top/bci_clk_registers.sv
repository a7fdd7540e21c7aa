// Core clock registers
module bci_clk_registers
  import bci_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cross_request,
  input  logic                   cross_write,
  input  logic [2:0]             cross_index,
  input  logic [SLICE_COUNT-1:0] cross_write_data,
  output logic                   cross_acknowledge,
  output logic [31:0]            cross_read_data,
  output logic [SLICE_COUNT-1:0] slice_enable,
  input  logic                   quad_in_flight,
  input  logic                   primitive_open,
  input  logic                   request_in_flight,
  input  logic                   quad_event,
  input  logic [1:0]             dispatch_event,
  input  logic [1:0]             drop_event
);

  // Register events and status from the units
  logic       quad_seen;
  logic [1:0] dispatch_seen;
  logic [1:0] drop_seen;
  logic [2:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_seen <= 1'b0;
      dispatch_seen <= '0;
      drop_seen <= '0;
      status <= '0;
    end else begin
      quad_seen <= quad_event;
      dispatch_seen <= dispatch_event;
      drop_seen <= drop_event;
      status <= {request_in_flight, primitive_open, quad_in_flight};
    end
  end

  // Perform an access once per request
  logic request_seen;
  logic perform;

  bci_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cross_request),
    .sync_out (request_seen)
  );

  assign perform = request_seen & ~cross_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_acknowledge <= 1'b0;
    end else if (perform) begin
      cross_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      cross_acknowledge <= 1'b0;
    end
  end

  // Counters
  logic [15:0] drop_count;
  logic [31:0] quad_count;
  logic [31:0] request_count;
  logic [16:0] drop_sum;
  logic        drop_clear;

  assign drop_clear = perform & cross_write & (cross_index == REG_DROP_COUNT[2:0]);
  assign drop_sum = {1'b0, drop_clear ? 16'd0 : drop_count} + 17'(drop_seen[0]) +
                    17'(drop_seen[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      quad_count <= '0;
      request_count <= '0;
      slice_enable <= '1;
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      quad_count <= quad_count + 32'(quad_seen);
      request_count <= request_count + 32'(dispatch_seen[0]) + 32'(dispatch_seen[1]);
      // A write with every bit clear is ignored: the register keeps its value
      if (perform && cross_write && cross_index == REG_SLICE_ENABLE[2:0] && |cross_write_data) begin
        slice_enable <= cross_write_data;
      end
    end
  end

  // Capture read data for the reg_clk side
  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    case (cross_index)
      REG_SLICE_ENABLE[2:0]:  read_value = 32'(slice_enable);
      REG_STATUS[2:0]:        read_value = 32'(status);
      REG_DROP_COUNT[2:0]:    read_value = 32'(drop_count);
      REG_QUAD_COUNT[2:0]:    read_value = quad_count;
      REG_REQUEST_COUNT[2:0]: read_value = request_count;
      default:                read_value = '0;
    endcase
  end

  bci_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform & ~cross_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cross_read_data <= read_value;
  end

endmodule
