--- a/model/itp_model.sv
+++ b/model/itp_model.sv
@@ -599,8 +599,8 @@
       // Response. The head move of a record accepted in the previous cycle
       // may or may not count yet.
       provider_exists = r.meta.gtc_hit || r.meta.ltc_hit;
-      full = live() >= 31 && 5'(alloc - head_lagged) >= 31;
-      full_possible = live() >= 31 || 5'(alloc - head_lagged) >= 31;
+      full = live() >= 30 && 5'(alloc - head_lagged) >= 30;
+      full_possible = live() >= 30 || 5'(alloc - head_lagged) >= 30;
       if (r.hit && !(provider_exists && !full) || !r.hit && provider_exists && !full_possible)
         return $sformatf("pc %h: hit %b, expected %b (gtc %b ltc %b, %0d live)", lookup.pc, r.hit,
                          provider_exists && !full, r.meta.gtc_hit, r.meta.ltc_hit, live());
@@ -658,9 +658,11 @@
             history = file[k];
             alloc = k;
           end else if (5'(k + 5'd1) == head) begin
-            history = fold(file[k], inputs.redirect_target);
+            // The entry after k is the head, so the fold is dropped and k
+            // keeps the history that an older branch holding it restores.
+            history = file[k];
             alloc = k;
-            file[k] = history;
+            count(CKPT_FULL);
           end else begin
             history = fold(file[k], inputs.redirect_target);
             alloc = k + 5'd1;
--- a/tb/itp_tb.sv
+++ b/tb/itp_tb.sv
@@ -178,6 +178,13 @@
   response_t   response_before_value;
   longint      last_redirect_cycle = -100;
 
+  // Directed history check of one lookup
+  bit          probe_armed = 1'b0;
+  int          probe_sequence = -1;
+  bit [39:0]   probe_history;
+  bit [4:0]    probe_ckpt;
+  string       probe_rule;
+
   // Figures
   longint      stall_cycles = 0;
   bit          count_stalls = 1'b0;
@@ -364,6 +371,18 @@
                     $isunknown(lu_rsp_ckpt) || $isunknown(lu_rsp_meta)))
       fail("response outputs unknown while lu_rsp_valid is high");
     if (model.response_overdue()) fail("a response is overdue");
+
+    // Made ahead of the model check, so that a failure names its rule
+    if (probe_armed && model.response_due() && model.in_flight[0].serial == probe_sequence) begin
+      bit [47:0] pc = lookup_pc_of[probe_sequence];
+      bit [9:0]  index = gtc_index(pc, probe_history);
+      bit [11:0] tag = gtc_tag(pc, probe_history);
+      probe_armed = 1'b0;
+      if (r.valid && (r.meta.gtc_index != index || r.meta.gtc_tag != tag || r.ckpt != probe_ckpt))
+        fail($sformatf("%s: pc %h has gtc index/tag %h/%h and checkpoint %0d, expected %h/%h and %0d",
+                       probe_rule, pc, r.meta.gtc_index, r.meta.gtc_tag, r.ckpt, index, tag, probe_ckpt));
+    end
+
     problem = model.check_response(r, serial);
     if (problem != "") fail(problem);
     response_before = response_now;
@@ -1431,26 +1450,133 @@
   // Test: checkpoints
   // ----------------------------------------------------------------------------
 
+  // Lookup that must hash with history and name checkpoint ckpt as open
+  task automatic probe(bit [39:0] history, bit [4:0] ckpt, string rule);
+    present(PC_X);
+    tick();
+    probe_sequence = last_sequence;
+    probe_history = history;
+    probe_ckpt = ckpt;
+    probe_rule = rule;
+    probe_armed = 1'b1;
+    ticks(6);
+    if (probe_armed) fail("bench: the probe lookup returned no response");
+  endtask
+
+  task automatic redirect_to(bit [4:0] k, bit fold, bit [47:0] target);
+    next_redirect = 1'b1;
+    next_redirect_ckpt = k;
+    next_redirect_fold = fold;
+    next_redirect_target = target;
+    tick();
+  endtask
+
+  // Record that frees the oldest live entry, offered in the next cycle
+  task automatic retire_oldest();
+    meta_t meta = '0;
+    meta.ckpt = model.head;
+    meta.ckpt_taken = 1'b1;
+    meta.gtc_index = 10'h3ff;
+    meta.ltc_index = 10'h3ff;
+    meta.chooser_index = 14'h3fff;
+    retire(48'h0000_7fff_fffc, 48'h0000_7fff_0000, meta);
+  endtask
+
+  task automatic check_retired_beside(string what);
+    if (last_retire_cycle != model.cycle - 1) fail($sformatf("bench: the record was not accepted beside %s", what));
+  endtask
+
   task automatic test_checkpoints();
     record_t   kept [$];
     bit [31:0] data;
+    bit [31:0] full_before;
     bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};
+    bit [4:0]  k;
+    bit [39:0] open_history;
+    bit [39:0] folded;
+    int        dropped = 0;
 
     start_up();
     train_three();
+    read_check(10'h029, full_before);
 
-    // 40 hits with nothing retired
+    // Fold on the open entry with 30 live, then a second fold on the entry
+    // that it opened, which is dropped
+    stream(pcs, 30 - model.live());
+    ticks(6);
+    if (model.live() != 30) fail($sformatf("bench: %0d live entries after the fill", model.live()));
+    k = model.alloc;
+    open_history = model.history;
+    folded = fold(open_history, TARGET_A);
+    redirect_to(k, 1'b1, TARGET_A);
+    redirect_to(k + 5'd1, 1'b1, TARGET_B);
+    dropped++;
+    probe(folded, k + 5'd1,
+          $sformatf("checkpoint rule 1.1: a fold on open entry %0d with 31 live must be dropped", k + 5'd1));
+    redirect_to(k + 5'd1, 1'b0, '0);
+    probe(folded, k + 5'd1,
+          $sformatf("checkpoint rule 1.1: a restore of entry %0d must not hold the target of the dropped fold", k + 5'd1));
+    redirect_to(k, 1'b0, '0);
+    probe(open_history, k, $sformatf("checkpoint rule 1.1: folds must leave entry %0d unchanged", k));
+
+    // Dropped fold beside a record of the head entry. The redirect acts
+    // first, so the head move does not count.
+    redirect_to(k, 1'b1, TARGET_A);
+    retire_oldest();
+    redirect_to(k + 5'd1, 1'b1, TARGET_C);
+    check_retired_beside("the second fold");
+    dropped++;
+    probe(folded, k + 5'd1,
+          $sformatf("checkpoint rule 1.1: a fold on open entry %0d with 31 live must be dropped beside a retire", k + 5'd1));
+
+    // A record accepted in the cycle before the fold moves the head in
+    // time, so the fold opens the next entry
+    k = model.alloc;
+    open_history = model.history;
+    folded = fold(open_history, TARGET_B);
+    retire_oldest();
+    redirect_to(k, 1'b1, TARGET_B);
+    check_retired_beside("the first fold");
+    redirect_to(k + 5'd1, 1'b1, TARGET_C);
+    probe(fold(folded, TARGET_C), k + 5'd2,
+          $sformatf("checkpoint rule 1.1: with the head freed in the cycle before, a fold on entry %0d must open entry %0d",
+                    k + 5'd1, k + 5'd2));
+    redirect_to(k + 5'd1, 1'b0, '0);
+    probe(folded, k + 5'd1, $sformatf("checkpoint rule 1.1: folds must leave entry %0d unchanged", k + 5'd1));
+    quiet();
+    check_register(10'h002);
+    read_check(10'h029, data);
+    if (data - full_before != dropped)
+      fail($sformatf("checkpoint rule 1.1: CKPT_FULL rose by %0d, expected %0d for the dropped folds",
+                     data - full_before, dropped));
+    free_checkpoints();
+    quiet();
+
+    // 40 lookups with nothing retired, which stop hitting at 30 live
     for (int i = 0; i < 40; i++) begin
       present(pcs[i % 3]);
       tick();
       if (response_now) kept.push_back('{lookup_pc_of[response_now_sequence], program_target(lookup_pc_of[response_now_sequence]), response_now_value.meta});
     end
     ticks(6);
-    if (model.live() != 31) fail($sformatf("bench: %0d live entries", model.live()));
+    if (model.live() != 30) fail($sformatf("bench: %0d live entries", model.live()));
     quiet();
     check_register(10'h002);
     check_register(10'h029);
 
+    // Branch X holds the open entry and a younger indirect branch Y holds it
+    // too. Y folds first, then X restores the history from before the fold.
+    k = model.alloc;
+    open_history = model.history;
+    redirect_to(k, 1'b1, TARGET_C);
+    probe(fold(open_history, TARGET_C), k + 5'd1,
+          $sformatf("checkpoint rule 1.1: a fold on open entry %0d with 30 live must open entry %0d", k, k + 5'd1));
+    redirect_to(k, 1'b0, '0);
+    probe(open_history, k,
+          $sformatf("checkpoint rule 1.1: X's restore of entry %0d must give the history from before Y's fold", k));
+    quiet();
+    check_register(10'h002);
+
     // Retires move the head, out-of-range records leave it
     for (int i = 0; i < 5; i++) retire(kept[i].pc, kept[i].target, kept[i].meta);
     drain();
@@ -1463,8 +1589,8 @@
     quiet();
     check_register(10'h002);
 
-    // Redirect with fold to the open entry of a full file keeps it open
-    if (model.live() != 31) fail($sformatf("bench: %0d live entries before the full-file redirect", model.live()));
+    // Fold on the open entry with 30 live opens the next one
+    if (model.live() != 30) fail($sformatf("bench: %0d live entries before the fold on the open entry", model.live()));
     next_redirect = 1'b1;
     next_redirect_ckpt = model.alloc;
     next_redirect_fold = 1'b1;
