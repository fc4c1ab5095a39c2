--- a/rtl/ces_ingress.sv
+++ b/rtl/ces_ingress.sv
@@ -1,6 +1,7 @@
 module ces_ingress import ces_pkg::*; (
   input  logic                      clk,
   input  logic                      rst,
+  input  logic                      rst_next,
   input  logic                      scan_en,
 
   input  logic                      ing_valid,
@@ -83,8 +84,10 @@
     assign ready_next[i] = committed < 8'(DQ_DEPTH);
   end
 
+  // The readies clear one cycle ahead of the logic behind them, so that
+  // no packet moves in the first cycle of reset.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || rst_next) begin
       ing_ready <= '0;
       ing_cfg_ready <= 1'b0;
     end else begin
--- a/rtl/kladno_ces.sv
+++ b/rtl/kladno_ces.sv
@@ -49,6 +49,7 @@
   logic rst_n_pin_q;
   logic rst_n_sync_q;
   logic rst;
+  logic rst_next;
 
   always_ff @(posedge clk) begin
     rst_n_pin_q <= rst_n;
@@ -56,6 +57,7 @@
   end
 
   assign rst = !rst_n_sync_q;
+  assign rst_next = !rst_n_pin_q;
 
   // configuration
   logic [NUM_INST-1:0][7:0]  cfg_engine_mask;
@@ -114,6 +116,7 @@
   ces_ingress u_ingress (
     .clk              (clk),
     .rst              (rst),
+    .rst_next         (rst_next),
     .scan_en          (scan_en),
     .ing_valid        (ing_valid),
     .ing_priv         (ing_priv),
