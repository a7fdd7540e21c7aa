// Register port driver
module bci_register_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int STATE_IDLE = 0;
  localparam int STATE_WAIT_ACK = 1;
  localparam int STATE_WAIT_FALL = 2;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int RESET_EDGES_TO_ACT = 4;
  localparam int PRINTED_ERRORS = 20;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_SLICE_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_REQUEST_COUNT = 8'h14;

  // controls and status
  int           errors = 0;
  bit           checks_on = 1'b0;
  int           accesses = 0;
  int unsigned  random_state = 32'h2545_F491;

  // command from the testbench
  bit           command_pending = 1'b0;
  bit           command_write = 1'b0;
  logic [7:0]   command_address = '0;
  logic [31:0]  command_data = '0;

  // outcome of the last access
  int           finished = 0;
  bit           acknowledged = 1'b0;
  logic [31:0]  read_data = '0;
  real          request_ns = 0.0;
  real          ack_ns = 0.0;
  real          finish_ns = 0.0;

  int           state = STATE_IDLE;
  int           wait_cycles = 0;
  logic         ack_previous = 1'b0;
  int           reset_edges = 0;
  real          last_rise_ns = 0.0;

  // acknowledge times of reg_clk and clk registers, in reg_clk cycles
  int           local_cycles_max = 0;
  int           crossing_cycles_min = 0;

  // pin state for the four-phase check
  logic         request_previous = 1'b0;
  bit           request_acknowledged = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR at %0.3f ns: register port: %s", $realtime / 1ns, message);
    end
  endfunction

  // Count reg_clk edges since reg_rst_n fell
  always @(posedge reg_clk) begin
    last_rise_ns = $realtime / 1ns;
    if (reg_rst_n !== 1'b1) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  // Check the four-phase rule on the pins, as the block samples them. Only reg_rst_n may end an
  // access before reg_ack rises, and the register port's handshake relies on that.
  always @(posedge reg_clk) begin
    if (request_previous !== 1'b1 && reg_req === 1'b1) begin
      request_acknowledged = 1'b0;
    end
    if (reg_ack === 1'b1) begin
      request_acknowledged = 1'b1;
    end
    if (request_previous === 1'b1 && reg_req !== 1'b1 && !request_acknowledged && reg_rst_n === 1'b1) begin
      fail("reg_req falls before reg_ack rises, outside reg_rst_n");
    end
    request_previous = reg_req;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Drive write data and addresses while reg_req is low, mostly writes to SCRATCH and
  // SLICE_ENABLE. The block must ignore them until reg_req rises.
  function automatic void drive_idle_inputs();
    int unsigned pick = next_random();
    reg_write = pick[0] | pick[1];
    case (pick[3:2])
      2'd0, 2'd1: reg_addr = ADDRESS_SCRATCH;
      2'd2:       reg_addr = ADDRESS_SLICE_ENABLE;
      default:    reg_addr = pick[11:4];
    endcase
    reg_wdata = next_random();
  endfunction

  function automatic bit clk_register(logic [7:0] address);
    return address >= ADDRESS_SLICE_ENABLE && address <= ADDRESS_REQUEST_COUNT;
  endfunction

  // Record the reg_clk cycles from reg_req to reg_ack
  function automatic void record_acknowledge(int cycles);
    if (clk_register(reg_addr)) begin
      if (crossing_cycles_min == 0 || cycles < crossing_cycles_min) begin
        crossing_cycles_min = cycles;
      end
    end else if (cycles > local_cycles_max) begin
      local_cycles_max = cycles;
    end
  endfunction

  // An access to a reg_clk register or an unused address must not cross to clk, so it is
  // acknowledged sooner than any access to a clk register
  function automatic void check_acknowledge_times();
    if (local_cycles_max == 0 || crossing_cycles_min == 0) begin
      fail($sformatf("acknowledge times not measured (reg_clk side %0d cycles, clk registers %0d cycles)",
                     local_cycles_max, crossing_cycles_min));
    end else if (local_cycles_max >= crossing_cycles_min) begin
      fail($sformatf("a reg_clk register or unused address took %0d reg_clk cycles to reg_ack, a clk register %0d",
                     local_cycles_max, crossing_cycles_min));
    end else begin
      $display("register port: reg_clk registers and unused addresses acknowledged within %0d reg_clk cycles, clk registers after %0d or more",
               local_cycles_max, crossing_cycles_min);
    end
  endfunction

  function automatic void finish_access(bit with_ack);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    acknowledged = with_ack;
    finish_ns = $realtime / 1ns;
    state = STATE_IDLE;
    finished++;
  endfunction

  // Check the port, then advance the four-phase handshake
  always @(negedge reg_clk) begin
    bit in_reset;
    bit reset_acted;
    bit reset_young;
    in_reset = (reg_rst_n !== 1'b1);
    reset_acted = !in_reset || reset_edges >= RESET_EDGES_TO_ACT;
    reset_young = in_reset && reset_edges < RESET_EDGES_TO_ACT;

    if ((checks_on || in_reset) && reset_acted) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
      end
      if (in_reset && reg_ack === 1'b1) begin
        fail($sformatf("reg_ack is high %0d reg_clk edges into reg_rst_n", reset_edges));
      end
      if (reg_ack === 1'b1 && ack_previous !== 1'b1 && state != STATE_WAIT_ACK && !reset_young) begin
        fail("reg_ack rises with no access in progress");
      end
    end
    ack_previous = reg_ack;

    case (state)
      STATE_IDLE: begin
        if (command_pending && !in_reset) begin
          command_pending = 1'b0;
          reg_req = 1'b1;
          reg_write = command_write;
          reg_addr = command_address;
          reg_wdata = command_write ? command_data : 32'd0;
          request_ns = $realtime / 1ns;
          wait_cycles = 0;
          accesses++;
          state = STATE_WAIT_ACK;
        end
      end
      STATE_WAIT_ACK: begin
        wait_cycles++;
        if (in_reset) begin
          finish_access(1'b0);
        end else if (reg_ack === 1'b1) begin
          record_acknowledge(wait_cycles);
          read_data = reg_rdata;
          ack_ns = last_rise_ns;
          reg_req = 1'b0;
          wait_cycles = 0;
          state = STATE_WAIT_FALL;
        end else if (wait_cycles > TIMEOUT_CYCLES) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles for address %02h", TIMEOUT_CYCLES, reg_addr));
          finish_access(1'b0);
        end
      end
      STATE_WAIT_FALL: begin
        wait_cycles++;
        if (in_reset || reg_ack !== 1'b1) begin
          finish_access(1'b1);
        end else if (wait_cycles > TIMEOUT_CYCLES) begin
          fail($sformatf("reg_ack stays high %0d reg_clk cycles after reg_req falls", TIMEOUT_CYCLES));
          finish_access(1'b1);
        end
      end
      default: begin
        state = STATE_IDLE;
      end
    endcase
    if (reg_req !== 1'b1) begin
      drive_idle_inputs();
    end
  end

  // Accesses for the testbench
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit done);
    int count = finished;
    command_write = write;
    command_address = address;
    command_data = data;
    command_pending = 1'b1;
    wait (finished != count);
    result = read_data;
    done = acknowledged;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit done;
    access(1'b1, address, data, result, done);
    if (!done) begin
      fail($sformatf("write of %08h to %02h was not acknowledged", data, address));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    access(1'b0, address, 32'd0, data, done);
    if (!done) begin
      fail($sformatf("read of %02h was not acknowledged", address));
    end
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%02h) reads %08h, expected %08h", name, address, data, expected));
    end
  endtask

endmodule
