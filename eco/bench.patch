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
@@ -178,6 +178,18 @@
   response_t   response_before_value;
   longint      last_redirect_cycle = -100;
 
+  // Directed checks of single responses, by lookup serial number
+  typedef struct {
+    bit        check_history;
+    bit [39:0] history;
+    bit        check_hit;
+    bit        hit;
+    bit [4:0]  ckpt;
+    string     rule;
+  } watch_t;
+
+  watch_t      watched [int];
+
   // Figures
   longint      stall_cycles = 0;
   bit          count_stalls = 1'b0;
@@ -364,6 +376,27 @@
                     $isunknown(lu_rsp_ckpt) || $isunknown(lu_rsp_meta)))
       fail("response outputs unknown while lu_rsp_valid is high");
     if (model.response_overdue()) fail("a response is overdue");
+
+    // Made ahead of the model check, so that a failure names its rule
+    if (model.response_due() && watched.exists(model.in_flight[0].serial)) begin
+      int        number = model.in_flight[0].serial;
+      watch_t    w = watched[number];
+      bit [47:0] pc = lookup_pc_of[number];
+      bit [9:0]  index = gtc_index(pc, w.history);
+      bit [11:0] tag = gtc_tag(pc, w.history);
+      watched.delete(number);
+      if (!r.valid)
+        fail($sformatf("%s: no response for pc %h", w.rule, pc));
+      else if (w.check_history && (r.meta.gtc_index != index || r.meta.gtc_tag != tag || r.ckpt != w.ckpt))
+        fail($sformatf("%s: pc %h has gtc index/tag %h/%h and checkpoint %0d, expected %h/%h and %0d",
+                       w.rule, pc, r.meta.gtc_index, r.meta.gtc_tag, r.ckpt, index, tag, w.ckpt));
+      else if (w.check_hit && (r.hit != w.hit || r.ckpt != w.ckpt))
+        fail($sformatf("%s: pc %h has lu_rsp_hit %b and lu_rsp_ckpt %0d, expected %b and %0d",
+                       w.rule, pc, r.hit, r.ckpt, w.hit, w.ckpt));
+      else if (w.check_history && r.hit)
+        fail($sformatf("bench: probe lookup of pc %h hit", pc));
+    end
+
     problem = model.check_response(r, serial);
     if (problem != "") fail(problem);
     response_before = response_now;
@@ -855,6 +888,105 @@
     quiet();
   endtask
 
+  // The lookup accepted in the last cycle must hash with history and see
+  // entry ckpt open
+  function automatic void watch_history(bit [39:0] history, bit [4:0] ckpt, string rule);
+    watched[last_sequence] = '{check_history: 1'b1, history: history, check_hit: 1'b0, hit: 1'b0, ckpt: ckpt, rule: rule};
+  endfunction
+
+  function automatic void watch_hit(bit hit, bit [4:0] ckpt, string rule);
+    watched[last_sequence] = '{check_history: 1'b0, history: '0, check_hit: 1'b1, hit: hit, ckpt: ckpt, rule: rule};
+  endfunction
+
+  task automatic watches_answered();
+    if (watched.num() != 0) fail("bench: a watched lookup returned no response");
+  endtask
+
+  // Probe lookups use PC_X, which must miss so that the history stays
+  task automatic probe(bit [39:0] history, bit [4:0] ckpt, string rule);
+    present(PC_X);
+    tick();
+    watch_history(history, ckpt, rule);
+    ticks(6);
+    watches_answered();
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
+  // Lookups of PC_A and PC_B in consecutive cycles from a quiet window. A
+  // must hit and take the open entry k, and B's response must be hit_b. Returns
+  // with B's response on the pins and the history after A's hit.
+  task automatic hit_pair(bit hit_b, string rule, output bit [4:0] k, output bit [39:0] after_a);
+    bit [39:0] history_before = model.history;
+    int        first;
+    k = model.alloc;
+    present(PC_A);
+    tick();
+    first = last_sequence;
+    watch_hit(1'b1, k, $sformatf("%s (PC_A)", rule));
+    present(PC_B);
+    tick();
+    watch_hit(hit_b, k + 5'd1, $sformatf("%s (PC_B)", rule));
+    ticks(5);
+    if (!responses.exists(first) || !response_now || response_now_sequence != first + 1)
+      fail("bench: PC_B's response is not on the pins");
+    after_a = fold(history_before, responses[first].target);
+  endtask
+
+  // Counter and STATUS reads in a quiet window, where they are exact. The
+  // exact check comes ahead of the model's, so that a failure names its rule.
+  task automatic read_count(counter_t which, output bit [31:0] data);
+    read_check(10'h020 + 10'(which), data);
+  endtask
+
+  task automatic read_exact(bit [9:0] address, output bit [31:0] data);
+    cfg_read(address, data);
+    if (cfg_aborted) fail($sformatf("read of %h aborted", address));
+  endtask
+
+  task automatic expect_count(counter_t which, inout bit [31:0] count, input int steps, input string rule);
+    bit [9:0]  address = 10'h020 + 10'(which);
+    bit [31:0] data;
+    string     problem;
+    read_exact(address, data);
+    if (data - count != steps)
+      fail($sformatf("%s: %s rose by %0d, expected %0d", rule, which.name(), data - count, steps));
+    problem = model.register_problem(address, data, 1'b0);
+    if (problem != "") fail(problem);
+    count = data;
+  endtask
+
+  task automatic expect_pointers(bit [4:0] head, bit [4:0] alloc, string rule);
+    bit [31:0] data;
+    string     problem;
+    read_exact(10'h002, data);
+    if (data[12:8] != head || data[20:16] != alloc)
+      fail($sformatf("%s: STATUS shows head %0d alloc %0d, expected %0d and %0d", rule, data[12:8], data[20:16], head, alloc));
+    problem = model.register_problem(10'h002, data, 1'b0);
+    if (problem != "") fail(problem);
+  endtask
+
   // Lookups every cycle, cycling through pcs
   task automatic stream(bit [47:0] pcs [$], int count);
     for (int i = 0; i < count; i++) begin
@@ -895,6 +1027,12 @@
     bit [4:0]  k;
     response_t r;
     bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};
+    bit [47:0] first_target = 48'h0000_7777_1230;
+    bit [39:0] entry;
+    bit [39:0] folded;
+    bit [39:0] history_before;
+    bit [31:0] redirect_count;
+    int        first;
 
     start_up();
     train_three();
@@ -953,6 +1091,33 @@
     quiet();
     free_checkpoints();
 
+    // Folds in consecutive cycles, the second on the entry that the first
+    // opened. That entry still holds the history of an older hit, and the
+    // second fold must start from the history that the first left.
+    quiet();
+    k = model.alloc;
+    entry = model.history;
+    first = model.next_sequence;
+    stream(pcs, 6);
+    ticks(6);
+    for (int i = 0; i < 6; i++) begin
+      if (!responses.exists(first + i) || !responses[first + i].hit || responses[first + i].ckpt != k + 5'(i))
+        fail($sformatf("bench: stream lookup %0d did not hit on entry %0d", i, k + 5'(i)));
+      if (i < 2) entry = fold(entry, responses[first + i].target);
+    end
+    if (target_hash(first_target) == target_hash(responses[first + 2].target)) fail("bench: fold targets share a hash");
+    folded = fold(entry, first_target);
+    redirect_to(k + 5'd2, 1'b1, first_target);
+    redirect_to(k + 5'd3, 1'b1, TARGET_A);
+    probe(fold(folded, TARGET_A), k + 5'd4,
+          $sformatf("redirect rule: a fold on entry %0d opened by the fold before must use the folded history", k + 5'd3));
+    redirect_to(k + 5'd3, 1'b0, '0);
+    probe(folded, k + 5'd3, $sformatf("redirect rule: entry %0d must hold the history of the fold that opened it", k + 5'd3));
+    redirect_to(k + 5'd2, 1'b0, '0);
+    probe(entry, k + 5'd2, $sformatf("redirect rule: folds must leave entry %0d unchanged", k + 5'd2));
+    quiet();
+    free_checkpoints();
+
     // Redirect beside a hit response: the hit acts first, so the redirect may
     // name the entry that it took and the one it opened
     present(PC_A);
@@ -1044,6 +1209,34 @@
     end
 
     check_counters();
+
+    // Redirects to entry 0 right after a clk-domain reset. A hit leaves a
+    // nonzero history stored in entry 0 first, which the reset must hide.
+    quiet();
+    for (int guard = 0; ; guard++) begin
+      if (guard > 40) fail("bench: no hit took entry 0 with a nonzero history");
+      if (model.live() > 20) begin
+        quiet();
+        free_checkpoints();
+        quiet();
+      end
+      history_before = model.history;
+      lookup_wait(PC_A, r);
+      if (r.hit && r.ckpt == 5'd0 && history_before != 0) break;
+    end
+    quiet();
+    reset_clk_domain();
+    redirect_to(5'd0, 1'b0, '0);
+    probe('0, 5'd0, "reset rule: entry 0 must be open with history 0 in the first cycle of ready");
+    redirect_to(5'd0, 1'b1, TARGET_A);
+    probe(fold('0, TARGET_A), 5'd1, "reset rule: a fold on open entry 0 after the reset must start from history 0");
+    redirect_to(5'd0, 1'b0, '0);
+    probe('0, 5'd0, "reset rule: entry 0 must keep history 0 after the fold");
+    quiet();
+    expect_pointers(5'd0, 5'd0, "reset rule: pointers after the redirects to entry 0");
+    redirect_count = 0;
+    expect_count(REDIRECTS, redirect_count, 3, "reset rule: redirects to entry 0 after the reset");
+    check_counters();
     $display("FIGURE redirect_restore_cycles %0d", worst);
   endtask
 
@@ -1070,6 +1263,14 @@
 
   task automatic test_cancel();
     bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C, PC_A};
+    bit [4:0]  k;
+    bit [4:0]  head;
+    bit [39:0] history_before;
+    bit [39:0] after_a;
+    bit [39:0] after_b;
+    bit [31:0] cancel_count;
+    bit [31:0] redirect_count;
+    bit [31:0] stale_count;
 
     start_up();
     train_three();
@@ -1140,6 +1341,40 @@
     quiet();
     check_counters();
     check_register(10'h002);
+
+    // Each case below has PC_A hit, then cancels with PC_B's hit on the pins
+    free_checkpoints();
+    quiet();
+    read_count(CANCELS, cancel_count);
+    read_count(REDIRECTS, redirect_count);
+    read_count(STALE_REDIRECTS, stale_count);
+
+    // Valid redirect beside the cancel, to A's entry. It acts alone, so the
+    // allocation pointer goes back to A's entry and not to B's.
+    head = model.head;
+    history_before = model.history;
+    hit_pair(1'b1, "cancel rule: redirect beside a cancel", k, after_a);
+    next_cancel = 1'b1;
+    redirect_to(k, 1'b0, '0);
+    probe(history_before, k, $sformatf("cancel rule: a redirect to entry %0d beside a cancel must act alone", k));
+    quiet();
+    expect_pointers(head, k, "cancel rule: pointers after a redirect beside a cancel");
+    expect_count(CANCELS, cancel_count, 1, "cancel rule: a cancel beside a redirect");
+    expect_count(REDIRECTS, redirect_count, 1, "cancel rule: a redirect beside a cancel");
+
+    // Stale redirect beside the cancel. It restores nothing and drops the
+    // cancel's restore, so B's hit stands.
+    hit_pair(1'b1, "cancel rule: stale redirect beside a cancel", k, after_a);
+    after_b = fold(after_a, response_now_value.target);
+    next_cancel = 1'b1;
+    redirect_to(k + 5'd6, 1'b0, '0);
+    probe(after_b, k + 5'd2, "cancel rule: a stale redirect beside a cancel must drop the cancel's restore");
+    quiet();
+    expect_pointers(head, k + 5'd2, "cancel rule: pointers after a stale redirect beside a cancel");
+    expect_count(CANCELS, cancel_count, 1, "cancel rule: a cancel beside a stale redirect");
+    expect_count(STALE_REDIRECTS, stale_count, 1, "cancel rule: a stale redirect beside a cancel");
+    expect_count(REDIRECTS, redirect_count, 0, "cancel rule: a stale redirect beside a cancel");
+    check_counters();
   endtask
 
   // ----------------------------------------------------------------------------
@@ -1434,23 +1669,148 @@
   task automatic test_checkpoints();
     record_t   kept [$];
     bit [31:0] data;
+    bit [31:0] full_before;
     bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};
+    bit [4:0]  k;
+    bit [39:0] open_history;
+    bit [39:0] folded;
+    bit [39:0] after_a;
+    bit [31:0] cancel_count;
+    int        dropped = 0;
 
     start_up();
     train_three();
+    read_check(10'h029, full_before);
+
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
+    // Full file beside a cancel. A's hit makes 30 live, so B's would-be hit
+    // is answered as a miss with the cancel that follows A. The miss still
+    // counts in CKPT_FULL, and the cancel restores nothing.
+    stream(pcs, 29);
+    ticks(6);
+    if (model.live() != 29) fail($sformatf("bench: %0d live entries after the fill", model.live()));
+    quiet();
+    read_count(CKPT_FULL, full_before);
+    read_count(CANCELS, cancel_count);
+    hit_pair(1'b0, "checkpoint rule 1.1: hit limit beside a cancel", k, after_a);
+    if (!response_now_value.meta.gtc_hit && !response_now_value.meta.ltc_hit) fail("bench: PC_B has no provider");
+    next_cancel = 1'b1;
+    present(PC_X);
+    tick();
+    watch_history(after_a, k + 5'd1, "checkpoint rule 1.1: a cancel of the miss at the hit limit must restore nothing");
+    ticks(6);
+    watches_answered();
+    quiet();
+    expect_count(CKPT_FULL, full_before, 1, "checkpoint rule 1.1: a miss at the hit limit discarded by a cancel");
+    expect_count(CANCELS, cancel_count, 1, "checkpoint rule 1.1: a cancel beside a miss at the hit limit");
+
+    // Hit limit against a record of the head entry. Accepted two cycles
+    // before the response, the record frees the entry in time for a hit.
+    // Accepted one cycle before, it does not, and the response after it hits.
+    if (model.live() != 30) fail($sformatf("bench: %0d live entries before the hit limit cases", model.live()));
+    k = model.alloc;
+    present(PC_A);
+    tick();
+    watch_hit(1'b1, k, "checkpoint rule 1.1: with the head freed by a record accepted in cycle r-2, the response in r must hit");
+    ticks(3);
+    retire_oldest();
+    tick();
+    check_retired_beside("cycle r-2");
+    tick();
+    watches_answered();
+    present(PC_B);
+    tick();
+    watch_hit(1'b0, k + 5'd1, "checkpoint rule 1.1: a record accepted in cycle r-1 must not free an entry for the response in r");
+    present(PC_C);
+    tick();
+    watch_hit(1'b1, k + 5'd1, "checkpoint rule 1.1: a record accepted in cycle r-1 must free an entry for the response in r+1");
+    ticks(3);
+    retire_oldest();
+    tick();
+    check_retired_beside("cycle r-1");
+    tick();
+    watches_answered();
+    quiet();
+    expect_count(CKPT_FULL, full_before, 1, "checkpoint rule 1.1: a miss at the hit limit beside a record accepted in cycle r-1");
+    free_checkpoints();
+    quiet();
 
-    // 40 hits with nothing retired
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
@@ -1463,8 +1823,8 @@
     quiet();
     check_register(10'h002);
 
-    // Redirect with fold to the open entry of a full file keeps it open
-    if (model.live() != 31) fail($sformatf("bench: %0d live entries before the full-file redirect", model.live()));
+    // Fold on the open entry with 30 live opens the next one
+    if (model.live() != 30) fail($sformatf("bench: %0d live entries before the fold on the open entry", model.live()));
     next_redirect = 1'b1;
     next_redirect_ckpt = model.alloc;
     next_redirect_fold = 1'b1;
