# Release 2.4 RTL change, on top of eco/rtl22.patch: the clk reset closes
# the lookup, retire and BIST outputs as soon as it is asserted, and the
# control port on cfg_clk from the second edge after it (interface
# specification, sections 3.1, 5.1, 7.1 and 9).
--- a/rtl/itp.sv
+++ b/rtl/itp.sv
@@ -84,6 +84,16 @@
         .reset_out_n (cfg_side_rst_n)
     );
 
+    // The clk reset on the cfg_clk side, which closes the control port
+    logic clk_reset_cfg_n;
+
+    itp_reset_sync u_clk_reset_cfg_sync (
+        .clk         (cfg_clock),
+        .test_mode   (test_mode),
+        .reset_in_n  (clk_rst_n),
+        .reset_out_n (clk_reset_cfg_n)
+    );
+
     // ------------------------------------------------------------------------
     // Control port and registers
     // ------------------------------------------------------------------------
@@ -105,6 +115,7 @@
         .cfg_rdata (cfg_rdata),
         .clk       (clk),
         .rst_n     (clk_rst_n),
+        .clk_reset_cfg_n (clk_reset_cfg_n),
         .reg_access (reg_access),
         .reg_write (reg_write),
         .reg_addr  (reg_addr),
--- a/rtl/itp_cfg_port.sv
+++ b/rtl/itp_cfg_port.sv
@@ -18,6 +18,7 @@
 
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        clk_reset_cfg_n,
     output logic        reg_access,
     output logic        reg_write,
     output logic [9:0]  reg_addr,
@@ -37,6 +38,7 @@
     logic [31:0] cfg_rdata_q;
     logic        ack_synced;
     logic        clk_in_reset_synced;
+    logic        clk_up_q;
     logic        accept;
 
     logic        ack_q;
@@ -55,9 +57,21 @@
         .data_out (clk_in_reset_synced)
     );
 
+    // clk_reset_cfg_n falls with the clk reset and rises through its own
+    // synchronizer on cfg_clk. It is registered once more so that its
+    // asynchronous fall reaches only this flop, which closes the port from
+    // the second cfg_clk edge after rst_n is asserted.
+    always_ff @(posedge cfg_clk) begin
+        if (!cfg_rst_n) begin
+            clk_up_q <= 1'b0;
+        end else begin
+            clk_up_q <= clk_reset_cfg_n;
+        end
+    end
+
     // A new request needs both domains out of reset and the previous
     // handshake ended on both sides.
-    assign accept = cfg_req & ~req_q & ~cfg_ack_q & ~ack_synced & ~clk_in_reset_synced;
+    assign accept = cfg_req & ~req_q & ~cfg_ack_q & ~ack_synced & ~clk_in_reset_synced & clk_up_q;
 
     // A clk reset with the request outstanding ends the handshake with read
     // data 0, because the clk side then holds its reset state and never
--- a/rtl/itp_lookup.sv
+++ b/rtl/itp_lookup.sv
@@ -77,21 +77,26 @@
     // L1 request
     // ------------------------------------------------------------------------
 
+    logic        ready_q;
     logic        l1_valid_q;
     logic [47:2] l1_pc_q;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            lu_req_ready <= 1'b0;
+            ready_q      <= 1'b0;
             cancel_act   <= 1'b0;
             l1_valid_q   <= 1'b0;
         end else begin
-            lu_req_ready <= ~clear_busy & ~mbist_mode;
+            ready_q      <= ~clear_busy & ~mbist_mode;
             cancel_act   <= lu_cancel & lu_req_ready;
             l1_valid_q   <= lu_req_valid & lu_req_ready;
         end
     end
 
+    // The synchronous reset acts only at the next edge, so the reset itself
+    // closes the handshake and the response as soon as it is asserted.
+    assign lu_req_ready = ready_q & rst_n;
+
     always_ff @(posedge clk) begin
         l1_pc_q <= lu_req_pc[47:2];
     end
@@ -417,9 +422,10 @@
         rsp_ckpt_full_q     <= predicted & ckpt_full_next;
     end
 
-    // The response of a lookup cancelled in its last cycle is removed after
-    // the register, which leaves one gate before the pin.
-    assign lu_rsp_valid = rsp_valid_q & ~kill;
+    // The response of a lookup cancelled in its last cycle, and every response
+    // once the reset is asserted, is removed after the register, which leaves
+    // one gate before the pin.
+    assign lu_rsp_valid = rsp_valid_q & ~kill & rst_n;
 
     assign lu_rsp_meta = {rsp_ltc_hash_q, rsp_gtc_hash_q, lu_rsp_ckpt, lu_rsp_hit,
                           rsp_ltc_hit_q, rsp_gtc_hit_q, rsp_chooser_index_q,
--- a/rtl/itp_mbist.sv
+++ b/rtl/itp_mbist.sv
@@ -151,7 +151,8 @@
     assign busy       = running_q || drain_q != 3'd0;
     assign done       = done_q;
     assign cycles     = 32'(cycles_q);
-    assign mbist_done = done_q;
-    assign mbist_fail = fail_q;
+    // Cleared at the pins by the reset itself, ahead of the synchronous reset
+    assign mbist_done = done_q & rst_n;
+    assign mbist_fail = fail_q & rst_n;
 
 endmodule
--- a/rtl/itp_updater.sv
+++ b/rtl/itp_updater.sv
@@ -61,6 +61,7 @@
 
     // The retire inputs arrive late in the cycle, so an accepted record is
     // held in a stage register and enters the queue one cycle later.
+    logic        ready_q;
     logic        accept;
     logic        enqueue;
     logic        stage_valid_q;
@@ -76,8 +77,10 @@
     logic [7:0]  stage_gtc_hash_q;
     logic [7:0]  stage_ltc_hash_q;
 
-    assign accept  = rt_valid & rt_ready;
-    assign enqueue = accept & train_enable;
+    // Closed by the reset itself, ahead of the synchronous reset of ready_q
+    assign rt_ready = ready_q & rst_n;
+    assign accept   = rt_valid & rt_ready;
+    assign enqueue  = accept & train_enable;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -194,7 +197,7 @@
         if (!rst_n) begin
             write_pointer_q <= '0;
             stored_q        <= '0;
-            rt_ready        <= 1'b0;
+            ready_q         <= 1'b0;
             update_accepted <= 1'b0;
             for (int t = 0; t < 4; t++) begin
                 read_pointer_q[t] <= '0;
@@ -205,7 +208,7 @@
                 write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
             end
             stored_q        <= stored_next;
-            rt_ready        <= ~block & (occupancy_next != COUNT_BITS'(DEPTH));
+            ready_q         <= ~block & (occupancy_next != COUNT_BITS'(DEPTH));
             update_accepted <= accept;
             for (int t = 0; t < 4; t++) begin
                 if (take[t]) begin
