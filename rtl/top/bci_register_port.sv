// Register port
module bci_register_port
  import bci_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   clk,
  input  logic                   clk_rst_n,
  input  logic                   scan_en,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic [SLICE_COUNT-1:0] slice_enable,
  input  logic                   quad_in_flight,
  input  logic                   primitive_open,
  input  logic                   request_in_flight,
  input  logic                   quad_event,
  input  logic [1:0]             dispatch_event,
  input  logic [1:0]             drop_event
);

  typedef enum logic [1:0] {
    IDLE,
    CROSSING,
    ACKNOWLEDGED
  } state_t;

  // Register the pins
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // Decode the address
  logic clk_register;
  logic [31:0] local_read_data;
  logic [31:0] scratch;

  assign clk_register = address >= REG_SLICE_ENABLE && address <= REG_REQUEST_COUNT;

  always_comb begin
    case (address)
      REG_IDENT:   local_read_data = IDENT_VALUE;
      REG_SCRATCH: local_read_data = scratch;
      default:     local_read_data = '0;
    endcase
  end

  // Handshake with the clk side
  state_t      state;
  logic        cross_request;
  logic        cross_acknowledge;
  logic        acknowledge_seen;
  logic        start;
  logic        start_crossing;
  logic                   cross_write;
  logic [2:0]             cross_index;
  logic [SLICE_COUNT-1:0] cross_write_data;
  logic [31:0]            cross_read_data;

  bci_sync2 u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (cross_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // A new access waits until the previous crossing's acknowledge has fallen
  assign start = (state == IDLE) & request & ~acknowledge_seen;
  assign start_crossing = start & clk_register;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      scratch <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_crossing) begin
            state <= CROSSING;
            cross_request <= 1'b1;
          end else if (start) begin
            state <= ACKNOWLEDGED;
            reg_ack <= 1'b1;
            reg_rdata <= write ? '0 : local_read_data;
            if (write && address == REG_SCRATCH) begin
              scratch <= write_data;
            end
          end
        end
        CROSSING: begin
          if (acknowledge_seen) begin
            state <= ACKNOWLEDGED;
            reg_ack <= 1'b1;
            reg_rdata <= cross_write ? '0 : cross_read_data;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            cross_request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
          end
        end
      endcase
    end
  end

  // Hold the access for the clk side
  logic cross_clk;

  bci_clock_gate u_cross_gate (
    .clk         (reg_clk),
    .enable      (start_crossing),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_write <= write;
    cross_index <= address[2:0];
    cross_write_data <= write_data[SLICE_COUNT-1:0];
  end

  bci_clk_registers u_clk_registers (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_index       (cross_index),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .slice_enable      (slice_enable),
    .quad_in_flight    (quad_in_flight),
    .primitive_open    (primitive_open),
    .request_in_flight (request_in_flight),
    .quad_event        (quad_event),
    .dispatch_event    (dispatch_event),
    .drop_event        (drop_event)
  );

endmodule
