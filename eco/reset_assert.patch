--- a/rtl/event_builder.sv
+++ b/rtl/event_builder.sv
@@ -2,6 +2,7 @@
     input  logic        core_clk,
     input  logic        rst_n,
     input  logic        core_rst_n,
+    input  logic        link_reset_held,
     input  logic        entry_valid,
     output logic        entry_ready,
     input  logic        entry_eof,
@@ -218,8 +219,16 @@
     assign t0_later = ~t0_same & ~window_distance[3];
     assign t0_ready = t0_active & half_has_window[t0_half] & ~t0_later;
 
-    always_ff @(posedge core_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    // the halves' states take the link reset from link_reset_held at the next edge, not through its
+    // synchronizer's clear, because the engines, which that reset does not hold, read the offer
+    // within the same cycle
+    always_ff @(posedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            half_state[0] <= HALF_FREE;
+            half_state[1] <= HALF_FREE;
+            t0_half <= 1'b0;
+            offer_half <= 1'b0;
+        end else if (link_reset_held) begin
             half_state[0] <= HALF_FREE;
             half_state[1] <= HALF_FREE;
             t0_half <= 1'b0;
@@ -267,7 +276,8 @@
     end
 
     // offer
-    assign evt_valid = (half_state[offer_half] == HALF_READY);
+    // none while link_reset_held stands, whose clear of the halves' states comes one edge later
+    assign evt_valid = (half_state[offer_half] == HALF_READY) & ~link_reset_held;
     assign evt_hits = half_hits[offer_half];
     assign evt_number = half_number[offer_half];
     assign evt_t0 = half_t0[offer_half];
--- a/rtl/otb_chip.sv
+++ b/rtl/otb_chip.sv
@@ -299,6 +299,7 @@
         .core_clk          (core_clk_pad),
         .rst_n             (link_core_rst_n),
         .core_rst_n        (core_rst_n),
+        .link_reset_held   (link_reset_held),
         .entry_valid       (entry_valid),
         .entry_ready       (entry_ready),
         .entry_eof         (entry_eof),
@@ -526,6 +527,7 @@
         .rst_n       (core_rst_n),
         .reg_rst_n   (reg_rst_n),
         .scan_en     (scan_en_pad),
+        .reset_core  (reset_core),
         .out_clk_div (out_clk_div),
         .out_clk     (out_clk_core),
         .in_valid    (record_valid),
--- a/rtl/output_link.sv
+++ b/rtl/output_link.sv
@@ -3,6 +3,7 @@
     input  logic        rst_n,
     input  logic        reg_rst_n,
     input  logic        scan_en,
+    input  logic        reset_core,
 
     output logic        out_clk_div,
     input  logic        out_clk,
@@ -19,15 +20,18 @@
     logic [5:0]  write_pointer;
     logic [5:0]  read_pointer;
     logic [5:0]  published_pointer;
+    logic        fifo_empty;
     logic        empty;
     logic        output_hold;
 
     // out_clk divider
     // it takes the register file's reset, so out_clk keeps running through a core reset.
-    // it is held high during rst_n, so that the first edge after the release is a falling one.
+    // it is held low during rst_n, so that rst_n forces no rising edge on out_clk: a high out_clk
+    // falls at once, which no receiver samples, and the first edge after the release is a rising one,
+    // at which out_valid is low.
     always_ff @(posedge core_clk or negedge reg_rst_n) begin
         if (!reg_rst_n) begin
-            out_clk_div <= 1'b1;
+            out_clk_div <= 1'b0;
         end else begin
             out_clk_div <= ~out_clk_div;
         end
@@ -80,9 +84,8 @@
     end
 
     // hold after rst_n
-    // out_clk is held during rst_n, so a simulation from a random start never sees the falling-edge
-    // registers cleared. they are cleared again at the first falling edge after the release, before the
-    // receiver's first sample, and the hold ends only where out_clk rises, like published_pointer.
+    // it ends only where out_clk rises, like published_pointer. with out_clk held low during rst_n
+    // that is the first edge after the release, so the falling-edge registers rest on rst_n's own clear.
     always_ff @(posedge core_clk or negedge reg_rst_n) begin
         if (!reg_rst_n) begin
             output_hold <= 1'b1;
@@ -94,14 +97,18 @@
     // fifo read and output registers on the falling edge of out_clk
     // out_clk is core_clk divided, so these paths are timed as one clock family and need no synchronizer.
     // the core reset clears only the pointers, so the word on the pins finishes its cycle.
-    assign empty = (published_pointer == read_pointer);
+    // the output registers also see the fifo empty while the core reset's request stands, so no word
+    // starts at an edge that the reset's clear of the pointers may not reach in time. the read pointer,
+    // which that clear holds, keeps the fifo's own compare.
+    assign fifo_empty = (published_pointer == read_pointer);
+    assign empty = fifo_empty | reset_core;
 
     always_ff @(negedge out_clk or negedge rst_n) begin
         if (!rst_n) begin
             read_pointer <= '0;
         end else if (output_hold) begin
             read_pointer <= '0;
-        end else if (!empty) begin
+        end else if (!fifo_empty) begin
             read_pointer <= read_pointer + 1'b1;
         end
     end
--- a/rtl/spi_registers.sv
+++ b/rtl/spi_registers.sv
@@ -229,7 +229,9 @@
             end
             events <= saturating_add(events, {15'd0, cnt_event});
             tracks <= saturating_add(tracks, {15'd0, cnt_track});
-            hits_dropped <= saturating_add(hits_dropped, cnt_dropped ? cnt_dropped_count : 16'd0);
+            // a drop count is added only while link_reset_held is low: the link reset that it starts
+            // clears the count one edge later, through its synchronizer's clear
+            hits_dropped <= saturating_add(hits_dropped, (cnt_dropped && !link_reset_held) ? cnt_dropped_count : 16'd0);
             hits_truncated <= saturating_add(hits_truncated, {15'd0, cnt_truncated});
             partial_hits <= saturating_add(partial_hits, {15'd0, cnt_partial});
             unpaired <= saturating_add(unpaired, {15'd0, cnt_unpaired});
