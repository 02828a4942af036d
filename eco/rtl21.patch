# Release 2.1 RTL change, on top of eco/rtl.patch: CONTROL bit 3, global only
# (interface specification, section 3.6). Applied by eco/release21.mk.
diff --git a/rtl/itp.sv b/rtl/itp.sv
index f5d6a6f..265bb57 100644
--- a/rtl/itp.sv
+++ b/rtl/itp.sv
@@ -91,7 +91,7 @@ module itp #(
     logic        reg_access;
     logic        reg_write;
     logic [9:0]  reg_addr;
-    logic [2:0]  reg_wdata;
+    logic [3:0]  reg_wdata;
     logic [31:0] reg_rdata;
 
     itp_cfg_port u_cfg_port (
@@ -115,6 +115,7 @@ module itp #(
     logic         lookup_enable;
     logic         train_enable;
     logic         hash_select;
+    logic         global_only;
     logic         clear_active;
     logic [7:0]   clear_row;
     logic         queue_full;
@@ -165,6 +166,7 @@ module itp #(
         .lookup_enable        (lookup_enable),
         .train_enable         (train_enable),
         .hash_select          (hash_select),
+        .global_only          (global_only),
         .clear_busy           (clear_active),
         .queue_full           (queue_full),
         .updater_idle         (updater_idle),
@@ -262,6 +264,7 @@ module itp #(
         .mbist_mode           (mbist_mode),
         .lookup_enable        (lookup_enable),
         .hash_select          (hash_select),
+        .global_only          (global_only),
         .lu_req_valid         (lu_req_valid),
         .lu_req_pc            (lu_req_pc),
         .lu_cancel            (lu_cancel),
diff --git a/rtl/itp_cfg_port.sv b/rtl/itp_cfg_port.sv
index 9eee58e..2046f36 100644
--- a/rtl/itp_cfg_port.sv
+++ b/rtl/itp_cfg_port.sv
@@ -21,7 +21,7 @@ module itp_cfg_port (
     output logic        reg_access,
     output logic        reg_write,
     output logic [9:0]  reg_addr,
-    output logic [2:0]  reg_wdata,
+    output logic [3:0]  reg_wdata,
     input  logic [31:0] reg_rdata
 );
 
@@ -32,7 +32,7 @@ module itp_cfg_port (
     logic        req_q;
     logic        we_q;
     logic [9:0]  addr_q;
-    logic [2:0]  wdata_q;
+    logic [3:0]  wdata_q;
     logic        cfg_ack_q;
     logic [31:0] cfg_rdata_q;
     logic        ack_synced;
@@ -84,7 +84,7 @@ module itp_cfg_port (
         if (accept) begin
             we_q    <= cfg_we;
             addr_q  <= cfg_addr;
-            wdata_q <= cfg_wdata[2:0];
+            wdata_q <= cfg_wdata[3:0];
         end
     end
 
diff --git a/rtl/itp_lookup.sv b/rtl/itp_lookup.sv
index b8277bb..dac7d8c 100644
--- a/rtl/itp_lookup.sv
+++ b/rtl/itp_lookup.sv
@@ -10,6 +10,7 @@ module itp_lookup (
     input  logic        mbist_mode,
     input  logic        lookup_enable,
     input  logic        hash_select,
+    input  logic        global_only,
 
     input  logic        lu_req_valid,
     // Bits 1:0 of a PC are not hashed.
@@ -357,8 +358,14 @@ module itp_lookup (
         .hash   (ltc_hash)
     );
 
-    assign provider_local = ltc_hit & (~l5_gtc_hit_q | l5_choose_local_q);
-    assign predicted      = l5_gtc_hit_q | ltc_hit;
+    // With CONTROL's global-only bit set, an LTC hit takes no part in the
+    // choice of provider (release 2.1): the GTC hit alone decides the hit.
+    // The metadata keeps the LTC hit as read, for training.
+    logic ltc_provides;
+
+    assign ltc_provides   = ltc_hit & ~global_only;
+    assign provider_local = ltc_provides & (~l5_gtc_hit_q | l5_choose_local_q);
+    assign predicted      = l5_gtc_hit_q | ltc_provides;
 
     // With 30 live checkpoints a hit is answered as a miss, so the open
     // entry and the one after it stay free for a folding redirect.
diff --git a/rtl/itp_regs.sv b/rtl/itp_regs.sv
index e0561a8..63a81a5 100644
--- a/rtl/itp_regs.sv
+++ b/rtl/itp_regs.sv
@@ -12,12 +12,13 @@ module itp_regs #(
     input  logic         reg_access,
     input  logic         reg_write,
     input  logic [9:0]   reg_addr,
-    input  logic [2:0]   reg_wdata,
+    input  logic [3:0]   reg_wdata,
     output logic [31:0]  reg_rdata,
 
     output logic         lookup_enable,
     output logic         train_enable,
     output logic         hash_select,
+    output logic         global_only,
 
     input  logic         clear_busy,
     input  logic         queue_full,
@@ -72,19 +73,20 @@ module itp_regs #(
     // Control
     // ------------------------------------------------------------------------
 
-    logic [2:0] control_q;
+    logic [3:0] control_q;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            control_q <= 3'b011;
+            control_q <= 4'b0011;
         end else if (write_strobe && reg_addr == ADDR_CONTROL) begin
-            control_q <= reg_wdata[2:0];
+            control_q <= reg_wdata[3:0];
         end
     end
 
     assign lookup_enable = control_q[0];
     assign train_enable  = control_q[1];
     assign hash_select   = control_q[2];
+    assign global_only   = control_q[3];
 
     // The controller ignores a start outside MBIST mode or while busy.
     assign bist_start = write_strobe & (reg_addr == ADDR_BIST_CONTROL) & reg_wdata[0];
@@ -125,7 +127,7 @@ module itp_regs #(
         reg_rdata = 32'd0;
         case (reg_addr)
             ADDR_ID:          reg_rdata = ID_VALUE;
-            ADDR_CONTROL:     reg_rdata = {29'd0, control_q};
+            ADDR_CONTROL:     reg_rdata = {28'd0, control_q};
             ADDR_STATUS:      reg_rdata = {11'd0, ckpt_alloc, 3'd0, ckpt_head, 4'd0,
                                            mbist_mode, updater_idle, queue_full, clear_busy};
             ADDR_QUEUE_DEPTH: reg_rdata = 32'(UPDATE_QUEUE_DEPTH);
