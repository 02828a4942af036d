# Release 2.4 testbench change, on top of eco/rtl24.patch: the reset_clk run
# also drops rst_n just before clk edges with traffic and BIST results on the
# pins, and raises control requests around it (interface specification,
# sections 3.1, 7.1, 7.2, 9 and 10). The mbist run prints BIST_CYCLES.
--- a/tb/itp_tb.sv
+++ b/tb/itp_tb.sv
@@ -494,6 +494,17 @@
     end
   end
 
+  // Set while a request raised after rst_n fell is outstanding
+  bit      ack_after_release = 1'b0;
+  realtime cfg_posedge_time = 0;
+
+  always @(posedge cfg_clk) cfg_posedge_time = $realtime;
+
+  always @(posedge cfg_ack) begin
+    if (ack_after_release && rst_n !== 1'b1)
+      fail("cfg_ack rose before the clk domain left reset, for a request raised after rst_n fell");
+  end
+
   always @(posedge cfg_ack) begin
     if (control_write_open) begin
       control_ack_time = $realtime;
@@ -646,8 +657,8 @@
     end
   endtask
 
-  task automatic clk_reset_assert();
-    #(period_ns * 0.2);
+  task automatic clk_reset_assert(real fraction = 0.2);
+    #(period_ns * fraction);
     rst_n = 1'b0;
     model.bist_ran = 1'b0;
     phase = IN_RESET;
@@ -2576,6 +2587,7 @@
 
   task automatic test_mbist();
     longint    measured;
+    bit [31:0] data;
     response_t r;
     int        no_rows [16] = '{default: 0};
 
@@ -2587,6 +2599,8 @@
     check_register(10'h002);
     run_bist('0, no_rows, measured);
     $display("FIGURE mbist_cycles %0d", measured);
+    cfg_read(10'h006, data);
+    $display("FIGURE bist_cycles_register %0d", data);
 
     // A second run gives the same result
     run_bist('0, no_rows, measured);
@@ -2669,6 +2683,213 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // Test: reset_clk, rst_n before a clk edge
+  // ----------------------------------------------------------------------------
+
+  task automatic expect_closed(string when);
+    if (lu_req_ready !== 1'b0 || rt_ready !== 1'b0 || lu_rsp_valid !== 1'b0)
+      fail($sformatf("lu_req_ready %b rt_ready %b lu_rsp_valid %b %s", lu_req_ready, rt_ready, lu_rsp_valid, when));
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+      fail($sformatf("mbist_done %b mbist_fail %b %s", mbist_done, mbist_fail, when));
+  endtask
+
+  // Called at a falling clk edge. The lookup and record driven here are
+  // never stepped through the model, because the reset must drop both at
+  // the rising edge that follows.
+  task automatic fall_before_edge(real fraction);
+    realtime rising = posedge_time + period_ns;
+    real     margin = period_ns * 0.01;
+
+    if (!mbist_mode) begin
+      lu_req_valid = 1'b1;
+      lu_req_pc = background_pc();
+      lu_cancel = 1'b0;
+      redir_valid = 1'b0;
+      rt_valid = 1'b1;
+      if (retire_queue.size() > 0) begin
+        rt_pc = retire_queue[0].pc;
+        rt_target = retire_queue[0].target;
+        rt_meta = retire_queue[0].meta;
+      end
+    end
+    clk_reset_assert(fraction);
+    #(margin);
+    expect_closed($sformatf("%0.3f ns after rst_n fell", margin));
+    #(rising - $realtime - margin);
+    expect_closed($sformatf("%0.3f ns before the clk edge after the fall", margin));
+    @(negedge clk);
+    expect_closed("after the clk edge after the fall");
+  endtask
+
+  // Records of known branches, offered from the first cycle of ready
+  task automatic offer_records();
+    for (int i = 0; i < 4; i++) begin
+      bit [47:0] pc = 48'h0000_0000_6000 + 48'(i) * 48'h40;
+      retire(pc, pc + 48'h1000, model.predict(pc).meta);
+    end
+  endtask
+
+  task automatic test_reset_edge();
+    real       fractions [5] = '{0.05, 0.15, 0.25, 0.35, 0.45};
+    int        no_rows [16] = '{default: 0};
+    int        rows [16] = '{default: 0};
+    longint    measured;
+
+    lookup_mode = 5;
+    auto_retire = 1'b1;
+
+    // Falls in cycles with a response on the pins and rt_ready high
+    foreach (fractions[i]) begin
+      int guard = 0;
+      ticks(30 + 7 * i);
+      while (lu_rsp_valid !== 1'b1 || rt_ready !== 1'b1 || retire_queue.size() == 0) begin
+        tick();
+        if (++guard > 100) fail("bench: no cycle with a response, a record and rt_ready high");
+      end
+      fall_before_edge(fractions[i]);
+      ticks(RESET_CYCLES + 5 * i);
+      clk_reset_release();
+      wait_ready();
+    end
+
+    // Lookups in flight with no response yet
+    offer_records();
+    ticks(3);
+    if (lu_rsp_valid !== 1'b0) fail("bench: a response three cycles after ready rose");
+    fall_before_edge(0.3);
+    ticks(RESET_CYCLES);
+    clk_reset_release();
+    wait_ready();
+
+    // First cycle of ready high
+    offer_records();
+    fall_before_edge(0.2);
+    ticks(RESET_CYCLES + 3);
+    clk_reset_release();
+    wait_ready();
+    ticks(200);
+    quiet();
+    check_counters();
+    check_register(10'h002);
+
+    // BIST results, clean and with a stuck bit in LTC bank 1
+    enter_bist_mode();
+    run_bist('0, no_rows, measured);
+    if (mbist_done !== 1'b1) fail("bench: mbist_done low after a run");
+    fall_before_edge(0.1);
+    ticks(RESET_CYCLES);
+    clk_reset_release();
+    ticks(400);
+    if (itp_sram_fault_pkg::instances[5] != 1)
+      fail($sformatf("stuck bit named macro 5, which %0d SRAM models matched", itp_sram_fault_pkg::instances[5]));
+    itp_sram_fault_pkg::clear_stuck();
+    arm_stuck(5, 200, 12, 1'b1);
+    rows[5] = 200;
+    run_bist(16'h0020, rows, measured);
+    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) fail("bench: mbist_done or mbist_fail low after a run with a stuck bit");
+    fall_before_edge(0.4);
+
+    // Back to function under the same reset
+    mbist_mode = 1'b0;
+    itp_sram_fault_pkg::clear_stuck();
+    ticks(RESET_CYCLES);
+    clk_reset_release();
+    wait_ready();
+    check_register(10'h005);
+    lookup_mode = 5;
+    auto_retire = 1'b1;
+    ticks(200);
+    quiet();
+    check_counters();
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Test: reset_clk, control requests around rst_n
+  // ----------------------------------------------------------------------------
+
+  localparam real CFG_PERIOD_NS = 10.0;
+
+  // rst_n falls delay ns ahead of a rising cfg_clk edge
+  task automatic fall_ahead_of_cfg_edge(real delay);
+    realtime fall;
+    do begin
+      tick();
+      fall = cfg_posedge_time + CFG_PERIOD_NS - delay;
+      while (fall < $realtime) fall += CFG_PERIOD_NS;
+    end while (fall - $realtime >= period_ns);
+    clk_reset_assert((fall - $realtime) / period_ns);
+  endtask
+
+  // The write of 0x7 to CONTROL is driven by nonblocking assignments at a
+  // rising cfg_clk edge, as a master clocked on that edge would drive it, so
+  // the port first samples it at the next edge.
+  task automatic raise_at_cfg_edge();
+    fork
+      begin
+        @(posedge cfg_clk);
+        cfg_start(1'b1, 10'h001, 32'h7);
+        cfg_raise();
+      end
+    join_none
+  endtask
+
+  task automatic test_reset_control();
+    real       delays [7] = '{0.2, 1.1, 2.9, 4.6, 6.45, 7.75, 9.0};
+    int        holds [7] = '{4, 7, 5, 6, 7, 4, 6};
+    int        gaps [6] = '{0, 3, 6, 12, 25, 45};
+    bit [31:0] data;
+
+    // Write raised at the first cfg_clk edge of the reset
+    foreach (delays[i]) begin
+      fall_ahead_of_cfg_edge(delays[i]);
+      ack_after_release = 1'b1;
+      raise_at_cfg_edge();
+      ticks($rtoi(holds[i] * CFG_PERIOD_NS / period_ns) + 1);
+      clk_reset_release();
+      cfg_finish();
+      ack_after_release = 1'b0;
+      if (cfg_aborted) fail("write raised in the clk-domain reset aborted");
+      model.lookup_enable = 1'b1;
+      model.training_enable = 1'b1;
+      model.hash_select = 1'b1;
+      wait_ready();
+      read_exact(10'h001, data);
+      if (data != 32'h7)
+        fail($sformatf("CONTROL reads %h after a write raised %0.2f ns after rst_n fell, expected 00000007", data, delays[i]));
+      check_register(10'h001);
+    end
+
+    // Requests raised ahead of the fall
+    for (int i = 0; i < 12; i++) begin
+      bit    write_access = i % 2 == 1;
+      string kind = write_access ? "write" : "read";
+
+      if (!write_access) cfg_write(10'h001, 32'h7);
+      cfg_start(write_access, 10'h001, 32'h7);
+      while (cfg_req !== 1'b1) tick();
+      ticks(gaps[i / 2]);
+      clk_reset_assert();
+      ticks(RESET_CYCLES + 8);
+      clk_reset_release();
+      cfg_finish();
+      if (cfg_aborted) fail($sformatf("%s raised %0d cycles ahead of the reset aborted", kind, gaps[i / 2]));
+      if (!write_access && cfg_read_data != 32'h0 && cfg_read_data != 32'h7)
+        fail($sformatf("read of CONTROL raised %0d cycles ahead of the reset gave %h, expected 0 or 00000007",
+                       gaps[i / 2], cfg_read_data));
+      wait_ready();
+      read_exact(10'h001, data);
+      if (data != 32'h3)
+        fail($sformatf("CONTROL reads %h after a %s raised %0d cycles ahead of the reset, expected 00000003",
+                       data, kind, gaps[i / 2]));
+      check_register(10'h001);
+    end
+
+    train(PC_A, TARGET_A, 3);
+    quiet();
+    check_counters();
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Test: random
   // ----------------------------------------------------------------------------
 
@@ -2738,7 +2959,11 @@
       "order":       test_order();
       "checkpoints": test_checkpoints();
       "registers":   test_registers();
-      "reset_clk":   test_reset_clk();
+      "reset_clk": begin
+        test_reset_clk();
+        test_reset_edge();
+        test_reset_control();
+      end
       "reset_cfg":   test_reset_cfg();
       "mbist":       test_mbist();
       "mbist_fault": test_mbist_fault();
