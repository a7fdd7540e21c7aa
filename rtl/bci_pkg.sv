// Goldeye-BCI shared constants
package bci_pkg;

  // sizing
`ifdef BCI_QUADS_IN_FLIGHT
  localparam int QUADS_IN_FLIGHT = `BCI_QUADS_IN_FLIGHT;
`else
  localparam int QUADS_IN_FLIGHT = 4;
`endif
  localparam int SLICE_COUNT = 8;
  localparam int SLOTS_PER_SLICE = 32;
  // Every credit has a buffer entry. Three credits beyond QUADS_IN_FLIGHT are the fewest that
  // hold the sustained throughput at QUADS_IN_FLIGHT = 2, and entries are indexed in three bits,
  // so SLICE_CREDITS must stay at 8 or below.
  localparam int QUEUE_DEPTH = 3;
  localparam int SLICE_CREDITS = QUADS_IN_FLIGHT + QUEUE_DEPTH;
  localparam int WRITE_QUEUE_DEPTH = 8;
  localparam int OPEN_LIST_DEPTH = 8;

  // field widths
  localparam int HANDLE_BITS = 6;
  localparam int SLOT_BITS = 5;
  localparam int SLICE_BITS = 3;
  localparam int TAG_BITS = 12;
  localparam int PRIMITIVE_TAG_BITS = 16;
  localparam int COMPONENT_BITS = 4;
  localparam int COORD_BITS = 13;
  localparam int BEAT_INDEX_BITS = 4;

  // arithmetic latencies, inputs registered by the caller
  localparam int MUL_LATENCY = 1;
  localparam int ADD_LATENCY = 2;
  localparam int RCP_LATENCY = 4;

  // slice pipeline offsets from the router's dispatch register
  localparam int LANE_STAGES = MUL_LATENCY + 2 * ADD_LATENCY;
  localparam int VALUE_BEAT_OFFSET = LANE_STAGES + 6;
  localparam int HALF_READY_OFFSET = VALUE_BEAT_OFFSET + 2;
  localparam int HALF_GRANT_TO_BEAT = 2;
  localparam int PLAIN_LANE_CYCLES = 4;
  localparam int DERIVATIVE_LANE_CYCLES = 6;
  localparam int HALF_QUEUE_DEPTH = 3;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 20;

  // register addresses
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_SLICE_ENABLE = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h11;
  localparam logic [7:0] REG_DROP_COUNT = 8'h12;
  localparam logic [7:0] REG_QUAD_COUNT = 8'h13;
  localparam logic [7:0] REG_REQUEST_COUNT = 8'h14;
  // bits 7:0 number the block's layouts in release order, metal revisions included
  localparam logic [31:0] IDENT_VALUE = 32'h4243_4904;

endpackage
