--- a/rtl/itp_collar.sv
+++ b/rtl/itp_collar.sv
@@ -85,10 +85,30 @@
     assign macro_addr  = mbist_mode ? row_access_q[ADDR_BITS-1:0] : func_addr;
     assign macro_wdata = mbist_mode ? {DATA_BITS{data_access_q}} : func_wdata;
 
+    // ------------------------------------------------------------------------
+    // Macro clock gate
+    // ------------------------------------------------------------------------
+
+    // The macro is clocked only in the cycles in which it is accessed: the
+    // enable of its clock gate is its own chip enable, which is already the
+    // lookup, the update read or write and the clear in function, and the
+    // BIST access in BIST mode. An edge with the chip enable low neither
+    // writes the macro nor gives read data that a register takes, so the
+    // gate changes power, not function. In shift the gate is open, as the
+    // capture gate is.
+    logic macro_clk;
+
+    itp_clock_gate u_macro_gate (
+        .clk       (clk),
+        .enable    (macro_ce),
+        .scan_en   (scan_en),
+        .gated_clk (macro_clk)
+    );
+
     generate
         if (DATA_BITS == 32) begin : g_sram
             itp_sram_256x32 u_sram (
-                .clk   (clk),
+                .clk   (macro_clk),
                 .ce    (macro_ce),
                 .we    (macro_we),
                 .addr  (macro_addr),
@@ -97,7 +117,7 @@
             );
         end else if (ADDR_BITS == 7) begin : g_sram
             itp_sram_128x64 u_sram (
-                .clk   (clk),
+                .clk   (macro_clk),
                 .ce    (macro_ce),
                 .we    (macro_we),
                 .addr  (macro_addr),
@@ -106,7 +126,7 @@
             );
         end else begin : g_sram
             itp_sram_256x64 u_sram (
-                .clk   (clk),
+                .clk   (macro_clk),
                 .ce    (macro_ce),
                 .we    (macro_we),
                 .addr  (macro_addr),
