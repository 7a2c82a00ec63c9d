--- a/rtl/tmon_fault_ctrl.sv
+++ b/rtl/tmon_fault_ctrl.sv
@@ -15,6 +15,7 @@
 
   // reconnection
   input  logic             reconnect_req,
+  output logic             reconnecting,
   output logic             reconnected,
   input  logic             rd_empty,
   input  logic             wr_empty,
@@ -73,6 +74,7 @@
   // request is consumed, so software sees the new record before asking again.
   assign reconnect_go = sever_q & reconnect_req & ~tgt_rst_q & rd_empty & wr_empty;
   assign capture = any_flag & linked_q & (~sever_q | reconnect_go);
+  assign reconnecting = reconnect_go;
 
   // SEVER STATE
   always_ff @(posedge clk) begin
--- a/rtl/tmon_port.sv
+++ b/rtl/tmon_port.sv
@@ -139,6 +139,8 @@
   logic [BIST_STEP_WIDTH-1:0] bist_step_q;
   logic                       bist_hold_q;
   logic                       request_open_q;
+  logic                       request_hold;
+  logic                       reconnecting;
   logic                       rd_empty;
   logic                       wr_empty;
 
@@ -151,11 +153,15 @@
     end else begin
       bist_step_q <= bist_step;
       bist_hold_q <= bist_hold;
-      request_open_q <= linked & ~bist_hold_q;
+      request_open_q <= linked & ~request_hold;
       ports_empty <= rd_empty & wr_empty;
     end
   end
 
+  // The gate also holds in the cycle in which a severed port reconnects. A request
+  // taken then would be allocated as on the severed port but never answered.
+  assign request_hold = bist_hold_q | reconnecting;
+
   // TABLE SIGNALS
   logic        rd_req_room;
   logic [5:0]  rd_req_entry;
@@ -217,7 +223,7 @@
   );
 
   // A severed port allocates the request and drops it, so the responder answers it.
-  assign ar_take = ar_req_valid & rd_req_room & (ar_out_ready | severed_q) & ~bist_hold_q & linked;
+  assign ar_take = ar_req_valid & rd_req_room & (ar_out_ready | severed_q) & ~request_hold & linked;
 
   tmon_axi_slice #(.WIDTH(AX_WIDTH + 6)) u_ar_slice_out (
     .clk      (clk),
@@ -258,7 +264,7 @@
     .out_data (aw_req)
   );
 
-  assign aw_take = aw_req_valid & wr_req_room & (aw_out_ready | severed_q) & ~bist_hold_q & linked;
+  assign aw_take = aw_req_valid & wr_req_room & (aw_out_ready | severed_q) & ~request_hold & linked;
 
   tmon_axi_slice #(.WIDTH(AX_WIDTH + 6)) u_aw_slice_out (
     .clk      (clk),
@@ -897,6 +903,7 @@
     .flag_entry      (flag_entry),
     .flag_entry_valid(flag_entry_valid),
     .reconnect_req   (reconnect_req),
+    .reconnecting    (reconnecting),
     .reconnected     (reconnected),
     .rd_empty        (rd_empty),
     .wr_empty        (wr_empty),
