--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -21,8 +21,10 @@
 
     // bit counter
     // it is cleared while spi_cs_n is high, so the first transfer after a reset needs no spi_clk edge.
+    // it is also cleared while spi_rst_n is low, so a transfer that a reset cuts into counts fewer
+    // than 32 edges and is ignored.
     // in shift mode the clear is held off, so the counter shifts like any other scan flip-flop.
-    assign deselect = spi_cs_n & ~test_mode;
+    assign deselect = (spi_cs_n | ~spi_rst_n) & ~test_mode;
 
     always_ff @(posedge spi_clk or posedge deselect) begin
         if (deselect) begin
