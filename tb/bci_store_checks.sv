// Write queue distance checks
module bci_store_checks
  import bci_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [3:0]                   read_enable_q,
  input logic [2:0]                   queue_head,
  input logic [WRITE_QUEUE_DEPTH-1:0] forward_match [4]
);

  localparam int LEAST_DISTANCE = 4;

  int least_distance = WRITE_QUEUE_DEPTH;
  int reads_on_two = 0;

  // Measure how far apart two queued beats for one word pair stand when a read meets both. The
  // store's newest-match pick is exact only for beats at least four entries apart.
  always @(posedge clk) begin
    int distance;
    int age;
    if (rst_n === 1'b1) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int older = 0; older < WRITE_QUEUE_DEPTH; older++) begin
          for (int newer = 0; newer < WRITE_QUEUE_DEPTH; newer++) begin
            distance = (newer - older + WRITE_QUEUE_DEPTH) % WRITE_QUEUE_DEPTH;
            age = (older - int'(queue_head) + WRITE_QUEUE_DEPTH) % WRITE_QUEUE_DEPTH;
            if (read_enable_q[bank] && forward_match[bank][older] === 1'b1 && forward_match[bank][newer] === 1'b1 &&
                distance != 0 && age + distance < WRITE_QUEUE_DEPTH) begin
              reads_on_two++;
              if (distance < least_distance) begin
                least_distance = distance;
              end
              if (distance < LEAST_DISTANCE) begin
                $error("sub-bank %0d read meets two queued beats for one word pair %0d entries apart (entries %0d and %0d)",
                       bank, distance, older, newer);
              end
            end
          end
        end
      end
    end
  end

  final begin
    if (reads_on_two == 0) begin
      $display("store checks %m: no read met two queued beats for one word pair");
    end else begin
      $display("store checks %m: %0d reads met two queued beats for one word pair, least distance %0d",
               reads_on_two, least_distance);
    end
  end

endmodule

bind bci_attribute_store bci_store_checks u_store_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .read_enable_q (read_enable_q),
  .queue_head    (queue_head),
  .forward_match (forward_match)
);
