diff -ru a/rtl/itp.sv b/rtl/itp.sv
--- a/rtl/itp.sv
+++ b/rtl/itp.sv
@@ -146,8 +146,12 @@
     logic         event_stale_redirect;
     logic         event_displaced;
     logic         event_ckpt_full;
+    logic         event_fold_dropped;
+    logic         ckpt_full_count;
     logic         cancel_act;
 
+    assign ckpt_full_count = event_ckpt_full | event_fold_dropped;
+
     itp_regs #(
         .UPDATE_QUEUE_DEPTH (UPDATE_QUEUE_DEPTH)
     ) u_regs (
@@ -183,7 +187,7 @@
         .event_redirect       (event_redirect),
         .event_stale_redirect (event_stale_redirect),
         .event_displaced      (event_displaced),
-        .event_ckpt_full      (event_ckpt_full),
+        .event_ckpt_full      (ckpt_full_count),
         .event_cancel         (cancel_act)
     );
 
@@ -326,7 +330,8 @@
         .head                 (ckpt_head),
         .alloc                (ckpt_alloc),
         .event_redirect       (event_redirect),
-        .event_stale_redirect (event_stale_redirect)
+        .event_stale_redirect (event_stale_redirect),
+        .event_fold_dropped   (event_fold_dropped)
     );
 
     // ------------------------------------------------------------------------
diff -ru a/rtl/itp_history.sv b/rtl/itp_history.sv
--- a/rtl/itp_history.sv
+++ b/rtl/itp_history.sv
@@ -29,7 +29,8 @@
     output logic [4:0]  head,
     output logic [4:0]  alloc,
     output logic        event_redirect,
-    output logic        event_stale_redirect
+    output logic        event_stale_redirect,
+    output logic        event_fold_dropped
 );
 
     // ------------------------------------------------------------------------
@@ -133,15 +134,18 @@
     assign redirect_open = redirect_ckpt_q == alloc;
     assign ckpt_history  = redirect_open ? history : ckpt_entry;
 
-    // A folded redirect keeps entry k live and opens k+1, unless that would
-    // make 32 entries live. Entry k then stays open with the folded history.
+    // A folded redirect keeps entry k live and opens k+1. Entry k+1 is the
+    // head only when k is open with 31 live entries, and the fold is then
+    // dropped, so that entry k keeps the history that older branches hold.
     assign fold_advance = redirect_fold_q & (redirect_ckpt_q + 5'd1 != head);
 
-    assign redirect_history = redirect_fold_q
+    assign redirect_history = fold_advance
                             ? {ckpt_history[35:0], 4'b0000} ^ {32'h0, redirect_hash_q}
                             : ckpt_history;
     assign redirect_alloc   = redirect_ckpt_q + 5'(fold_advance);
 
+    assign event_fold_dropped = redirect_valid & redirect_fold_q & ~fold_advance;
+
     // ------------------------------------------------------------------------
     // Next history and allocation pointer
     // ------------------------------------------------------------------------
@@ -190,24 +194,43 @@
     // The response registered this cycle is on the pins next cycle, so its
     // hit depends on the pointers as they will be then. The flag is on the L6
     // select path, so it is formed for each outcome of this cycle in parallel
-    // and the restore only selects one. With the next allocation pointer just
-    // behind the head, the window is full, and only a retire that moves the
-    // head can free an entry. After a take, entry alloc+1 is the one slot
-    // outside the window.
-    logic retire_frees;
-    logic hold_full;
-    logic take_full;
-    logic restore_full;
-    logic redirect_full;
+    // and the restore only selects one. The file is full with 30 or 31 live
+    // entries. A retire frees entries only when its head lies inside the
+    // window, which leaves out the one or two entries behind the head. From
+    // 31 live entries a retire that frees one entry leaves the file full.
+    // Each outcome compares the gaps from its allocation pointer to the head
+    // and to the retire head, so one subtractor serves all of its terms.
+    logic       retire_frees;
+    logic [4:0] hold_gap;
+    logic [4:0] hold_retire;
+    logic [4:0] restore_gap;
+    logic [4:0] restore_retire;
+    logic [4:0] redirect_gap;
+    logic [4:0] redirect_retire;
+    logic       hold_full;
+    logic       take_full;
+    logic       restore_full;
+    logic       redirect_full;
 
     assign retire_frees = retire_q & (retire_head_q != head);
 
-    assign hold_full     = (alloc + 5'd1 == head) & ~retire_frees;
-    assign take_full     = (alloc + 5'd2 == head) & ~(retire_frees & (retire_head_q != alloc + 5'd1));
-    assign restore_full  = (restore_alloc + 5'd1 == head) & ~retire_frees;
-    assign redirect_full = ((redirect_ckpt_q + 5'd1 == head)
-                            | (redirect_fold_q & (redirect_ckpt_q + 5'd2 == head)))
-                         & ~retire_frees;
+    assign hold_gap        = head - alloc;
+    assign hold_retire     = retire_head_q - alloc;
+    assign restore_gap     = head - restore_alloc;
+    assign restore_retire  = retire_head_q - restore_alloc;
+    assign redirect_gap    = head - redirect_ckpt_q;
+    assign redirect_retire = retire_head_q - redirect_ckpt_q;
+
+    assign hold_full     = ((hold_gap == 5'd1) & ~(retire_frees & (hold_retire != 5'd2)))
+                         | ((hold_gap == 5'd2) & ~(retire_frees & (hold_retire != 5'd1)));
+    assign take_full     = (hold_gap == 5'd3)
+                         & ~(retire_frees & (hold_retire != 5'd1) & (hold_retire != 5'd2));
+    assign restore_full  = ((restore_gap == 5'd1) & ~(retire_frees & (restore_retire != 5'd2)))
+                         | ((restore_gap == 5'd2) & ~(retire_frees & (restore_retire != 5'd1)));
+    assign redirect_full = ((redirect_gap == 5'd1) & ~(retire_frees & (redirect_retire != 5'd2)))
+                         | ((redirect_gap == 5'd2) & ~redirect_fold_q & ~(retire_frees & (redirect_retire != 5'd1)))
+                         | ((redirect_gap == 5'd2) & redirect_fold_q & ~(retire_frees & (redirect_retire != 5'd3)))
+                         | ((redirect_gap == 5'd3) & redirect_fold_q & ~(retire_frees & (redirect_retire != 5'd2)));
 
     always_comb begin
         if (redirect_valid) begin
diff -ru a/rtl/itp_lookup.sv b/rtl/itp_lookup.sv
--- a/rtl/itp_lookup.sv
+++ b/rtl/itp_lookup.sv
@@ -360,8 +360,8 @@
     assign provider_local = ltc_hit & (~l5_gtc_hit_q | l5_choose_local_q);
     assign predicted      = l5_gtc_hit_q | ltc_hit;
 
-    // With 31 live checkpoints a hit is answered as a miss, so the open
-    // entry stays free.
+    // With 30 live checkpoints a hit is answered as a miss, so the open
+    // entry and the one after it stay free for a folding redirect.
     assign hit = l5_valid_q & predicted & ~ckpt_full_next;
 
     // ------------------------------------------------------------------------
