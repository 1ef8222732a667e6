Flush edge at a quad reset: the write side takes no word at the edge where
its reset starts, its reset crosses to the read side one edge later, and
its pointer is zeroed one edge after that.

diff -ru a/rtl/fea.sv b/rtl/fea.sv
--- a/rtl/fea.sv
+++ b/rtl/fea.sv
@@ -42,6 +42,8 @@
   logic core_rst;
   logic rxa_rst;
   logic rxb_rst;
+  logic rxa_rst_next;
+  logic rxb_rst_next;
   logic ring_rst;
   logic test_en;
 
@@ -88,10 +90,10 @@
   logic [1:0][1:0]   cw_busy_page;
 
   // reset synchronizers
-  reset_sync u_rst_core (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst));
-  reset_sync u_rst_rxa (.clk(rxclk_a), .rst_n(rxa_rst_n), .rst(rxa_rst));
-  reset_sync u_rst_rxb (.clk(rxclk_b), .rst_n(rxb_rst_n), .rst(rxb_rst));
-  reset_sync u_rst_ring (.clk(ring_clk), .rst_n(ring_rst_n), .rst(ring_rst));
+  reset_sync u_rst_core (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst), .rst_next());
+  reset_sync u_rst_rxa (.clk(rxclk_a), .rst_n(rxa_rst_n), .rst(rxa_rst), .rst_next(rxa_rst_next));
+  reset_sync u_rst_rxb (.clk(rxclk_b), .rst_n(rxb_rst_n), .rst(rxb_rst), .rst_next(rxb_rst_next));
+  reset_sync u_rst_ring (.clk(ring_clk), .rst_n(ring_rst_n), .rst(ring_rst), .rst_next());
 
   assign test_en = scan_en | test_mode;
   assign chan_in_reset[CH_RXA] = rxa_rst;
@@ -137,6 +139,7 @@
   flag_fifo u_fifo_a (
     .wr_clk  (rxclk_a),
     .wr_rst  (rxa_rst),
+    .wr_rst_next(rxa_rst_next),
     .wr_valid(fifo_wr_valid[0]),
     .wr_word (fifo_wr_word[0]),
     .overflow(fifo_overflow[0]),
@@ -149,6 +152,7 @@
   flag_fifo u_fifo_b (
     .wr_clk  (rxclk_b),
     .wr_rst  (rxb_rst),
+    .wr_rst_next(rxb_rst_next),
     .wr_valid(fifo_wr_valid[1]),
     .wr_word (fifo_wr_word[1]),
     .overflow(fifo_overflow[1]),
diff -ru a/rtl/flag_fifo.sv b/rtl/flag_fifo.sv
--- a/rtl/flag_fifo.sv
+++ b/rtl/flag_fifo.sv
@@ -5,6 +5,7 @@
 (
   input  logic              wr_clk,
   input  logic              wr_rst,
+  input  logic              wr_rst_next,
   input  logic              wr_valid,
   input  logic [FIFO_W-1:0] wr_word,
   output logic              overflow,
@@ -24,6 +25,8 @@
 
   logic [FIFO_DEPTH-1:0][FIFO_W-1:0] storage;
 
+  logic             wr_take;
+  logic             wr_rst_q;
   logic             rd_rst_seen;
   logic             rd_hold_seen;
   logic [PTR_W-1:0] rd_gray_seen;
@@ -59,14 +62,19 @@
     wr_hold_q <= wr_hold;
   end
 
+  // Take no word at the edge where the write reset starts. The last word
+  // written is then a full edge older than the reset, so the read side sees
+  // its pointer before the delayed reset below in every resolution.
+  assign wr_take = wr_valid & ~wr_rst_next;
+
   // Drop a word that finds the FIFO full
   assign full = wr_gray == {~rd_gray_seen[PTR_W-1:PTR_W-2], rd_gray_seen[PTR_W-3:0]};
-  assign write = wr_valid & ~wr_hold & ~full;
+  assign write = wr_take & ~wr_hold & ~full;
 
   always_ff @(posedge wr_clk) begin
     if (wr_rst) begin
       overflow <= 1'b0;
-    end else if (wr_valid && !wr_hold && full) begin
+    end else if (wr_take && !wr_hold && full) begin
       overflow <= 1'b1;
     end
   end
@@ -79,9 +87,11 @@
 
   // Zero the write pointer only once the read side is held too, because the
   // jump would otherwise be sampled half done. The pointer has no reset of
-  // its own for the same reason.
+  // its own for the same reason. The jump waits for wr_hold_q as well, so
+  // that it leaves one edge after the delayed reset even when the read
+  // side is still held from an earlier reset.
   always_ff @(posedge wr_clk) begin
-    if (wr_hold && rd_hold_seen) begin
+    if (wr_hold && wr_hold_q && rd_hold_seen) begin
       wr_bin <= '0;
       wr_gray <= '0;
     end else if (write) begin
@@ -90,8 +100,15 @@
     end
   end
 
+  // Delay the write reset by one edge before it crosses. With the last
+  // pointer change two write edges ahead of it, every late resolution of
+  // either synchronizer still lets the read side take the last word.
+  always_ff @(posedge wr_clk) begin
+    wr_rst_q <= wr_rst;
+  end
+
   // Read side crossings
-  sync_bit u_wr_rst_sync (.clk(rd_clk), .d(wr_rst), .q(wr_rst_seen));
+  sync_bit u_wr_rst_sync (.clk(rd_clk), .d(wr_rst_q), .q(wr_rst_seen));
   sync_bit u_wr_hold_sync (.clk(rd_clk), .d(wr_hold_q), .q(wr_hold_seen));
 
   for (genvar i = 0; i < PTR_W; i++) begin : g_wr_ptr_sync
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -3,7 +3,8 @@
 module reset_sync (
   input  logic clk,
   input  logic rst_n,
-  output logic rst
+  output logic rst,
+  output logic rst_next
 );
 
   logic meta;
@@ -16,4 +17,7 @@
     rst <= ~held;
   end
 
+  // Tell the logic one edge ahead that the reset will act
+  assign rst_next = ~held;
+
 endmodule
