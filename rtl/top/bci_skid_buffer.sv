// Two-entry skid buffer
module bci_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             running,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             spare_valid,
  output logic [WIDTH-1:0] spare_data,
  input  logic             spare_mark,
  output logic             spare_marked_now,
  output logic             spare_marked_held,
  output logic             head_marked,
  output logic             head_fresh
);

  logic push;
  logic head_valid_next;
  logic spare_valid_next;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign push = in_valid & in_ready;

  // Track occupancy
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (!head_valid) begin
      head_valid_next = push;
    end else if (!spare_valid) begin
      spare_valid_next = push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= running & ~(head_valid_next & spare_valid_next);
    end
  end

  // Load entries
  assign head_load = pop | ~head_valid;
  assign spare_load = push & (pop ? spare_valid : head_valid);

  bci_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Clock the spare on every push
  // Its data counts only once spare_valid is set, which takes a push in the same cycle. The late
  // pop thus stays off the gate's enable, whose check comes before the registers' clock.
  bci_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (pop & spare_valid) ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // Mark a spare entry in its first cycle and carry the mark to the head
  logic spare_fresh;
  logic spare_marked;

  assign spare_marked_now = spare_marked | (spare_fresh & spare_mark);
  assign spare_marked_held = spare_marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_fresh <= 1'b0;
      spare_marked <= 1'b0;
      head_marked <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      spare_fresh <= spare_load;
      head_fresh <= head_load & ~(pop & spare_valid) & push;
      spare_marked <= ~spare_load & spare_marked_now;
      if (pop & spare_valid) begin
        head_marked <= spare_marked_now;
      end else if (head_load) begin
        head_marked <= 1'b0;
      end
    end
  end

  // Pop only a held entry
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

  // Push never finds both entries full
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !(head_valid & spare_valid & !pop));

endmodule
