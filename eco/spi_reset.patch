--- a/rtl/otb_chip.sv
+++ b/rtl/otb_chip.sv
@@ -207,6 +207,7 @@
     spi_registers u_spi (
         .spi_clk            (spi_clk_core),
         .spi_rst_n          (spi_rst_n),
+        .rst_n_pad          (rst_n_pad),
         .spi_cs_n           (spi_cs_n_pad),
         .spi_mosi           (spi_mosi_pad),
         .spi_miso           (spi_miso_core),
--- a/rtl/spi_registers.sv
+++ b/rtl/spi_registers.sv
@@ -1,6 +1,7 @@
 module spi_registers (
     input  logic        spi_clk,
     input  logic        spi_rst_n,
+    input  logic        rst_n_pad,
     input  logic        spi_cs_n,
     input  logic        spi_mosi,
     output logic        spi_miso,
@@ -82,6 +83,7 @@
     spi_slave u_slave (
         .spi_clk          (spi_clk),
         .spi_rst_n        (spi_rst_n),
+        .rst_n_pad        (rst_n_pad),
         .spi_cs_n         (spi_cs_n),
         .test_mode        (test_mode),
         .spi_mosi         (spi_mosi),
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -1,6 +1,7 @@
 module spi_slave (
     input  logic        spi_clk,
     input  logic        spi_rst_n,
+    input  logic        rst_n_pad,
     input  logic        spi_cs_n,
     input  logic        test_mode,
     input  logic        spi_mosi,
@@ -18,6 +19,7 @@
     logic [5:0]  bit_count;
     logic        acknowledge_seen;
     logic [15:0] out_shift;
+    logic        intact;
 
     // bit counter
     // it is cleared while spi_cs_n is high, so the first transfer after a reset needs no spi_clk edge.
@@ -38,12 +40,24 @@
         end
     end
 
-    // exactly 32 bits
+    // transfer not cut by a reset
+    // the rst_n pin clears it at once, and only the first edge of the next transfer sets it again,
+    // so a transfer that rst_n cuts into never completes. the pin is taken ahead of its
+    // synchronizer, whose release waits for spi_clk edges and would drop the first transfer too.
+    always_ff @(posedge spi_clk or negedge rst_n_pad) begin
+        if (!rst_n_pad) begin
+            intact <= 1'b0;
+        end else if (bit_count == 6'd0) begin
+            intact <= 1'b1;
+        end
+    end
+
+    // exactly 32 bits, with no reset since the first
     always_ff @(posedge spi_clk or negedge spi_rst_n) begin
         if (!spi_rst_n) begin
             complete <= 1'b0;
         end else if (!spi_cs_n) begin
-            complete <= (bit_count == 6'd31);
+            complete <= (bit_count == 6'd31) && intact;
         end
     end
 
