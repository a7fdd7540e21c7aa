// Request tracker
module bci_request_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] accept,
  input  logic [1:0] accept_derivative,
  input  logic [1:0] drop_event,
  input  logic [1:0] drop_derivative,
  input  logic [1:0] result_valid,
  input  logic [1:0] result_hi_valid,
  output logic       request_in_flight
);

  // Result pieces in flight, two for each request at most
  localparam int PIECES_MAX = 88;
  localparam int PIECE_BITS = 7;

  // Register the port transfers
  // The request inputs already carry the top's tightest paths, so the count starts a cycle later.
  logic [1:0] accepted;
  logic [1:0] accepted_derivative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_derivative <= accept_derivative;
  end

  // Count the result pieces still to come
  // Each request owes its value beat, and a derivative request also its half of a derivative
  // beat. A dropped request pays back what it owed.
  logic [PIECE_BITS-1:0] pieces;
  logic [2:0]            pieces_added;
  logic [2:0]            pieces_driven;
  logic [2:0]            pieces_dropped;
  logic [PIECE_BITS+1:0] pieces_next;

  always_comb begin
    pieces_added = '0;
    pieces_driven = '0;
    pieces_dropped = '0;
    for (int p = 0; p < 2; p++) begin
      pieces_added = pieces_added + 3'(accepted[p]) + 3'(accepted[p] & accepted_derivative[p]);
      pieces_driven = pieces_driven + 3'(result_valid[p]) + 3'(result_hi_valid[p]);
      pieces_dropped = pieces_dropped + 3'(drop_event[p]) + 3'(drop_event[p] & drop_derivative[p]);
    end
    pieces_next = (PIECE_BITS + 2)'(pieces) + (PIECE_BITS + 2)'(pieces_added) -
                  (PIECE_BITS + 2)'(pieces_driven) - (PIECE_BITS + 2)'(pieces_dropped);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pieces <= '0;
    end else begin
      pieces <= pieces_next[PIECE_BITS-1:0];
    end
  end

  assign request_in_flight = pieces != '0;

  // The count stays within its bound and never goes below zero
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      pieces_next[PIECE_BITS+1] == 1'b0 &&
      pieces_next <= (PIECE_BITS + 2)'(PIECES_MAX));

endmodule
