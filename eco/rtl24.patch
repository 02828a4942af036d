# Release 2.4 RTL change, on top of eco/rtl22.patch: a port reset, a second
# synchronizer of rst_n, closes the lookup, retire and BIST outputs as soon
# as rst_n is asserted, and its cfg_clk copy closes the control port from
# the second cfg_clk edge after it (interface specification, sections 7.1
# and 9).
--- a/rtl/itp.sv
+++ b/rtl/itp.sv
@@ -84,6 +84,41 @@
         .reset_out_n (cfg_side_rst_n)
     );
 
+    // The registers behind the lookup, retire and BIST outputs take the
+    // clk reset only at the next edge, so the port reset gates them after
+    // the register. It is a second synchronizer of rst_n with only these
+    // gates and the control port's copy as its load. The logic inside takes
+    // the ungated signals, which differ only until that edge resets it.
+    logic port_rst_n;
+    logic lookup_ready;
+    logic lookup_rsp_valid;
+    logic retire_ready;
+    logic bist_done_out;
+    logic bist_fail;
+
+    itp_port_reset u_port_reset_sync (
+        .clk         (clk),
+        .test_mode   (test_mode),
+        .reset_in_n  (rst_n),
+        .reset_out_n (port_rst_n)
+    );
+
+    assign lu_req_ready = lookup_ready & port_rst_n;
+    assign lu_rsp_valid = lookup_rsp_valid & port_rst_n;
+    assign rt_ready     = retire_ready & port_rst_n;
+    assign mbist_done   = bist_done_out & port_rst_n;
+    assign mbist_fail   = bist_fail & port_rst_n;
+
+    // The port reset on the cfg_clk side, which closes the control port
+    logic clk_reset_cfg_n;
+
+    itp_reset_sync u_clk_reset_cfg_sync (
+        .clk         (cfg_clock),
+        .test_mode   (test_mode),
+        .reset_in_n  (port_rst_n),
+        .reset_out_n (clk_reset_cfg_n)
+    );
+
     // ------------------------------------------------------------------------
     // Control port and registers
     // ------------------------------------------------------------------------
@@ -105,6 +140,7 @@
         .cfg_rdata (cfg_rdata),
         .clk       (clk),
         .rst_n     (clk_rst_n),
+        .clk_reset_cfg_n (clk_reset_cfg_n),
         .reg_access (reg_access),
         .reg_write (reg_write),
         .reg_addr  (reg_addr),
@@ -176,7 +212,7 @@
         .bist_start           (bist_start_request),
         .bist_busy            (bist_busy),
         .bist_done            (bist_done),
-        .bist_fail            (mbist_fail),
+        .bist_fail            (bist_fail),
         .bist_cycles          (bist_cycles),
         .bank_fail            (bank_fail),
         .bank_first_row       (bank_first_row),
@@ -212,8 +248,8 @@
         .busy         (bist_busy),
         .done         (bist_done),
         .cycles       (bist_cycles),
-        .mbist_done   (mbist_done),
-        .mbist_fail   (mbist_fail)
+        .mbist_done   (bist_done_out),
+        .mbist_fail   (bist_fail)
     );
 
     itp_clear u_clear (
@@ -268,8 +304,8 @@
         .lu_req_valid         (lu_req_valid),
         .lu_req_pc            (lu_req_pc),
         .lu_cancel            (lu_cancel),
-        .lu_req_ready         (lu_req_ready),
-        .lu_rsp_valid         (lu_rsp_valid),
+        .lu_req_ready         (lookup_ready),
+        .lu_rsp_valid         (lookup_rsp_valid),
         .lu_rsp_hit           (lu_rsp_hit),
         .lu_rsp_provider      (lu_rsp_provider),
         .lu_rsp_target        (lu_rsp_target),
@@ -314,7 +350,7 @@
     itp_history u_history (
         .clk                  (clk),
         .rst_n                (clk_rst_n),
-        .accept_enable        (lu_req_ready),
+        .accept_enable        (lookup_ready),
         .cancel_act           (cancel_act),
         .response_take        (response_take),
         .response_hash        (response_hash),
@@ -322,7 +358,7 @@
         .redir_ckpt           (redir_ckpt),
         .redir_target         (redir_target),
         .redir_fold           (redir_fold),
-        .retire_accept        (rt_valid & rt_ready),
+        .retire_accept        (rt_valid & retire_ready),
         .retire_ckpt          (rt_meta[65:61]),
         .retire_ckpt_taken    (rt_meta[60]),
         .history              (history),
@@ -371,7 +407,7 @@
         .rt_pc               (rt_pc),
         .rt_target           (rt_target),
         .rt_meta             (rt_meta),
-        .rt_ready            (rt_ready),
+        .rt_ready            (retire_ready),
         .train_enable        (train_enable),
         .block               (clear_active | mbist_mode),
         .queue_full          (queue_full),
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
--- /dev/null
+++ b/rtl/itp_port_reset.sv
@@ -0,0 +1,31 @@
+// ==============================================================================
+// itp_port_reset.sv
+// Port reset synchronizer, held released in test mode
+// ==============================================================================
+
+module itp_port_reset (
+    input  logic clk,
+    input  logic test_mode,
+    input  logic reset_in_n,
+    output logic reset_out_n
+);
+
+    logic meta_q;
+    logic stable_q;
+
+    always_ff @(posedge clk or negedge reset_in_n) begin
+        if (!reset_in_n) begin
+            meta_q   <= 1'b0;
+            stable_q <= 1'b0;
+        end else begin
+            meta_q   <= 1'b1;
+            stable_q <= meta_q;
+        end
+    end
+
+    // In test mode the port reset is held released rather than taken from
+    // the pin, so that the outputs show their registers in capture and rst_n
+    // has no timing arc to them in any mode.
+    assign reset_out_n = stable_q | test_mode;
+
+endmodule
