# Release 2.1 model and testbench change, on top of eco/bench.patch: the
# global-only bit of CONTROL (interface specification, section 3.6).
--- a/model/itp_model.sv
+++ b/model/itp_model.sv
@@ -231,6 +231,14 @@
     bit        training_enable;
     bit        hash_select;
 
+    // Global only, with the window of a write in progress
+    bit        global_only;
+    bit        global_only_next;
+    bit        global_only_window;
+    bit        global_only_bound;
+    bit        global_only_switched;
+    longint    global_only_from;
+
     bit [39:0] history;
     bit [39:0] file [32];
     bit [4:0]  head;
@@ -282,6 +290,8 @@
       lookup_enable = 1'b1;
       training_enable = 1'b1;
       hash_select = 1'b0;
+      global_only = 1'b0;
+      global_only_window = 1'b0;
       history = '0;
       foreach (file[i]) file[i] = '0;
       head = '0;
@@ -399,7 +409,44 @@
     // --------------------------------------------------------------------------
 
     function bit [31:0] control_value();
-      return {29'h0, hash_select, training_enable, lookup_enable};
+      return {28'h0, global_only, hash_select, training_enable, lookup_enable};
+    endfunction
+
+    // --------------------------------------------------------------------------
+    // Global-only writes
+    // --------------------------------------------------------------------------
+
+    // The request of a write of value has risen. Responses from here on may
+    // follow either value.
+    function void global_only_request(bit value);
+      if (global_only_window || value == global_only) return;
+      global_only_next = value;
+      global_only_window = 1'b1;
+      global_only_bound = 1'b0;
+      global_only_switched = 1'b0;
+    endfunction
+
+    // Lookups accepted from cycle first on must use the written value
+    function void global_only_bind(longint first);
+      if (!global_only_window || global_only_bound) return;
+      global_only_bound = 1'b1;
+      global_only_from = first;
+    endfunction
+
+    // A write cut by cfg_rst_n was performed once or dropped, which a read of
+    // CONTROL tells. Its value binds lookups from the next cycle on.
+    function void global_only_resolve(bit value);
+      if (!global_only_window || global_only_bound) return;
+      if (value == global_only) global_only_window = 1'b0;
+      else global_only_bind(cycle);
+    endfunction
+
+    function void global_only_settle();
+      if (global_only_window && global_only_bound &&
+          (in_flight.size() == 0 || in_flight[0].accepted >= global_only_from)) begin
+        global_only = global_only_next;
+        global_only_window = 1'b0;
+      end
     endfunction
 
     // The clk side performs an access at some cycle between the request and
@@ -427,7 +474,11 @@
     function string register_problem(bit [9:0] address, bit [31:0] data, bit bist_mode);
       case (address) inside
         10'h000: if (data != ID_VALUE) return $sformatf("ID reads %h", data);
-        10'h001: if (data[2:0] != control_value()[2:0]) return $sformatf("CONTROL reads %h, expected %h", data, control_value());
+        10'h001: begin
+          bit [31:0] expected = control_value();
+          if (global_only_window && data[3] == global_only_next) expected[3] = global_only_next;
+          if (data[3:0] != expected[3:0]) return $sformatf("CONTROL reads %h, expected %h", data, expected);
+        end
         10'h002: begin
           bit found = 1'b0;
           if (data[0] !== 1'b0) return $sformatf("STATUS %h shows the clear busy", data);
@@ -484,12 +535,19 @@
       bit [13:0] choice_index;
       bit        full;
       bit        full_possible;
-      bit        provider_exists;
       bit        matched;
+      bit        values [$];
+      string     problems [$];
+      bit        fitting [$];
+      bit        full_count_any, full_count_all;
+      bit        chooser_fits [2];
+      bit        chooser_any [2];
+      bit        chooser_all [2];
       bit        gtc_parity_any, gtc_parity_all, gtc_displaced_any, gtc_displaced_all;
       bit        lht_parity_any, lht_parity_all, lht_displaced_any, lht_displaced_all;
       bit        ltc_parity_any, ltc_parity_all, ltc_displaced_any, ltc_displaced_all;
       bit        chooser_displaced_any, chooser_displaced_all;
+      bit        displaced_any, displaced_all;
 
       response_taken = 1'b0;
       serial = -1;
@@ -575,7 +633,7 @@
                          lookup.pc, r.meta.ltc_index, r.meta.ltc_tag, r.meta.ltc_hit, r.meta.ltc_target_hash, r.hit, r.provider, r.target,
                          current(LTC, r.meta.ltc_index));
 
-      // Chooser
+      // Chooser, by the provider that each counter picks
       options.delete();
       readable(CHOOSER, choice_index[8:0], cycle, words);
       foreach (words[i]) begin
@@ -585,46 +643,95 @@
         options.push_back(candidate);
       end
       if (displaceable(CHOOSER, choice_index[1:0], cycle)) options.push_back('{displaced: 1, default: 0});
-      chooser_displaced_all = 1'b1; chooser_displaced_any = 1'b0;
-      matched = 1'b0;
+      chooser_fits = '{1'b0, 1'b0};
+      chooser_any = '{1'b0, 1'b0};
+      chooser_all = '{1'b1, 1'b1};
       foreach (options[i]) begin
-        if (r.hit && r.meta.gtc_hit && r.meta.ltc_hit && r.provider != options[i].hit) continue;
-        matched = 1'b1;
-        chooser_displaced_any |= options[i].displaced; chooser_displaced_all &= options[i].displaced;
+        chooser_fits[options[i].hit] = 1'b1;
+        chooser_any[options[i].hit] |= options[i].displaced;
+        chooser_all[options[i].hit] &= options[i].displaced;
       end
-      if (!matched)
-        return $sformatf("pc %h: both caches hit and provider %b matches no chooser counter at %h (current row %h)",
-                         lookup.pc, r.provider, choice_index, current(CHOOSER, choice_index[8:0]));
 
-      // Response. The head move of a record accepted in the previous cycle
-      // may or may not count yet.
-      provider_exists = r.meta.gtc_hit || r.meta.ltc_hit;
+      // Global-only values that the response may follow
+      values.delete();
+      if (!global_only_window) values.push_back(global_only);
+      else if (global_only_switched || global_only_bound && lookup.accepted >= global_only_from) values.push_back(global_only_next);
+      else values = '{global_only, global_only_next};
+
+      // Response under each value. The head move of a record accepted in the
+      // previous cycle may or may not count yet.
       full = live() >= 30 && 5'(alloc - head_lagged) >= 30;
       full_possible = live() >= 30 || 5'(alloc - head_lagged) >= 30;
-      if (r.hit && !(provider_exists && !full) || !r.hit && provider_exists && !full_possible)
-        return $sformatf("pc %h: hit %b, expected %b (gtc %b ltc %b, %0d live)", lookup.pc, r.hit,
-                         provider_exists && !full, r.meta.gtc_hit, r.meta.ltc_hit, live());
-      if (r.hit && !(r.meta.gtc_hit && r.meta.ltc_hit) && r.provider != r.meta.ltc_hit)
-        return $sformatf("pc %h: provider %b with gtc hit %b ltc hit %b", lookup.pc, r.provider, r.meta.gtc_hit, r.meta.ltc_hit);
-      if (!r.hit && (r.target != 0 || r.provider != 0))
-        return $sformatf("pc %h: miss with target %h provider %b", lookup.pc, r.target, r.provider);
-      if (r.meta.ckpt_taken != r.hit)
-        return $sformatf("pc %h: meta ckpt_taken %b with hit %b", lookup.pc, r.meta.ckpt_taken, r.hit);
+      matched = 1'b0;
+      full_count_any = 1'b0; full_count_all = 1'b1;
+      chooser_displaced_any = 1'b0; chooser_displaced_all = 1'b1;
+      problems.delete();
+      fitting.delete();
+      foreach (values[v]) begin
+        bit    both = r.meta.gtc_hit && r.meta.ltc_hit && !values[v];
+        bit    provider_exists = r.meta.gtc_hit || r.meta.ltc_hit && !values[v];
+        string problem = response_problem(r, values[v], provider_exists, full, full_possible, chooser_fits);
+        problems.push_back(problem);
+        if (problem != "") continue;
+        matched = 1'b1;
+        fitting.push_back(values[v]);
+        full_count_any |= provider_exists && !r.hit;
+        full_count_all &= provider_exists && !r.hit;
+        if (r.hit && both) begin
+          chooser_displaced_any |= chooser_any[r.provider];
+          chooser_displaced_all &= chooser_all[r.provider];
+        end else begin
+          chooser_displaced_any |= chooser_any[0] || chooser_any[1];
+          chooser_displaced_all &= chooser_all[0] && chooser_all[1];
+        end
+      end
+      if (!matched) begin
+        if (values.size() == 1 && global_only_window)
+          return $sformatf("pc %h accepted in cycle %0d: %s (global-only order rule: a lookup accepted after the acknowledge of the write, or after a response that used the new value, must use the new value %b)",
+                           lookup.pc, lookup.accepted, problems[0], values[0]);
+        if (values.size() == 1) return $sformatf("pc %h: %s (global only %b)", lookup.pc, problems[0], values[0]);
+        return $sformatf("pc %h accepted in cycle %0d: response fits neither global-only value during a write (with %b: %s; with %b: %s)",
+                         lookup.pc, lookup.accepted, values[0], problems[0], values[1], problems[1]);
+      end
+
+      // Once a response has used the new value, every later one must
+      if (global_only_window && fitting.size() == 1 && fitting[0] == global_only_next) global_only_switched = 1'b1;
 
       // Counters of responses
       if (r.hit && !r.provider) count(GLOBAL_HITS);
       if (r.hit && r.provider) count(LOCAL_HITS);
-      if (provider_exists && !r.hit) count(CKPT_FULL);
+      count(CKPT_FULL, full_count_all, full_count_any);
       count(PARITY_ERRORS, gtc_parity_all || lht_parity_all || ltc_parity_all,
             gtc_parity_any || lht_parity_any || ltc_parity_any);
-      count(DISPLACED, gtc_displaced_all || lht_displaced_all || ltc_displaced_all || chooser_displaced_all,
-            gtc_displaced_any || lht_displaced_any || ltc_displaced_any || chooser_displaced_any);
+      displaced_all = gtc_displaced_all || lht_displaced_all || ltc_displaced_all || chooser_displaced_all;
+      displaced_any = gtc_displaced_any || lht_displaced_any || ltc_displaced_any || chooser_displaced_any;
+      count(DISPLACED, displaced_all, displaced_any);
 
       response_taken = r.hit;
       response_target = r.target;
       return "";
     endfunction
 
+    // Empty string when the response fits the tables' answers under one value
+    // of the global-only bit
+    function string response_problem(response_t r, bit only_global, bit provider_exists, bit full, bit full_possible,
+                                     bit chooser_fits [2]);
+      if (r.hit && !(provider_exists && !full) || !r.hit && provider_exists && !full_possible)
+        return $sformatf("hit %b, expected %b (gtc %b ltc %b, %0d live)", r.hit, provider_exists && !full,
+                         r.meta.gtc_hit, r.meta.ltc_hit, live());
+      if (r.hit && only_global && r.provider)
+        return $sformatf("provider local with global only set (gtc %b ltc %b)", r.meta.gtc_hit, r.meta.ltc_hit);
+      if (r.hit && !only_global && !(r.meta.gtc_hit && r.meta.ltc_hit) && r.provider != r.meta.ltc_hit)
+        return $sformatf("provider %b with gtc hit %b ltc hit %b", r.provider, r.meta.gtc_hit, r.meta.ltc_hit);
+      if (r.hit && !only_global && r.meta.gtc_hit && r.meta.ltc_hit && !chooser_fits[r.provider])
+        return $sformatf("both caches hit and provider %b matches no chooser counter at %h", r.provider, r.meta.chooser_index);
+      if (!r.hit && (r.target != 0 || r.provider != 0))
+        return $sformatf("miss with target %h provider %b", r.target, r.provider);
+      if (r.meta.ckpt_taken != r.hit)
+        return $sformatf("meta ckpt_taken %b with hit %b", r.meta.ckpt_taken, r.hit);
+      return "";
+    endfunction
+
     // --------------------------------------------------------------------------
     // End of a cycle
     // --------------------------------------------------------------------------
@@ -638,6 +745,7 @@
 
       head_ring[cycle % 1024] = head;
       alloc_ring[cycle % 1024] = alloc;
+      global_only_settle();
 
       // Response of this cycle
       if (response_taken) begin
@@ -735,6 +843,7 @@
       r.meta.ltc_hit = local_read.hit;
       r.meta.gtc_target_hash = global_read.hit ? target_hash(global_read.target) : 8'h00;
       r.meta.ltc_target_hash = local_read.hit ? target_hash(local_read.target) : 8'h00;
+      if (global_only) local_read.hit = 1'b0;
       r.hit = global_read.hit || local_read.hit;
       r.provider = local_read.hit && (!global_read.hit || counter[1]);
       r.target = r.provider ? local_read.target : global_read.target;
--- a/tb/itp_tb.sv
+++ b/tb/itp_tb.sv
@@ -190,6 +190,15 @@
 
   watch_t      watched [int];
 
+  // Edges that bound the global-only window of a CONTROL write
+  realtime     posedge_time = 0;
+  realtime     control_request_time = 0;
+  realtime     control_ack_time = 0;
+  bit          control_request_pending = 1'b0;
+  bit          control_request_value = 1'b0;
+  bit          control_write_open = 1'b0;
+  bit          control_ack_pending = 1'b0;
+
   // Figures
   longint      stall_cycles = 0;
   bit          count_stalls = 1'b0;
@@ -397,6 +406,10 @@
         fail($sformatf("bench: probe lookup of pc %h hit", pc));
     end
 
+    if (control_request_pending && control_request_time <= posedge_time) begin
+      model.global_only_request(control_request_value);
+      control_request_pending = 1'b0;
+    end
     problem = model.check_response(r, serial);
     if (problem != "") fail(problem);
     response_before = response_now;
@@ -466,9 +479,49 @@
   int          cfg_wait = 0;
   int          cfg_step = 0;
   int          cfg_reset_edges = 0;
+  bit          cfg_raise_in_reset = 1'b0;
 
   wire cfg_master_clk = test_mode ? clk : cfg_clk;
 
+  // A lookup sampled at the first clk edge after the edge that raised
+  // cfg_ack is the first one bound to the new value. Edges at the same
+  // instant are not after it, whichever process runs first.
+  always @(posedge clk) begin
+    posedge_time = $realtime;
+    if (control_ack_pending && $realtime > control_ack_time) begin
+      model.global_only_bind(model.cycle - 1);
+      control_ack_pending = 1'b0;
+    end
+  end
+
+  always @(posedge cfg_ack) begin
+    if (control_write_open) begin
+      control_ack_time = $realtime;
+      control_ack_pending = 1'b1;
+      control_write_open = 1'b0;
+    end
+  end
+
+  task automatic cfg_raise();
+    if (cfg_ack !== 1'b0) fail("cfg_ack high before a request");
+    cfg_req <= 1'b1;
+    cfg_we <= cfg_write_access;
+    cfg_addr <= cfg_address;
+    cfg_wdata <= cfg_write_data;
+    cfg_start_cycle = model.cycle;
+    model.access_start();
+    if (cfg_write_access && cfg_address >= 10'h020 && cfg_address <= 10'h02A) model.clear_start(cfg_address - 10'h020);
+    if (cfg_write_access && cfg_address == 10'h001) begin
+      control_request_time = $realtime;
+      control_request_value = cfg_write_data[3];
+      control_request_pending = 1'b1;
+      control_write_open = 1'b1;
+    end
+    cfg_wait = 0;
+    cfg_step = 1;
+    cfg_state = 1;
+  endtask
+
   always @(negedge cfg_master_clk) begin
     if (cfg_rst_n !== 1'b1) begin
       // Checked from the second falling edge, after one rising edge of
@@ -476,31 +529,26 @@
       cfg_reset_edges++;
       if (cfg_reset_check && cfg_reset_edges >= 2 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
         fail($sformatf("cfg_ack %b cfg_rdata %h during the control-port reset", cfg_ack, cfg_rdata));
-      cfg_req <= 1'b0;
-      if (cfg_state != 0) begin
-        cfg_aborted = 1'b1;
-        cfg_done = 1'b1;
-        cfg_go = 1'b0;
+      // A request raised in the reset is held for the first cycle in which
+      // the port accepts requests.
+      if (!(cfg_state == 1 && cfg_raise_in_reset)) begin
+        cfg_req <= 1'b0;
+        if (cfg_state != 0) begin
+          cfg_aborted = 1'b1;
+          cfg_done = 1'b1;
+          cfg_go = 1'b0;
+          control_write_open = 1'b0;
+        end
+        cfg_state = 0;
+        if (cfg_raise_in_reset && cfg_go && !cfg_done) cfg_raise();
       end
-      cfg_state = 0;
     end else begin
       cfg_reset_edges = 0;
       case (cfg_state)
-        0: if (cfg_go && !cfg_done) begin
-          if (cfg_ack !== 1'b0) fail("cfg_ack high before a request");
-          cfg_req <= 1'b1;
-          cfg_we <= cfg_write_access;
-          cfg_addr <= cfg_address;
-          cfg_wdata <= cfg_write_data;
-          cfg_start_cycle = model.cycle;
-          model.access_start();
-          if (cfg_write_access && cfg_address >= 10'h020 && cfg_address <= 10'h02A) model.clear_start(cfg_address - 10'h020);
-          cfg_wait = 0;
-          cfg_step = 1;
-          cfg_state = 1;
-        end
+        0: if (cfg_go && !cfg_done) cfg_raise();
         1: begin
           if (cfg_ack === 1'b1) begin
+            cfg_raise_in_reset = 1'b0;
             cfg_read_data = cfg_rdata;
             cfg_end_cycle = model.cycle;
             model.access_end();
@@ -604,6 +652,9 @@
     model.bist_ran = 1'b0;
     phase = IN_RESET;
     model.reset();
+    control_request_pending = 1'b0;
+    control_write_open = 1'b0;
+    control_ack_pending = 1'b0;
     retire_queue.delete();
     records_enqueued = 0;
   endtask
@@ -1876,8 +1927,8 @@
     check_register(10'h006);
 
     // CONTROL
-    for (int value = 0; value < 8; value++) begin
-      cfg_write(10'h001, 32'hffff_fff8 | value);
+    for (int value = 0; value < 16; value++) begin
+      cfg_write(10'h001, 32'hffff_fff0 | value);
       check_register(10'h001);
     end
     cfg_write(10'h001, 32'h3);
@@ -2000,6 +2051,256 @@
     free_checkpoints();
     quiet();
     check_register(10'h002);
+
+    global_only_responses();
+    global_only_full();
+    global_only_order();
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Global only
+  // ----------------------------------------------------------------------------
+
+  localparam bit [47:0] PC_LOCAL_ONLY     = 48'h0000_4100_0510;
+  localparam bit [47:0] PC_GLOBAL_ONLY    = 48'h0000_4200_0a24;
+  localparam bit [47:0] PC_TRAINED        = 48'h0000_4300_0f38;
+  localparam bit [47:0] TARGET_LOCAL_ONLY = 48'h0000_0d0d_0d10;
+  localparam bit [47:0] TARGET_GLOBAL     = 48'h0000_0e0e_0e20;
+  localparam bit [47:0] TARGET_TRAINED_G  = 48'h0000_0f0f_0f30;
+  localparam bit [47:0] TARGET_TRAINED_L  = 48'h0000_0a0b_0c44;
+
+  // Record of TRAINER_PC that writes target into the entry of one cache that
+  // a lookup of pc reads now. It names the head entry, so no checkpoint is
+  // freed.
+  task automatic plant(bit [47:0] pc, table_t which, bit [47:0] target);
+    meta_t meta = model.predict(pc).meta;
+    meta.gtc_hit = 1'b0;
+    meta.ltc_hit = 1'b0;
+    meta.ckpt = model.head;
+    meta.ckpt_taken = 1'b0;
+    if (which == GTC) meta.ltc_index = SCRATCH_LTC;
+    else meta.gtc_index = SCRATCH_GTC;
+    retire(TRAINER_PC, target, meta);
+    drain();
+    quiet();
+  endtask
+
+  task automatic expect_caches(bit [47:0] pc, bit gtc_hit, bit ltc_hit);
+    response_t seen = model.predict(pc);
+    if (seen.meta.gtc_hit != gtc_hit || seen.meta.ltc_hit != ltc_hit)
+      fail($sformatf("bench: pc %h hits gtc %b ltc %b, planted for %b %b", pc, seen.meta.gtc_hit, seen.meta.ltc_hit, gtc_hit, ltc_hit));
+  endtask
+
+  task automatic expect_response(response_t r, bit hit, bit provider, bit [47:0] target, bit gtc_hit, bit ltc_hit,
+                                 bit [4:0] ckpt, string rule);
+    if (r.hit != hit || r.provider != provider || r.target != target || r.meta.ckpt_taken != hit || r.ckpt != ckpt)
+      fail($sformatf("%s: hit %b provider %b target %h ckpt_taken %b checkpoint %0d, expected %b %b %h %b %0d",
+                     rule, r.hit, r.provider, r.target, r.meta.ckpt_taken, r.ckpt, hit, provider, target, hit, ckpt));
+    if (r.meta.gtc_hit != gtc_hit || r.meta.ltc_hit != ltc_hit)
+      fail($sformatf("%s: metadata gtc_hit %b ltc_hit %b, expected %b %b", rule, r.meta.gtc_hit, r.meta.ltc_hit, gtc_hit, ltc_hit));
+  endtask
+
+  // Lookup of pc, then a redirect to its checkpoint that puts the history
+  // and the allocation pointer back
+  task automatic lookup_and_restore(bit [47:0] pc, output response_t r);
+    lookup_wait(pc, r);
+    next_redirect = 1'b1;
+    next_redirect_ckpt = r.ckpt;
+    tick();
+  endtask
+
+  task automatic global_only_responses();
+    response_t r;
+    bit [31:0] global_hits;
+    bit [31:0] local_hits;
+    bit [31:0] full_count;
+    bit [4:0]  open;
+
+    // Caches planted for one pc that only the LTC hits, one that only the
+    // GTC hits and one, trained with the bit clear, that the LTC always hits
+    cfg_write(10'h001, 32'h3);
+    free_checkpoints();
+    quiet();
+    train(PC_TRAINED, TARGET_TRAINED_L, 10);
+    quiet();
+    free_checkpoints();
+    quiet();
+    plant(PC_LOCAL_ONLY, LTC, TARGET_LOCAL_ONLY);
+    expect_caches(PC_LOCAL_ONLY, 1'b0, 1'b1);
+    lookup_wait(PC_LOCAL_ONLY, r);
+    expect_response(r, 1'b1, 1'b1, TARGET_LOCAL_ONLY, 1'b0, 1'b1, r.ckpt, "bench: LTC-only lookup with global only clear");
+    quiet();
+    plant(PC_GLOBAL_ONLY, GTC, TARGET_GLOBAL);
+    expect_caches(PC_GLOBAL_ONLY, 1'b1, 1'b0);
+
+    // LTC-only hit returned as a miss, GTC hit as the response
+    cfg_write(10'h001, 32'hb);
+    check_register(10'h001);
+    read_count(GLOBAL_HITS, global_hits);
+    read_count(LOCAL_HITS, local_hits);
+    read_count(CKPT_FULL, full_count);
+    open = model.alloc;
+    lookup_wait(PC_LOCAL_ONLY, r);
+    expect_response(r, 1'b0, 1'b0, '0, 1'b0, 1'b1, open, "global-only rule: a lookup that only the LTC hits");
+    if (r.meta.ltc_target_hash != target_hash(TARGET_LOCAL_ONLY))
+      fail($sformatf("global-only rule: metadata ltc_target_hash %h, expected %h", r.meta.ltc_target_hash, target_hash(TARGET_LOCAL_ONLY)));
+    lookup_wait(PC_GLOBAL_ONLY, r);
+    expect_response(r, 1'b1, 1'b0, TARGET_GLOBAL, 1'b1, 1'b0, open, "global-only rule: a lookup that only the GTC hits");
+    quiet();
+    expect_pointers(model.head, open + 5'd1, "global-only rule: the LTC-only miss must take no checkpoint");
+    expect_count(GLOBAL_HITS, global_hits, 1, "global-only rule: GTC hit");
+    expect_count(LOCAL_HITS, local_hits, 0, "global-only rule: LTC-only lookup");
+    expect_count(CKPT_FULL, full_count, 0, "global-only rule: LTC-only lookup");
+
+    // Training goes on with the bit set. Both caches hit PC_TRAINED, the GTC
+    // with a wrong target of hysteresis 2, and each record steps the chooser
+    // toward local while the response stays global.
+    cfg_write(10'h001, 32'h3);
+    free_checkpoints();
+    quiet();
+    repeat (4) plant(PC_TRAINED, GTC, TARGET_TRAINED_G);
+    expect_caches(PC_TRAINED, 1'b1, 1'b1);
+    begin
+      bit [63:0] word = model.current(GTC, model.predict(PC_TRAINED).meta.gtc_index);
+      if (word[47:0] != TARGET_TRAINED_G || word[61:60] < 2'd2) fail($sformatf("bench: planted GTC entry of PC_TRAINED is %h", word));
+    end
+    if (target_hash(TARGET_TRAINED_G) == target_hash(TARGET_TRAINED_L)) fail("bench: trained targets share a hash");
+    if (counter_now(PC_TRAINED) != 2'b00) fail($sformatf("bench: chooser of PC_TRAINED at %b before the training", counter_now(PC_TRAINED)));
+    cfg_write(10'h001, 32'hb);
+    for (int round = 0; round < 2; round++) begin
+      lookup_and_restore(PC_TRAINED, r);
+      expect_response(r, 1'b1, 1'b0, TARGET_TRAINED_G, 1'b1, 1'b1, model.alloc,
+                      $sformatf("global-only rule: both caches hit with the chooser at %b", counter_now(PC_TRAINED)));
+      retire(PC_TRAINED, TARGET_TRAINED_L, r.meta);
+      drain();
+      quiet();
+    end
+    if (counter_now(PC_TRAINED) != 2'b11) fail($sformatf("bench: chooser of PC_TRAINED at %b after the training", counter_now(PC_TRAINED)));
+    cfg_write(10'h001, 32'h3);
+    repeat (2) begin
+      lookup_and_restore(PC_TRAINED, r);
+      expect_response(r, 1'b1, 1'b1, TARGET_TRAINED_L, 1'b1, 1'b1, model.alloc,
+                      "global-only rule: a chooser trained with the bit set must pick the LTC once it is clear");
+    end
+    quiet();
+    free_checkpoints();
+    quiet();
+    check_counters();
+  endtask
+
+  // Hits with 30 live entries: an LTC-only lookup is a miss that is not
+  // counted, a GTC hit is a miss that is
+  task automatic global_only_full();
+    response_t r;
+    bit [31:0] global_hits;
+    bit [31:0] full_count;
+    bit [4:0]  open;
+    bit [47:0] pcs [$] = '{PC_LOCAL_ONLY};
+
+    free_checkpoints();
+    quiet();
+    stream(pcs, 30);
+    ticks(6);
+    quiet();
+    if (model.live() != 30) fail($sformatf("bench: %0d live entries after the fill", model.live()));
+    plant(PC_GLOBAL_ONLY, GTC, TARGET_GLOBAL);
+    expect_caches(PC_GLOBAL_ONLY, 1'b1, 1'b0);
+    expect_caches(PC_LOCAL_ONLY, 1'b0, 1'b1);
+    cfg_write(10'h001, 32'hb);
+    read_count(GLOBAL_HITS, global_hits);
+    read_count(CKPT_FULL, full_count);
+    open = model.alloc;
+    lookup_wait(PC_LOCAL_ONLY, r);
+    expect_response(r, 1'b0, 1'b0, '0, 1'b0, 1'b1, open, "global-only rule: an LTC-only lookup with 30 live entries");
+    quiet();
+    expect_count(CKPT_FULL, full_count, 0, "global-only rule: an LTC-only lookup with 30 live entries");
+    lookup_wait(PC_GLOBAL_ONLY, r);
+    expect_response(r, 1'b0, 1'b0, '0, 1'b1, 1'b0, open, "global-only rule: a GTC hit with 30 live entries");
+    quiet();
+    expect_count(CKPT_FULL, full_count, 1, "global-only rule: a GTC hit with 30 live entries");
+    expect_count(GLOBAL_HITS, global_hits, 0, "global-only rule: a GTC hit with 30 live entries");
+    cfg_write(10'h001, 32'h3);
+    lookup_wait(PC_LOCAL_ONLY, r);
+    quiet();
+    expect_count(CKPT_FULL, full_count, 1, "checkpoint rule 1.1: an LTC hit with 30 live entries and global only clear");
+    free_checkpoints();
+    quiet();
+    check_counters();
+  endtask
+
+  // A write of CONTROL that flips the bit, with lookups every cycle from
+  // before its request to after its acknowledge. Every third lookup is an
+  // LTC-only hit, which the two values answer differently. Training is off
+  // and records free the checkpoint file as it fills.
+  task automatic global_only_switch(bit [31:0] control);
+    bit [47:0] pcs [$] = '{PC_LOCAL_ONLY, PC_X, PC_X};
+    bit        value = control[3];
+    int        first = model.next_sequence;
+    int        last;
+    int        old_count = 0;
+    int        new_count = 0;
+    int        hit_count = 0;
+    longint    last_old = -1;
+    longint    first_new = -1;
+    bit [31:0] local_hits;
+    meta_t     meta = '0;
+
+    read_count(LOCAL_HITS, local_hits);
+    meta.gtc_index = 10'h3ff;
+    meta.ltc_index = 10'h3ff;
+    meta.chooser_index = 14'h3fff;
+    for (int i = 0; i < 24 || cfg_go || i % 3 != 0; i++) begin
+      if (i == 12) cfg_start(1'b1, 10'h001, control);
+      if (i % 12 == 0) begin
+        meta.ckpt = model.alloc;
+        retire(48'h0000_7fff_fffc, 48'h0000_7fff_0000, meta);
+      end
+      present(pcs[i % 3]);
+      tick();
+      if (i > 2000) fail("bench: the CONTROL write never finished");
+    end
+    stream(pcs, 12);
+    last = last_sequence;
+    ticks(6);
+    drain();
+    quiet();
+    if (cfg_aborted) fail("bench: the CONTROL write was aborted");
+    model.lookup_enable = control[0];
+    model.training_enable = control[1];
+    model.hash_select = control[2];
+
+    // Responses of LTC-only lookups as seen
+    for (int s = first; s <= last; s++) begin
+      if (lookup_pc_of[s] != PC_LOCAL_ONLY) continue;
+      if (!responses.exists(s)) fail("bench: a stream lookup has no response");
+      if (!responses[s].meta.ltc_hit || responses[s].meta.gtc_hit) fail("bench: a stream lookup is not an LTC-only hit");
+      hit_count += responses[s].hit;
+      if (responses[s].hit == value) begin
+        old_count++;
+        last_old = accept_cycle[s];
+      end else begin
+        new_count++;
+        if (first_new < 0) first_new = accept_cycle[s];
+      end
+    end
+    $display("global only %b->%b: request in cycle %0d, acknowledge seen in cycle %0d, last old lookup accepted in cycle %0d, first new in cycle %0d",
+             !value, value, cfg_start_cycle, cfg_end_cycle, last_old, first_new);
+    if (old_count == 0 || new_count == 0) fail($sformatf("bench: the stream across the write saw %0d old and %0d new responses", old_count, new_count));
+    expect_count(LOCAL_HITS, local_hits, hit_count, "global-only order rule: LTC hits across the write");
+  endtask
+
+  task automatic global_only_order();
+    cfg_write(10'h001, 32'h1);
+    free_checkpoints();
+    quiet();
+    global_only_switch(32'h9);
+    check_register(10'h001);
+    global_only_switch(32'h1);
+    check_register(10'h001);
+    cfg_write(10'h001, 32'h3);
+    free_checkpoints();
+    quiet();
+    check_counters();
   endtask
 
   task automatic flip(table_t which, bit [9:0] index, int bit_number);
@@ -2032,7 +2333,8 @@
       bit [47:0] record_pc = 48'h0000_0000_4560 + 48'(round) * 48'h0010_0000;
       bit [47:0] record_target = 48'h0000_0000_7890 + 48'(round) * 4;
 
-      // Traffic with a control read outstanding
+      // Traffic with global only set and a control read outstanding
+      cfg_write(10'h001, 32'hb);
       auto_retire = 1'b1;
       model.expect_idle = 1'b0;
       stream(pcs, 20 + round * 7);
@@ -2092,16 +2394,26 @@
     wait_ready();
 
     // A request raised well inside the reset, after the reset state has
-    // crossed, completes once the reset ends
+    // crossed, completes once the reset ends. A read of CONTROL set before
+    // the reset finds it cleared, and a write is kept.
+    cfg_write(10'h001, 32'hb);
     clk_reset_assert();
     ticks(60);
-    cfg_start(1'b0, 10'h000, 0);
+    cfg_start(1'b0, 10'h001, 0);
     ticks(300);
     if (cfg_ack !== 1'b0) fail("control request acknowledged during the clk-domain reset");
     clk_reset_release();
     cfg_finish();
-    if (cfg_read_data != ID_VALUE) fail($sformatf("first read after the reset gave %h", cfg_read_data));
+    if (cfg_read_data != 32'h3) fail($sformatf("first read after the reset gave CONTROL %h, expected 00000003", cfg_read_data));
     wait_ready();
+    clk_reset_assert();
+    ticks(60);
+    cfg_start(1'b1, 10'h001, 32'hb);
+    ticks(300);
+    clk_reset_release();
+    cfg_finish();
+    wait_ready();
+    check_register(10'h001);
     train(PC_A, TARGET_A, 3);
     quiet();
     check_counters();
@@ -2111,6 +2423,19 @@
   // Test: reset_cfg
   // ----------------------------------------------------------------------------
 
+  // Read of CONTROL raised while cfg_rst_n is low, so that the port takes it
+  // in the first cycle in which it accepts requests
+  task automatic read_after_cfg_reset(output bit [31:0] data);
+    cfg_raise_in_reset = 1'b1;
+    cfg_start(1'b0, 10'h001, 0);
+    ticks(24);
+    if (cfg_req !== 1'b1) fail("bench: read not raised during cfg_rst_n");
+    cfg_rst_n = 1'b1;
+    cfg_finish();
+    if (cfg_aborted) fail("first read after cfg_rst_n aborted");
+    data = cfg_read_data;
+  endtask
+
   task automatic test_reset_cfg();
     bit [31:0] data;
     bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};
@@ -2119,10 +2444,12 @@
     train_three();
     lookup_mode = 3;
 
-    // Reset at each handshake step while lookups go on
+    // Reset at each handshake step of a write that flips training enable
+    // and global only, while lookups go on
+    cfg_write(10'h001, 32'hb);
     for (int step = 0; step < 4; step++) begin
       bit [31:0] old_control = model.control_value();
-      bit [31:0] new_control = old_control ^ 32'h2;
+      bit [31:0] new_control = old_control ^ 32'ha;
       cfg_start(1'b1, 10'h001, new_control);
       case (step)
         0: while (cfg_req !== 1'b1) tick();
@@ -2138,18 +2465,23 @@
       cfg_rst_n = 1'b0;
       ticks(20 + step * 9);
       if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0) fail("control outputs not cleared by cfg_rst_n");
-      cfg_rst_n = 1'b1;
-      ticks(3);
 
       // The write was performed once or dropped
-      cfg_read(10'h001, data);
-      if (cfg_aborted) fail("first read after cfg_rst_n aborted");
-      if (data[2:0] != old_control[2:0] && data[2:0] != new_control[2:0])
+      read_after_cfg_reset(data);
+      if (data[3:0] != old_control[3:0] && data[3:0] != new_control[3:0])
         fail($sformatf("CONTROL %h after a write cut by cfg_rst_n, expected %h or %h", data, old_control, new_control));
-      if (step >= 2 && data[2:0] != new_control[2:0]) fail("acknowledged write lost at cfg_rst_n");
+      if (step >= 2 && data[3:0] != new_control[3:0]) fail("acknowledged write lost at cfg_rst_n");
       model.training_enable = data[1];
+      model.global_only_resolve(data[3]);
       check_register(10'h000);
     end
+
+    // Global only set through a reset with no request outstanding
+    cfg_write(10'h001, 32'hb);
+    cfg_rst_n = 1'b0;
+    ticks(20);
+    read_after_cfg_reset(data);
+    if (data[3:0] != 4'hb) fail($sformatf("CONTROL %h after cfg_rst_n, expected 0000000b", data));
     cfg_write(10'h001, 32'h3);
     lookup_mode = 0;
     ticks(8);
@@ -2166,7 +2498,7 @@
     clk_reset_release();
     wait_ready();
     check_register(10'h000);
-    cfg_write(10'h001, 32'h5);
+    cfg_write(10'h001, 32'hd);
     check_register(10'h001);
     check_register(10'h003);
 
@@ -2366,9 +2698,11 @@
         next_redirect_target = 48'(random64() & 48'hffff_ffff_fffc);
       end
       retire_enable = random_below(8) != 0;
+      if (i % 400 == 200 && !cfg_go) cfg_start(1'b1, 10'h001, model.control_value() ^ 32'h8);
       tick();
       if (i % 1500 == 1499) begin
         retire_enable = 1'b1;
+        if (cfg_go) cfg_finish();
         quiet();
         check_counters();
         check_register(10'h002);
@@ -2376,8 +2710,10 @@
       end
     end
     retire_enable = 1'b1;
+    if (cfg_go) cfg_finish();
     quiet();
     check_counters();
+    check_register(10'h001);
   endtask
 
   // ----------------------------------------------------------------------------
