# Release 2.5 RTL change, on top of eco/rtl24.patch: every clk register takes
# the clk reset from one register stage after the synchronizer, so the logic
# behind the lookup, retire and BIST outputs is reset at the second clk edge
# after the fall of rst_n, by which the port reset has closed those outputs
# at the far end of their output budgets (interface specification, section 9).
--- a/rtl/itp.sv
+++ b/rtl/itp.sv
@@ -59,6 +59,7 @@
     // Clocks and resets
     // ------------------------------------------------------------------------
 
+    logic clk_sync_rst_n;
     logic clk_rst_n;
     logic cfg_clock;
     logic cfg_side_rst_n;
@@ -67,6 +68,19 @@
         .clk         (clk),
         .test_mode   (test_mode),
         .reset_in_n  (rst_n),
+        .reset_out_n (clk_sync_rst_n)
+    );
+
+    // Every clk register takes the clk reset from this stage, one edge
+    // after the synchronizer, so that the port reset below has closed the
+    // lookup, retire and BIST outputs at the far end of their output budgets
+    // by the edge at which the logic behind them is reset (interface
+    // specification, section 9).
+    itp_reset_stage u_unit_reset (
+        .clk         (clk),
+        .test_mode   (test_mode),
+        .reset_in_n  (rst_n),
+        .sync_in_n   (clk_sync_rst_n),
         .reset_out_n (clk_rst_n)
     );
 
@@ -85,10 +99,12 @@
     );
 
     // The registers behind the lookup, retire and BIST outputs take the
-    // clk reset only at the next edge, so the port reset gates them after
-    // the register. It is a second synchronizer of rst_n with only these
-    // gates and the control port's copy as its load. The logic inside takes
-    // the ungated signals, which differ only until that edge resets it.
+    // clk reset only at the second edge after rst_n falls, so the port reset
+    // gates them after the register. It is a second synchronizer of rst_n
+    // with only these gates and the control port's copy as its load. The
+    // logic inside takes the ungated signals, which differ only until that
+    // edge resets it: a transfer that the pins still show at the first edge
+    // is taken and then lost with the rest.
     logic port_rst_n;
     logic lookup_ready;
     logic lookup_rsp_valid;
--- a/rtl/itp_reset_stage.sv
+++ b/rtl/itp_reset_stage.sv
@@ -0,0 +1,26 @@
+// ==============================================================================
+// itp_reset_stage.sv
+// One register stage after the clk reset synchronizer, bypassed in test mode
+// ==============================================================================
+
+module itp_reset_stage (
+    input  logic clk,
+    input  logic test_mode,
+    input  logic reset_in_n,
+    input  logic sync_in_n,
+    output logic reset_out_n
+);
+
+    // No asynchronous clear: the stage takes the synchronizer's fall at a
+    // clk edge, so the logic behind it takes the reset one edge later than
+    // a register fed by the synchronizer would.
+    logic stage_q;
+
+    always_ff @(posedge clk) begin
+        stage_q <= sync_in_n;
+    end
+
+    // Scan controls the reset from the pin, as in the synchronizer.
+    assign reset_out_n = test_mode ? reset_in_n : stage_q;
+
+endmodule
