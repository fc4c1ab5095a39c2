--- a/rtl/ces_pkg.sv
+++ b/rtl/ces_pkg.sv
@@ -84,6 +84,7 @@
   // fault codes
   localparam logic [3:0] FAULT_SRC_TRANSLATION = 4'd1;
   localparam logic [3:0] FAULT_DST_TRANSLATION = 4'd2;
+  localparam logic [3:0] FAULT_DST_WRITE = 4'd3;
 
   // piece handed from an instance cursor to a chunker
   typedef struct packed {
--- a/rtl/ces_tlb.sv
+++ b/rtl/ces_tlb.sv
@@ -111,6 +111,7 @@
   logic [26:0]          select_ppn;
   logic                 select_read_ok;
   logic                 select_write_ok;
+  logic                 lookup_write_denied;
 
   // result register
   logic               lookup_rsp_valid_q;
@@ -187,6 +188,7 @@
 
   // fault report
   logic         fault_valid_q;
+  logic         write_fault;
   logic [2:0]   fault_inst_q;
   logic         fault_is_dst_q;
   logic [47:0]  fault_va_q;
@@ -379,27 +381,33 @@
 
   assign lookup_hit = |way_hit;
 
+  // a destination hit without write permission is denied: no hit, no miss entry, a write fault
+  assign lookup_write_denied = (|lookup_grant_q) && lookup_is_dst_q && lookup_hit && !select_write_ok;
+
   // result register
+  // A lookup read in a reset cycle must not fault after it, so the write
+  // permission resets too.
   always_ff @(posedge clk) begin
     if (rst) begin
       lookup_rsp_valid_q <= 1'b0;
+      lookup_write_ok_q <= 1'b1;
     end else begin
       lookup_rsp_valid_q <= |lookup_grant_q;
+      lookup_write_ok_q <= !lookup_write_denied;
     end
   end
 
   always_ff @(posedge clk) begin
     lookup_rsp_engine_q <= lookup_engine_q;
-    lookup_hit_q <= lookup_hit;
+    lookup_hit_q <= lookup_hit && !lookup_write_denied;
     lookup_ppn_q <= select_ppn;
     lookup_read_ok_q <= select_read_ok;
-    lookup_write_ok_q <= select_write_ok;
   end
 
   assign lk_rsp_valid = lookup_rsp_valid_q;
   assign lk_rsp.engine = lookup_rsp_engine_q;
   assign lk_rsp.hit = lookup_rsp_valid_q && lookup_hit_q;
-  assign lk_rsp.miss = lookup_rsp_valid_q && !lookup_hit_q;
+  assign lk_rsp.miss = lookup_rsp_valid_q && !lookup_hit_q && lookup_write_ok_q;
   assign lk_rsp.ppn = lookup_ppn_q;
   assign lk_rsp.read_ok = lookup_read_ok_q;
   assign lk_rsp.write_ok = lookup_write_ok_q;
@@ -666,17 +674,36 @@
     end
   end
 
+  // Without an MMU fault the registers take the lookup in its read cycle, so
+  // a denied result finds its instance and address here one cycle later.
   always_ff @(posedge clk) begin
     if (rsp_fault) begin
       fault_inst_q <= entry_inst_q[head_id];
       fault_is_dst_q <= entry_is_dst_q[head_id];
       fault_va_q <= entry_va_q[head_id];
+    end else begin
+      fault_inst_q <= lookup_inst_q;
+      fault_is_dst_q <= lookup_is_dst_q;
+      fault_va_q <= lookup_va_q;
     end
   end
 
-  assign fault_valid = fault_valid_q;
+  // an MMU fault goes first; the denied lookup is repeated and found again
+  assign write_fault = !lookup_write_ok_q && !fault_valid_q;
+
+  assign fault_valid = fault_valid_q || write_fault;
   assign fault.inst = fault_inst_q;
-  assign fault.code = fault_is_dst_q ? FAULT_DST_TRANSLATION : FAULT_SRC_TRANSLATION;
+
+  always_comb begin
+    if (!fault_valid_q) begin
+      fault.code = FAULT_DST_WRITE;
+    end else if (fault_is_dst_q) begin
+      fault.code = FAULT_DST_TRANSLATION;
+    end else begin
+      fault.code = FAULT_SRC_TRANSLATION;
+    end
+  end
+
   assign fault.va = fault_va_q;
 
 endmodule
