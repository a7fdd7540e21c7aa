--- a/rtl/top/bci_clk_registers.sv
+++ b/rtl/top/bci_clk_registers.sv
@@ -14,6 +14,7 @@
   output logic [SLICE_COUNT-1:0] slice_enable,
   input  logic                   quad_in_flight,
   input  logic                   primitive_open,
+  input  logic                   request_in_flight,
   input  logic                   quad_event,
   input  logic [1:0]             dispatch_event,
   input  logic [1:0]             drop_event
@@ -23,7 +24,7 @@
   logic       quad_seen;
   logic [1:0] dispatch_seen;
   logic [1:0] drop_seen;
-  logic [1:0] status;
+  logic [2:0] status;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -35,7 +36,7 @@
       quad_seen <= quad_event;
       dispatch_seen <= dispatch_event;
       drop_seen <= drop_event;
-      status <= {primitive_open, quad_in_flight};
+      status <= {request_in_flight, primitive_open, quad_in_flight};
     end
   end
 
--- a/rtl/top/bci_register_port.sv
+++ b/rtl/top/bci_register_port.sv
@@ -16,6 +16,7 @@
   output logic [SLICE_COUNT-1:0] slice_enable,
   input  logic                   quad_in_flight,
   input  logic                   primitive_open,
+  input  logic                   request_in_flight,
   input  logic                   quad_event,
   input  logic [1:0]             dispatch_event,
   input  logic [1:0]             drop_event
@@ -155,6 +156,7 @@
     .slice_enable      (slice_enable),
     .quad_in_flight    (quad_in_flight),
     .primitive_open    (primitive_open),
+    .request_in_flight (request_in_flight),
     .quad_event        (quad_event),
     .dispatch_event    (dispatch_event),
     .drop_event        (drop_event)
--- a/rtl/top/bci_request_router.sv
+++ b/rtl/top/bci_request_router.sv
@@ -24,7 +24,8 @@
   output logic [SLICE_COUNT-1:0]                        half_bus,
   output logic [SLICE_COUNT-1:0]                        half_high,
   output logic [1:0]                                    dispatch_event,
-  output logic [1:0]                                    drop_event
+  output logic [1:0]                                    drop_event,
+  output logic [1:0]                                    drop_derivative
 );
 
   localparam int HANDLES = 1 << HANDLE_BITS;
@@ -380,6 +381,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    drop_derivative <= {head[1].derivative, head[0].derivative};
+  end
+
   // Value beats per bus, by decision cycle
   logic [1:0][VALUE_SLOT_LAG:1]                 history_valid;
   logic [1:0][VALUE_SLOT_LAG:1][SLICE_BITS-1:0] history_slice;
--- a/rtl/top/bci_request_tracker.sv
+++ b/rtl/top/bci_request_tracker.sv
@@ -0,0 +1,72 @@
+// Request tracker
+module bci_request_tracker (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [1:0] accept,
+  input  logic [1:0] accept_derivative,
+  input  logic [1:0] drop_event,
+  input  logic [1:0] drop_derivative,
+  input  logic [1:0] result_valid,
+  input  logic [1:0] result_hi_valid,
+  output logic       request_in_flight
+);
+
+  // Result pieces in flight, two for each request at most
+  localparam int PIECES_MAX = 88;
+  localparam int PIECE_BITS = 7;
+
+  // Register the port transfers
+  // The request inputs already carry the top's tightest paths, so the count starts a cycle later.
+  logic [1:0] accepted;
+  logic [1:0] accepted_derivative;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      accepted <= '0;
+    end else begin
+      accepted <= accept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    accepted_derivative <= accept_derivative;
+  end
+
+  // Count the result pieces still to come
+  // Each request owes its value beat, and a derivative request also its half of a derivative
+  // beat. A dropped request pays back what it owed.
+  logic [PIECE_BITS-1:0] pieces;
+  logic [2:0]            pieces_added;
+  logic [2:0]            pieces_driven;
+  logic [2:0]            pieces_dropped;
+  logic [PIECE_BITS+1:0] pieces_next;
+
+  always_comb begin
+    pieces_added = '0;
+    pieces_driven = '0;
+    pieces_dropped = '0;
+    for (int p = 0; p < 2; p++) begin
+      pieces_added = pieces_added + 3'(accepted[p]) + 3'(accepted[p] & accepted_derivative[p]);
+      pieces_driven = pieces_driven + 3'(result_valid[p]) + 3'(result_hi_valid[p]);
+      pieces_dropped = pieces_dropped + 3'(drop_event[p]) + 3'(drop_event[p] & drop_derivative[p]);
+    end
+    pieces_next = (PIECE_BITS + 2)'(pieces) + (PIECE_BITS + 2)'(pieces_added) -
+                  (PIECE_BITS + 2)'(pieces_driven) - (PIECE_BITS + 2)'(pieces_dropped);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pieces <= '0;
+    end else begin
+      pieces <= pieces_next[PIECE_BITS-1:0];
+    end
+  end
+
+  assign request_in_flight = pieces != '0;
+
+  // The count stays within its bound and never goes below zero
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      pieces_next[PIECE_BITS+1] == 1'b0 &&
+      pieces_next <= (PIECE_BITS + 2)'(PIECES_MAX));
+
+endmodule
--- a/rtl/top/goldeye_bci.sv
+++ b/rtl/top/goldeye_bci.sv
@@ -193,6 +193,7 @@
   logic [SLICE_COUNT-1:0]                     half_high;
   logic [1:0]                                 dispatch_event;
   logic [1:0]                                 drop_event;
+  logic [1:0]                                 drop_derivative;
 
   bci_request_router u_router (
     .clk                (clk),
@@ -217,7 +218,8 @@
     .half_bus           (half_bus),
     .half_high          (half_high),
     .dispatch_event     (dispatch_event),
-    .drop_event         (drop_event)
+    .drop_event         (drop_event),
+    .drop_derivative    (drop_derivative)
   );
 
   // Results
@@ -245,6 +247,21 @@
     .result_data     ({result1_data, result0_data})
   );
 
+  // Requests in flight
+  logic request_in_flight;
+
+  bci_request_tracker u_tracker (
+    .clk               (clk),
+    .rst_n             (clk_rst_n),
+    .accept            ({vary1_valid & vary1_ready, vary0_valid & vary0_ready}),
+    .accept_derivative ({vary1_data[10], vary0_data[10]}),
+    .drop_event        (drop_event),
+    .drop_derivative   (drop_derivative),
+    .result_valid      ({result1_valid, result0_valid}),
+    .result_hi_valid   ({result1_hi_valid, result0_hi_valid}),
+    .request_in_flight (request_in_flight)
+  );
+
   // Registers
   bci_register_port u_registers (
     .reg_clk        (reg_clk),
@@ -260,7 +277,8 @@
     .reg_rdata      (reg_rdata),
     .slice_enable   (slice_enable),
     .quad_in_flight (quad_in_flight),
-    .primitive_open (primitive_open),
+    .primitive_open    (primitive_open),
+    .request_in_flight (request_in_flight),
     .quad_event     (quad_accept),
     .dispatch_event (dispatch_event),
     .drop_event     (drop_event)
