--- a/rtl/bci_pkg.sv
+++ b/rtl/bci_pkg.sv
@@ -53,6 +53,7 @@
   localparam logic [7:0] REG_DROP_COUNT = 8'h12;
   localparam logic [7:0] REG_QUAD_COUNT = 8'h13;
   localparam logic [7:0] REG_REQUEST_COUNT = 8'h14;
-  localparam logic [31:0] IDENT_VALUE = 32'h4243_4901;
+  // bits 7:0 are the layout revision: 0x01 the all-layer base, one more for each metal revision
+  localparam logic [31:0] IDENT_VALUE = 32'h4243_4902;
 
 endpackage
--- a/rtl/top/bci_clk_registers.sv
+++ b/rtl/top/bci_clk_registers.sv
@@ -84,7 +84,8 @@
       drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
       quad_count <= quad_count + 32'(quad_seen);
       request_count <= request_count + 32'(dispatch_seen[0]) + 32'(dispatch_seen[1]);
-      if (perform && cross_write && cross_index == REG_SLICE_ENABLE[2:0]) begin
+      // A write with every bit clear is ignored: the register keeps its value
+      if (perform && cross_write && cross_index == REG_SLICE_ENABLE[2:0] && |cross_write_data) begin
         slice_enable <= cross_write_data;
       end
     end
