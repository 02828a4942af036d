// ==============================================================================
// itp_tb.sv
// Self-checking testbench of the predictor
// ==============================================================================

`timescale 1ns / 1ps

module itp_tb;

  import itp_model_pkg::*;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The control clock starts out of phase and runs at 10 ns, so its edges
  // drift slowly across the main clock. It is held high in test mode, where
  // the control port must run from clk alone.
  bit cfg_clock_stopped = 1'b0;

  initial begin
    #3.3;
    forever begin
      #5.0 cfg_clk = 1'b1;
      #5.0 cfg_clk = cfg_clock_stopped;
    end
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        lu_req_valid = 1'b0;
  logic [47:0] lu_req_pc = '0;
  logic        lu_cancel = 1'b0;
  logic        lu_req_ready;
  logic        lu_rsp_valid;
  logic        lu_rsp_hit;
  logic        lu_rsp_provider;
  logic [47:0] lu_rsp_target;
  logic [4:0]  lu_rsp_ckpt;
  logic [81:0] lu_rsp_meta;
  logic        redir_valid = 1'b0;
  logic [4:0]  redir_ckpt = '0;
  logic [47:0] redir_target = '0;
  logic        redir_fold = 1'b0;
  logic        rt_valid = 1'b0;
  logic [47:0] rt_pc = '0;
  logic [47:0] rt_target = '0;
  logic [81:0] rt_meta = '0;
  logic        rt_ready;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        mbist_mode = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  itp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lu_req_valid    (lu_req_valid),
    .lu_req_pc       (lu_req_pc),
    .lu_cancel       (lu_cancel),
    .lu_req_ready    (lu_req_ready),
    .lu_rsp_valid    (lu_rsp_valid),
    .lu_rsp_hit      (lu_rsp_hit),
    .lu_rsp_provider (lu_rsp_provider),
    .lu_rsp_target   (lu_rsp_target),
    .lu_rsp_ckpt     (lu_rsp_ckpt),
    .lu_rsp_meta     (lu_rsp_meta),
    .redir_valid     (redir_valid),
    .redir_ckpt      (redir_ckpt),
    .redir_target    (redir_target),
    .redir_fold      (redir_fold),
    .rt_valid        (rt_valid),
    .rt_pc           (rt_pc),
    .rt_target       (rt_target),
    .rt_meta         (rt_meta),
    .rt_ready        (rt_ready),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_mode      (mbist_mode),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------

  typedef enum int {
    IN_RESET,
    CLEARING,
    SERVING,
    BIST_MODE
  } phase_t;

  typedef struct {
    bit [47:0] pc;
    bit [47:0] target;
    meta_t     meta;
  } record_t;

  // rst_n must stay low for three cfg_clk cycles
  localparam int RESET_CYCLES = 32;


  itp_model    model = new();
  string       test_name = "workload";
  phase_t      phase = IN_RESET;
  bit          checking = 1'b0;
  longint      release_cycle = 0;
  longint      last_retire_cycle = -1000000;

  // Inputs of the current cycle, set by the test before tick
  bit          next_lookup = 1'b0;
  bit [47:0]   next_pc = '0;
  bit          next_cancel = 1'b0;
  bit          next_redirect = 1'b0;
  bit [4:0]    next_redirect_ckpt = '0;
  bit [47:0]   next_redirect_target = '0;
  bit          next_redirect_fold = 1'b0;

  // Background traffic
  int          lookup_mode = 0;
  bit [47:0]   loop_pc = '0;
  bit          auto_retire = 1'b0;
  int          retire_limit = 64;
  bit          retire_enable = 1'b1;
  record_t     retire_queue [$];
  bit [47:0]   program_targets [bit [47:0]];
  int          program_instances [bit [47:0]];
  bit [47:0]   program_alternate [bit [47:0]];

  // Responses by lookup serial number
  response_t   responses [int];
  bit [47:0]   lookup_pc_of [int];
  longint      accept_cycle [int];
  int          last_sequence = -1;
  bit          response_now = 1'b0;
  int          response_now_sequence = -1;
  response_t   response_now_value;
  bit          response_before = 1'b0;
  response_t   response_before_value;
  longint      last_redirect_cycle = -100;

  // Figures
  longint      stall_cycles = 0;
  bit          count_stalls = 1'b0;
  longint      latency_max = 0;
  longint      retire_offered_cycles = 0;
  longint      retire_accepted_cycles = 0;
  bit          measure_retire = 1'b0;
  int          rate_worst = 100;

  // Records that entered the update queue since the reset, which give the
  // queue slot of the next one
  longint      records_enqueued = 0;

  bit          trace = 1'b0;
  bit [63:0]   random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % limit);
  endfunction

  // ----------------------------------------------------------------------------
  // Failure and pass
  // ----------------------------------------------------------------------------

  // $finish lets the other processes run to the end of the time step, so a
  // failure must also keep the closing line from reading BENCH PASS.
  bit failed = 1'b0;

  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL test %s cycle %0d: %s", test_name, model.cycle, reason);
    failed = 1'b1;
    $finish;
  endtask

  task automatic pass();
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------------

  function automatic bit [47:0] program_target(bit [47:0] pc);
    int instance_number = program_instances.exists(pc) ? program_instances[pc] : 0;
    program_instances[pc] = instance_number + 1;
    if (program_alternate.exists(pc) && instance_number % 2 == 1) return program_alternate[pc];
    if (program_targets.exists(pc)) return program_targets[pc];
    return {pc[47:12] ^ 36'h5a5, pc[11:0] + 12'h40};
  endfunction

  function automatic bit [47:0] background_pc();
    case (lookup_mode)
      1: return loop_pc;
      2: return {24'h00_4000, 8'(random_below(256)), 4'h0, 8'(random_below(256)), 4'h0};
      3: return 48'h0000_1000_0000 + 48'(random_below(24)) * 48'h0000_0001_0104;
      4: return hog_pc();
      default: return 48'(random64());
    endcase
  endfunction

  task automatic drive_and_step();
    cycle_inputs_t inputs = '{default: 0};
    bit offered;
    int serial;

    if (!next_lookup && lookup_mode != 0) begin
      next_lookup = 1'b1;
      next_pc = background_pc();
    end
    offered = retire_enable && retire_queue.size() > 0;

    lu_req_valid = next_lookup;
    lu_req_pc = next_pc;
    lu_cancel = next_cancel;
    redir_valid = next_redirect;
    redir_ckpt = next_redirect_ckpt;
    redir_target = next_redirect_target;
    redir_fold = next_redirect_fold;
    rt_valid = offered;
    if (offered) begin
      rt_pc = retire_queue[0].pc;
      rt_target = retire_queue[0].target;
      rt_meta = retire_queue[0].meta;
    end

    inputs.in_service = phase == SERVING && lu_req_ready === 1'b1;
    inputs.lookup_valid = next_lookup;
    inputs.lookup_pc = next_pc;
    inputs.cancel = next_cancel;
    inputs.redirect_valid = next_redirect;
    inputs.redirect_ckpt = next_redirect_ckpt;
    inputs.redirect_target = next_redirect_target;
    inputs.redirect_fold = next_redirect_fold;
    inputs.retire_accepted = offered && rt_ready === 1'b1 && phase == SERVING;
    inputs.queue_full = rt_ready !== 1'b1;
    if (offered) begin
      inputs.retire_pc = retire_queue[0].pc;
      inputs.retire_target = retire_queue[0].target;
      inputs.retire_meta = retire_queue[0].meta;
    end
    if (measure_retire && offered) begin
      retire_offered_cycles++;
      if (inputs.retire_accepted) retire_accepted_cycles++;
    end
    if (inputs.retire_accepted) begin
      if (model.training_enable) records_enqueued++;
      void'(retire_queue.pop_front());
      last_retire_cycle = model.cycle;
      model.expect_idle = 1'b0;
    end
    if (next_redirect) last_redirect_cycle = model.cycle;

    if (trace) begin
      $display("trace %0d: lookup %b %h cancel %b redirect %b %0d fold %b retire %b ckpt %0d taken %b rsp %b hit %b ckpt %0d head %0d alloc %0d",
               model.cycle, inputs.lookup_valid && inputs.in_service, inputs.lookup_pc, inputs.cancel, inputs.redirect_valid,
               inputs.redirect_ckpt, inputs.redirect_fold, inputs.retire_accepted, inputs.retire_meta.ckpt,
               inputs.retire_meta.ckpt_taken, response_now, response_now_value.hit, response_now_value.ckpt, model.head, model.alloc);
    end
    serial = model.step(inputs);
    if (serial >= 0) begin
      lookup_pc_of[serial] = next_pc;
      accept_cycle[serial] = model.cycle - 1;
      last_sequence = serial;
    end

    next_lookup = 1'b0;
    next_cancel = 1'b0;
    next_redirect = 1'b0;
    next_redirect_fold = 1'b0;
  endtask

  task automatic sample_and_check();
    response_t r;
    string     problem;
    int        serial;

    if (!checking) return;

    // Ready
    case (phase)
      IN_RESET, BIST_MODE: begin
        if (lu_req_ready !== 1'b0) fail($sformatf("lu_req_ready is %b in reset or MBIST mode", lu_req_ready));
        if (rt_ready !== 1'b0) fail($sformatf("rt_ready is %b in reset or MBIST mode", rt_ready));
      end
      CLEARING: begin
        longint since = model.cycle - release_cycle;
        if (lu_req_ready === 1'b1 && since < 256) fail($sformatf("lu_req_ready rose %0d cycles after the reset, before the clear ended", since));
        if (rt_ready === 1'b1 && since < 256) fail($sformatf("rt_ready rose %0d cycles after the reset, before the clear ended", since));
        if (lu_req_ready !== 1'b1 && lu_req_ready !== 1'b0) fail("lu_req_ready unknown during the clear");
        if (since > 270 && (lu_req_ready !== 1'b1 || rt_ready !== 1'b1))
          fail($sformatf("ready still low %0d cycles after the reset (lu %b rt %b)", since, lu_req_ready, rt_ready));
        if (lu_req_ready === 1'b1) phase = SERVING;
      end
      SERVING: begin
        if (lu_req_ready !== 1'b1) begin
          if (count_stalls) stall_cycles++;
          else fail($sformatf("lu_req_ready is %b after the clear", lu_req_ready));
        end
        if (rt_ready !== 1'b1 && rt_ready !== 1'b0) fail("rt_ready unknown");
        if (rt_ready !== 1'b1 && model.cycle - last_retire_cycle > model.completion_bound() && !model.updates_pending())
          fail("rt_ready low with the update queue empty");
      end
    endcase
    if (phase != BIST_MODE && mbist_mode == 1'b0 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail($sformatf("mbist_done %b mbist_fail %b in functional mode", mbist_done, mbist_fail));

    // Response
    r.valid = lu_rsp_valid === 1'b1;
    if (lu_rsp_valid !== 1'b1 && lu_rsp_valid !== 1'b0) fail("lu_rsp_valid unknown");
    r.hit = lu_rsp_hit;
    r.provider = lu_rsp_provider;
    r.target = lu_rsp_target;
    r.ckpt = lu_rsp_ckpt;
    r.meta = lu_rsp_meta;
    if (r.valid && ($isunknown(lu_rsp_hit) || $isunknown(lu_rsp_provider) || $isunknown(lu_rsp_target) ||
                    $isunknown(lu_rsp_ckpt) || $isunknown(lu_rsp_meta)))
      fail("response outputs unknown while lu_rsp_valid is high");
    if (model.response_overdue()) fail("a response is overdue");
    problem = model.check_response(r, serial);
    if (problem != "") fail(problem);
    response_before = response_now;
    response_before_value = response_now_value;
    response_now = 1'b0;
    if (serial >= 0) begin
      responses[serial] = r;
      if (model.cycle - accept_cycle[serial] > latency_max) latency_max = model.cycle - accept_cycle[serial];
      response_now = 1'b1;
      response_now_sequence = serial;
      response_now_value = r;
      if (auto_retire) begin
        record_t record;
        record.pc = lookup_pc_of[serial];
        record.target = program_target(record.pc);
        record.meta = r.meta;
        retire_queue.push_back(record);
        if (retire_queue.size() > retire_limit) void'(retire_queue.pop_front());
      end
    end
  endtask

  // One process does the work of every cycle, so that the many callers of
  // tick stay small when tasks are inlined.
  int tick_requests = 0;
  int tick_completions = 0;

  always begin
    wait (tick_requests != tick_completions);
    drive_and_step();
    @(negedge clk);
    sample_and_check();
    tick_completions++;
  end

  task automatic tick();
    tick_requests++;
    wait (tick_completions == tick_requests);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Drops the record of the response on the pins in this cycle, which
  // fetch discards when it cancels or redirects.
  task automatic discard_response_now();
    if (auto_retire && response_now && retire_queue.size() > 0 &&
        retire_queue[$].meta == response_now_value.meta) void'(retire_queue.pop_back());
  endtask

  // ----------------------------------------------------------------------------
  // Control port master
  // ----------------------------------------------------------------------------

  bit          cfg_go = 1'b0;
  bit          cfg_done = 1'b0;
  bit          cfg_aborted = 1'b0;
  bit          cfg_write_access = 1'b0;
  bit [9:0]    cfg_address = '0;
  bit [31:0]   cfg_write_data = '0;
  bit [31:0]   cfg_read_data = '0;
  longint      cfg_start_cycle = 0;
  longint      cfg_end_cycle = 0;
  bit          cfg_reset_check = 1'b0;
  int          cfg_state = 0;
  int          cfg_wait = 0;
  int          cfg_step = 0;
  int          cfg_reset_edges = 0;

  wire cfg_master_clk = test_mode ? clk : cfg_clk;

  always @(negedge cfg_master_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      // Checked from the second falling edge, after one rising edge of
      // cfg_clk has passed in reset.
      cfg_reset_edges++;
      if (cfg_reset_check && cfg_reset_edges >= 2 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
        fail($sformatf("cfg_ack %b cfg_rdata %h during the control-port reset", cfg_ack, cfg_rdata));
      cfg_req <= 1'b0;
      if (cfg_state != 0) begin
        cfg_aborted = 1'b1;
        cfg_done = 1'b1;
        cfg_go = 1'b0;
      end
      cfg_state = 0;
    end else begin
      cfg_reset_edges = 0;
      case (cfg_state)
        0: if (cfg_go && !cfg_done) begin
          if (cfg_ack !== 1'b0) fail("cfg_ack high before a request");
          cfg_req <= 1'b1;
          cfg_we <= cfg_write_access;
          cfg_addr <= cfg_address;
          cfg_wdata <= cfg_write_data;
          cfg_start_cycle = model.cycle;
          model.access_start();
          if (cfg_write_access && cfg_address >= 10'h020 && cfg_address <= 10'h02A) model.clear_start(cfg_address - 10'h020);
          cfg_wait = 0;
          cfg_step = 1;
          cfg_state = 1;
        end
        1: begin
          if (cfg_ack === 1'b1) begin
            cfg_read_data = cfg_rdata;
            cfg_end_cycle = model.cycle;
            model.access_end();
            if (cfg_write_access && cfg_address >= 10'h020 && cfg_address <= 10'h02A) model.clear_end(cfg_address - 10'h020);
            cfg_req <= 1'b0;
            cfg_step = 2;
            cfg_state = 2;
            cfg_wait = 0;
          end else if (++cfg_wait > 400) begin
            fail($sformatf("no cfg_ack for address %h", cfg_address));
          end
        end
        2: begin
          if (cfg_ack === 1'b0) begin
            cfg_done = 1'b1;
            cfg_go = 1'b0;
            cfg_step = 0;
            cfg_state = 0;
          end else if (++cfg_wait > 400) begin
            fail($sformatf("cfg_ack stuck high after address %h", cfg_address));
          end
        end
      endcase
    end
  end

  task automatic cfg_start(bit write_access, bit [9:0] address, bit [31:0] data);
    cfg_write_access = write_access;
    cfg_address = address;
    cfg_write_data = data;
    cfg_aborted = 1'b0;
    cfg_done = 1'b0;
    cfg_go = 1'b1;
  endtask

  task automatic cfg_finish();
    int guard = 0;
    while (!cfg_done) begin
      tick();
      if (++guard > 20000) fail("control access never finished");
    end
  endtask

  task automatic cfg_read(bit [9:0] address, output bit [31:0] data);
    cfg_start(1'b0, address, 0);
    cfg_finish();
    data = cfg_read_data;
  endtask

  task automatic cfg_write(bit [9:0] address, bit [31:0] data);
    cfg_start(1'b1, address, data);
    cfg_finish();
    if (address == 10'h001) begin
      model.lookup_enable = data[0];
      model.training_enable = data[1];
      model.hash_select = data[2];
    end
  endtask

  // ----------------------------------------------------------------------------
  // Register checks
  // ----------------------------------------------------------------------------


  task automatic read_check(bit [9:0] address, output bit [31:0] data);
    string problem;
    cfg_read(address, data);
    if (cfg_aborted) fail($sformatf("read of %h aborted", address));
    problem = model.register_problem(address, data, phase == BIST_MODE);
    if (problem != "") fail(problem);
  endtask

  task automatic check_register(bit [9:0] address);
    bit [31:0] data;
    read_check(address, data);
  endtask

  task automatic check_counters();
    for (int a = 10'h020; a <= 10'h02A; a++) check_register(10'(a));
  endtask

  task automatic clear_counters();
    for (int a = 10'h020; a <= 10'h02A; a++) cfg_write(10'(a), 32'hffff_ffff);
  endtask

  // ----------------------------------------------------------------------------
  // Reset and quiet windows
  // ----------------------------------------------------------------------------

  task automatic wait_ready();
    int guard = 0;
    while (phase != SERVING) begin
      tick();
      if (++guard > 400) fail("ready never rose after the reset");
    end
  endtask

  task automatic clk_reset_assert();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    model.bist_ran = 1'b0;
    phase = IN_RESET;
    model.reset();
    retire_queue.delete();
    records_enqueued = 0;
  endtask

  task automatic clk_reset_release();
    rst_n = 1'b1;
    release_cycle = model.cycle;
    phase = mbist_mode ? BIST_MODE : CLEARING;
  endtask

  task automatic reset_clk_domain(int low_cycles = RESET_CYCLES);
    clk_reset_assert();
    ticks(low_cycles);
    clk_reset_release();
    if (!mbist_mode) wait_ready();
  endtask

  task automatic start_up();
    bit [31:0] data;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    ticks(RESET_CYCLES);
    cfg_rst_n = 1'b1;
    cfg_reset_check = 1'b1;
    ticks(2);
    clk_reset_release();
    if (!mbist_mode) wait_ready();
    cfg_read(10'h003, data);
    if (data < 12 || data > 18) fail($sformatf("QUEUE_DEPTH %0d outside 12 to 18", data));
    model.set_queue_depth(data);
    check_register(10'h000);
  endtask

  task automatic quiet();
    lookup_mode = 0;
    auto_retire = 1'b0;
    while (retire_queue.size() > 0) tick();
    ticks(model.completion_bound() + 8);
    model.settle_all();
    model.expect_idle = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Lookup helpers
  // ----------------------------------------------------------------------------

  task automatic present(bit [47:0] pc);
    next_lookup = 1'b1;
    next_pc = pc;
  endtask

  task automatic lookup_wait(bit [47:0] pc, output response_t r);
    int serial;
    present(pc);
    tick();
    serial = last_sequence;
    ticks(6);
    if (!responses.exists(serial)) fail($sformatf("no response recorded for pc %h", pc));
    r = responses[serial];
  endtask

  task automatic retire(bit [47:0] pc, bit [47:0] target, meta_t meta);
    record_t record;
    record.pc = pc;
    record.target = target;
    record.meta = meta;
    retire_queue.push_back(record);
    model.expect_idle = 1'b0;
  endtask

  task automatic drain();
    int guard = 0;
    while (retire_queue.size() > 0) begin
      tick();
      if (++guard > 5000) fail("retire records never accepted");
    end
  endtask

  // Lookup and retire rounds until the local history of pc settles and the
  // LTC holds its target
  task automatic train(bit [47:0] pc, bit [47:0] target, int rounds = 10);
    response_t r;
    repeat (rounds) begin
      lookup_wait(pc, r);
      retire(pc, target, r.meta);
      drain();
    end
  endtask

  task automatic expect_hit(bit [47:0] pc, bit [47:0] target);
    response_t r;
    lookup_wait(pc, r);
    if (!r.hit || r.target != target) fail($sformatf("pc %h expected to hit %h after training (hit %b target %h)", pc, target, r.hit, r.target));
  endtask

  // Frees every checkpoint through a record that names the open entry
  task automatic free_checkpoints();
    meta_t meta = '0;
    meta.ckpt = model.alloc;
    meta.ckpt_taken = 1'b0;
    meta.gtc_index = 10'h3ff;
    meta.ltc_index = 10'h3ff;
    meta.chooser_index = 14'h3fff;
    retire(48'h0000_7fff_fffc, 48'h0000_7fff_0000, meta);
    drain();
  endtask

  // ----------------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------------

  task automatic test_workload();
    start_up();
    count_stalls = 1'b1;
    program_targets[48'h0000_1234_5678] = 48'h0000_1234_9a00;

    // One-block loop
    loop_pc = 48'h0000_1234_5678;
    lookup_mode = 1;
    auto_retire = 1'b1;
    ticks(12);
    rate_begin();
    ticks(3000);
    rate_end("loop");

    // One LHT and chooser bank kept busy by many rows
    lookup_mode = 2;
    rate_begin();
    ticks(3000);
    rate_end("one bank");

    // Branch mix with fetch following hits
    lookup_mode = 3;
    for (int i = 0; i < 24; i++) begin
      bit [47:0] pc = 48'h0000_1000_0000 + 48'(i) * 48'h0000_0001_0104;
      program_targets[pc] = 48'h0000_2000_0000 + 48'(i) * 48'h0000_0000_0440;
      if (i % 4 == 1) program_alternate[pc] = 48'h0000_3000_0000 + 48'(i) * 48'h0000_0000_0880;
    end
    rate_begin();
    for (int i = 0; i < 3000; i++) begin
      if (response_before && response_before_value.hit && random_below(4) == 0) begin
        next_cancel = 1'b1;
        discard_response_now();
        present(response_before_value.target);
      end
      tick();
    end
    rate_end("branch mix");
    quiet();
    check_counters();
    check_register(10'h002);

    // Bank hog of each table, from empty tables so that every lookup misses
    // and the history stays at zero
    reset_clk_domain();
    for (int t = 0; t < 4; t++) bank_hog(table_t'(t), 2'(t));
    check_counters();
    check_register(10'h002);

    $display("FIGURE update_rate_pct %0d", rate_worst);
    $display("FIGURE lookup_stall_cycles %0d", stall_cycles);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (stall_cycles != 0) fail($sformatf("lu_req_ready low in %0d cycles after the clear", stall_cycles));
  endtask

  // Update rate of one phase with retire offering every cycle
  task automatic rate_begin();
    retire_offered_cycles = 0;
    retire_accepted_cycles = 0;
    measure_retire = 1'b1;
  endtask

  task automatic rate_end(string name);
    int rate;
    measure_retire = 1'b0;
    if (retire_offered_cycles == 0) fail($sformatf("bench: no record offered in phase %s", name));
    rate = int'(retire_accepted_cycles * 100 / retire_offered_cycles);
    $display("phase %s: %0d records in %0d offered cycles, update rate %0d%%", name, retire_accepted_cycles, retire_offered_cycles, rate);
    if (rate < rate_worst) rate_worst = rate;
    if (rate < 50) fail($sformatf("update rate %0d%% in phase %s with retire offering every cycle", rate, name));
  endtask

  // ----------------------------------------------------------------------------
  // Bank hog
  // ----------------------------------------------------------------------------

  // Rows with bits 7:5 or 6:4 at 111 are reserved. Hog lookups read bank
  // hog_bank of every table at other rows, and hog records write the hogged
  // table at reserved rows of that bank. Their other tables are written in
  // bank hog_bank ^ 2, which no lookup reads, so only the hogged table
  // competes for its bank.
  table_t   hog_table = GTC;
  bit [1:0] hog_bank = 2'd0;

  function automatic bit reserved_row(bit [7:0] row);
    return row[7:5] == 3'b111 || row[6:4] == 3'b111;
  endfunction

  function automatic bit [47:0] hog_pc();
    bit [7:0] row;
    do row = 8'(random_below(256)); while (reserved_row(row));
    return {14'h0, 12'h9c4, 10'h000, row, hog_bank, 2'b00};
  endfunction

  function automatic record_t hog_record(int serial);
    record_t  record;
    bit [1:0] spare = hog_bank ^ 2'd2;
    bit [9:0] hogged = {3'b111, 5'(serial), hog_bank};
    bit [9:0] other = {8'(serial), spare};
    bit [9:0] lht = hog_table == LHT ? hogged : other;

    record.meta = '0;
    record.meta.gtc_index = hog_table == GTC ? hogged : other;
    record.meta.ltc_index = hog_table == LTC ? hogged : other;
    record.meta.chooser_index = hog_table == CHOOSER ? {5'(serial), 3'b111, 4'(serial), hog_bank} : {5'(serial), other[8:0]};
    record.meta.gtc_tag = 12'(serial);
    record.meta.ltc_tag = 12'(serial) ^ 12'hfff;
    record.meta.ckpt = model.alloc;
    record.pc = {14'h0, 12'h5c3, 10'h000, lht, 2'b00};
    record.target = 48'h0000_5000_0000 + 48'(serial) * 48'h44;
    return record;
  endfunction

  task automatic bank_hog(table_t hogged, bit [1:0] bank);
    string   name = $sformatf("hog of %s bank %0d", hogged.name(), bank);
    record_t record;
    int      serial = 0;

    hog_table = hogged;
    hog_bank = bank;
    lookup_mode = 4;
    ticks(20);

    // Three records with the queue below half full, so each access waits out
    // the 8 refused cycles. Every record must be written within the
    // completion bound plus 16 cycles for its read and write.
    repeat (3) begin
      record = hog_record(serial++);
      retire(record.pc, record.target, record.meta);
    end
    drain();
    ticks(model.completion_bound() + 16 * 3);
    model.expect_idle = 1'b1;
    check_register(10'h002);

    // Records offered every cycle
    rate_begin();
    for (int i = 0; i < 1500; i++) begin
      if (retire_queue.size() < 2) begin
        record = hog_record(serial++);
        retire(record.pc, record.target, record.meta);
      end
      tick();
    end
    rate_end(name);
    quiet();
  endtask

  // ----------------------------------------------------------------------------
  // Test: redirect
  // ----------------------------------------------------------------------------

  localparam bit [47:0] PC_A = 48'h0000_4000_1000;
  localparam bit [47:0] PC_B = 48'h0000_4000_2104;
  localparam bit [47:0] PC_C = 48'h0000_4000_3208;
  localparam bit [47:0] PC_X = 48'h0000_5555_000c;
  localparam bit [47:0] TARGET_A = 48'h0000_0a0a_0a00;
  localparam bit [47:0] TARGET_B = 48'h0000_0b0b_0b04;
  localparam bit [47:0] TARGET_C = 48'h0000_0c0c_0c08;

  task automatic train_three();
    program_targets[PC_A] = TARGET_A;
    program_targets[PC_B] = TARGET_B;
    program_targets[PC_C] = TARGET_C;
    train(PC_A, TARGET_A);
    train(PC_B, TARGET_B);
    train(PC_C, TARGET_C);
    quiet();
    free_checkpoints();
    quiet();
  endtask

  // Lookups every cycle, cycling through pcs
  task automatic stream(bit [47:0] pcs [$], int count);
    for (int i = 0; i < count; i++) begin
      present(pcs[i % pcs.size()]);
      tick();
    end
  endtask

  // Redirect in this cycle, then lookups from the next one. Returns the
  // distance to the first lookup whose metadata hashes with the restored
  // history.
  task automatic redirect_and_measure(bit [4:0] k, bit [47:0] target, bit fold, output int distance);
    bit [39:0] restored;
    longint    redirect_cycle = model.cycle;
    int        first_sequence;
    bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};
    next_redirect = 1'b1;
    next_redirect_ckpt = k;
    next_redirect_target = target;
    next_redirect_fold = fold;
    tick();
    restored = model.history;
    first_sequence = model.next_sequence;
    stream(pcs, 3);
    ticks(8);
    distance = -1;
    for (int s = first_sequence; s < first_sequence + 3; s++) begin
      if (distance < 0 && responses.exists(s) &&
          responses[s].meta.gtc_index == gtc_index(lookup_pc_of[s], restored) &&
          responses[s].meta.gtc_tag == gtc_tag(lookup_pc_of[s], restored))
        distance = int'(accept_cycle[s] - redirect_cycle);
    end
  endtask

  task automatic test_redirect();
    int        distance;
    int        worst = 0;
    bit [4:0]  k;
    response_t r;
    bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};

    start_up();
    train_three();

    // Without fold, to an entry taken by the second of three hits
    stream(pcs, 3);
    ticks(3);
    k = model.alloc - 5'd2;
    redirect_and_measure(k, TARGET_B, 1'b0, distance);
    if (distance < 0) fail("no lookup after the redirect hashed with the restored history");
    worst = distance > worst ? distance : worst;
    quiet();
    free_checkpoints();

    // With fold, on the same shape
    stream(pcs, 3);
    ticks(3);
    k = model.alloc - 5'd3;
    redirect_and_measure(k, 48'h0000_7777_1230, 1'b1, distance);
    if (distance < 0) fail("no lookup after the folded redirect hashed with the restored history");
    worst = distance > worst ? distance : worst;
    quiet();
    free_checkpoints();

    // Stale entry beyond the open one
    stream(pcs, 3);
    ticks(3);
    redirect_and_measure(model.alloc + 5'd4, TARGET_A, 1'b0, distance);
    quiet();
    free_checkpoints();

    // Two redirects in consecutive cycles: the second names the entry that the
    // first opened, then one that the first freed
    stream(pcs, 6);
    ticks(2);
    k = model.alloc - 5'd4;
    next_redirect = 1'b1;
    next_redirect_ckpt = k;
    next_redirect_target = TARGET_C;
    next_redirect_fold = 1'b1;
    tick();
    next_redirect = 1'b1;
    next_redirect_ckpt = k + 5'd1;
    next_redirect_fold = 1'b0;
    tick();
    stream(pcs, 4);
    next_redirect = 1'b1;
    next_redirect_ckpt = model.alloc - 5'd1;
    next_redirect_fold = 1'b1;
    next_redirect_target = TARGET_A;
    tick();
    next_redirect = 1'b1;
    next_redirect_ckpt = model.alloc + 5'd2;
    tick();
    stream(pcs, 3);
    quiet();
    free_checkpoints();

    // Redirect beside a hit response: the hit acts first, so the redirect may
    // name the entry that it took and the one it opened
    present(PC_A);
    tick();
    ticks(5);
    if (!response_now || !response_now_value.hit) fail("PC_A did not hit beside the redirect");
    next_redirect = 1'b1;
    next_redirect_ckpt = response_now_value.ckpt + 5'd1;
    next_redirect_fold = 1'b1;
    next_redirect_target = TARGET_B;
    tick();
    stream(pcs, 3);
    ticks(6);
    present(PC_B);
    ticks(6);
    if (!response_now || !response_now_value.hit) fail("PC_B did not hit beside the redirect");
    next_redirect = 1'b1;
    next_redirect_ckpt = response_now_value.ckpt;
    next_redirect_fold = 1'b0;
    tick();
    stream(pcs, 3);
    quiet();
    free_checkpoints();

    // Conditional X misses on the open entry, younger indirect Y hits on it
    // and redirects with fold, then X redirects without fold and retires.
    begin
      response_t x_response, y_response;
      int x_sequence, y_sequence;
      present(PC_X);
      tick();
      x_sequence = last_sequence;
      present(PC_A);
      tick();
      y_sequence = last_sequence;
      present(PC_B);
      tick();
      ticks(6);
      x_response = responses[x_sequence];
      y_response = responses[y_sequence];
      if (x_response.hit) fail("conditional branch X hit");
      if (!y_response.hit || y_response.ckpt != x_response.ckpt) fail("Y did not hit on the entry that X left open");
      next_redirect = 1'b1;
      next_redirect_ckpt = y_response.ckpt;
      next_redirect_fold = 1'b1;
      next_redirect_target = 48'h0000_6666_0040;
      tick();
      stream(pcs, 3);
      ticks(2);
      next_redirect = 1'b1;
      next_redirect_ckpt = x_response.ckpt;
      next_redirect_fold = 1'b0;
      tick();
      stream(pcs, 3);
      ticks(6);
      retire(PC_X, 48'h0000_5555_0100, x_response.meta);
      drain();
      stream(pcs, 3);
      quiet();
      check_register(10'h002);
    end

    // A squashed hit's entry is freed by the retire of an older branch
    begin
      response_t older, squashed;
      int older_sequence, squashed_sequence;
      free_checkpoints();
      present(PC_A);
      tick();
      older_sequence = last_sequence;
      present(PC_B);
      tick();
      squashed_sequence = last_sequence;
      ticks(6);
      older = responses[older_sequence];
      squashed = responses[squashed_sequence];
      if (!older.hit || !squashed.hit) fail("PC_A and PC_B did not both hit");
      next_redirect = 1'b1;
      next_redirect_ckpt = older.ckpt;
      next_redirect_fold = 1'b1;
      next_redirect_target = TARGET_C;
      tick();
      stream(pcs, 4);
      ticks(6);
      retire(PC_A, TARGET_A, older.meta);
      drain();
      quiet();
      check_register(10'h002);
    end

    check_counters();
    $display("FIGURE redirect_restore_cycles %0d", worst);
  endtask

  // ----------------------------------------------------------------------------
  // Test: cancel
  // ----------------------------------------------------------------------------

  task automatic cancel_after_hit(bit [47:0] first_pc);
    int guard = 0;
    present(first_pc);
    tick();
    while (!(response_now && response_now_value.hit)) begin
      present(PC_C);
      tick();
      if (++guard > 12) fail($sformatf("pc %h gave no hit to cancel behind", first_pc));
    end
    present(PC_B);
    tick();
    next_cancel = 1'b1;
    discard_response_now();
    present(response_before_value.target);
    tick();
  endtask

  task automatic test_cancel();
    bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C, PC_A};

    start_up();
    train_three();
    auto_retire = 1'b1;

    // Cancel in the cycle after a hit
    for (int i = 0; i < 4; i++) begin
      cancel_after_hit(PC_A);
      stream(pcs, 8);
      ticks(6);
    end

    // Two adjacent hits: the second response is on the pins with the cancel
    present(PC_A);
    tick();
    present(PC_B);
    tick();
    ticks(4);
    if (!response_now || !response_now_value.hit) fail("PC_A did not hit");
    present(PC_C);
    tick();
    if (!response_now || !response_now_value.hit) fail("PC_B did not hit");
    discard_response_now();
    present(response_before_value.target);
    next_cancel = 1'b1;
    tick();
    stream(pcs, 8);
    ticks(6);

    // Consecutive cancels, the second with a lookup beside it
    cancel_after_hit(PC_B);
    next_cancel = 1'b1;
    present(PC_A);
    tick();
    stream(pcs, 8);
    ticks(6);

    // Cancel that follows no hit
    present(PC_X);
    ticks(7);
    next_cancel = 1'b1;
    present(PC_C);
    tick();
    stream(pcs, 8);

    // Cancels mixed into a stream
    for (int i = 0; i < 400; i++) begin
      if (response_before && response_before_value.hit && random_below(3) == 0) begin
        next_cancel = 1'b1;
        discard_response_now();
        present(response_before_value.target);
      end else if (random_below(20) == 0) begin
        next_cancel = 1'b1;
        discard_response_now();
        present(pcs[random_below(4)]);
      end else begin
        present(pcs[random_below(4)]);
      end
      tick();
      if (retire_queue.size() > 8) void'(retire_queue.pop_front());
    end
    ticks(8);
    quiet();
    free_checkpoints();
    quiet();
    stream(pcs, 12);
    ticks(6);
    quiet();
    check_counters();
    check_register(10'h002);
  endtask

  // ----------------------------------------------------------------------------
  // Test: order
  // ----------------------------------------------------------------------------

  task automatic test_order();
    response_t r;
    bit [47:0] targets [2] = '{48'h0000_0123_4000, 48'h0000_0fed_c004};
    bit [47:0] pc = 48'h0000_0008_8888;
    bit [47:0] loop_branch = 48'h0000_0044_0444;

    start_up();

    // Back-to-back records for one entry, then a quiet lookup. The first
    // round saturates the hysteresis and then takes it back to zero.
    for (int round = 0; round < 12; round++) begin
      int length = 2 + random_below(6);
      lookup_wait(pc, r);
      if (round == 0) begin
        repeat (5) retire(pc, targets[0], r.meta);
        repeat (3) retire(pc, targets[1], r.meta);
      end else begin
        for (int i = 0; i < length; i++) retire(pc, targets[random_below(2)], r.meta);
      end
      drain();
      quiet();
      lookup_wait(pc, r);
      quiet();
      if (round % 3 == 2) free_checkpoints();
    end

    // Chooser steps, with records of another branch that point the chooser
    // at the row of chooser_pc and both caches at unused entries, while
    // chooser_pc hits in both caches with different targets
    begin
      bit [47:0] chooser_pc = 48'h0000_0033_3330;
      bit [47:0] other_pc = 48'h0000_0077_7000;
      bit [47:0] global_target = 48'h0000_0111_1100;
      bit [47:0] local_target = 48'h0000_0222_2200;
      bit        steps [9] = '{1, 0, 1, 1, 1, 0, 0, 0, 0};
      meta_t     plant;
      response_t seen;

      free_checkpoints();
      quiet();
      seen = model.predict(chooser_pc);
      plant = seen.meta;
      plant.ltc_index = 10'h3f0;
      retire(other_pc, global_target, plant);
      plant = seen.meta;
      plant.gtc_index = 10'h3f1;
      retire(other_pc, local_target, plant);
      drain();
      quiet();
      lookup_wait(chooser_pc, r);
      if (!r.meta.gtc_hit || !r.meta.ltc_hit) fail("bench: chooser_pc does not hit in both caches");
      next_redirect = 1'b1;
      next_redirect_ckpt = r.ckpt;
      tick();
      foreach (steps[i]) begin
        plant = seen.meta;
        plant.gtc_index = 10'h3f2;
        plant.ltc_index = 10'h3f3;
        plant.gtc_hit = 1'b1;
        plant.ltc_hit = 1'b1;
        plant.gtc_target_hash = target_hash(global_target);
        plant.ltc_target_hash = target_hash(local_target);
        plant.ckpt = model.alloc;
        retire(other_pc, steps[i] ? local_target : global_target, plant);
        drain();
        quiet();
        lookup_wait(chooser_pc, r);
        next_redirect = 1'b1;
        next_redirect_ckpt = r.ckpt;
        tick();
      end
      quiet();
      free_checkpoints();
      quiet();
    end

    chooser_walks();

    // Alternating targets with several instances in flight
    program_targets[loop_branch] = 48'h0000_00aa_0000;
    program_alternate[loop_branch] = 48'h0000_00bb_0004;
    auto_retire = 1'b1;
    for (int i = 0; i < 600; i++) begin
      if (i % 3 == 0) present(loop_branch);
      else present(48'h0000_0001_0000 + 48'(i % 7) * 4);
      tick();
    end
    auto_retire = 1'b0;
    ticks(6);
    quiet();
    free_checkpoints();
    quiet();
    repeat (6) lookup_wait(loop_branch, r);
    quiet();
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Chooser walks
  // ----------------------------------------------------------------------------

  // Records of TRAINER_PC plant the cache entries and step the counters. Their
  // own cache writes go to the scratch entries and their filler chooser
  // writes to the scratch row, which no walked pc uses.
  localparam bit [47:0] TRAINER_PC      = 48'h0000_0077_7000;
  localparam bit [9:0]  SCRATCH_GTC     = 10'h3f2;
  localparam bit [9:0]  SCRATCH_LTC     = 10'h3f3;
  localparam bit [13:0] SCRATCH_CHOOSER = 14'h01fc;

  // Counter j is walked in bank j % 4, so that every counter position of the
  // update logic takes every step. Each bank also has one counter that is
  // never stepped in the row of its walked counters.
  bit [47:0] walk_pc [32];
  bit [1:0]  walk_state [32];
  bit [47:0] still_pc [4];
  bit [1:0]  still_state [4];
  bit [47:0] walk_global [4];
  bit [47:0] walk_local [4];
  bit        local_slots [int];

  // Chooser index pc[15:2] is {counter, row, bank}
  function automatic bit [47:0] chooser_pc(int bank, int counter, int tag);
    return {14'h0, 12'(tag), 6'h0, 5'(counter), 7'(16 + 29 * bank), 2'(bank), 2'b00};
  endfunction

  function automatic bit [1:0] counter_now(bit [47:0] pc);
    bit [13:0] index = model.predict(pc).meta.chooser_index;
    return model.current(CHOOSER, index[8:0])[2 * index[13:9] +: 2];
  endfunction

  task automatic plant_hits(bit [47:0] pc, bit [47:0] global_target, bit [47:0] local_target);
    response_t seen = model.predict(pc);
    meta_t     plant = seen.meta;
    plant.gtc_hit = 1'b0;
    plant.ltc_hit = 1'b0;
    plant.ckpt = model.alloc;
    plant.ckpt_taken = 1'b0;
    plant.ltc_index = SCRATCH_LTC;
    retire(TRAINER_PC, global_target, plant);
    plant.ltc_index = seen.meta.ltc_index;
    plant.gtc_index = SCRATCH_GTC;
    retire(TRAINER_PC, local_target, plant);
  endtask

  // A lookup of pc that both caches answer, then a redirect to its own
  // checkpoint to put the history back
  task automatic check_provider(bit [47:0] pc, bit expected, string step);
    response_t r;
    lookup_wait(pc, r);
    if (!r.hit || !r.meta.gtc_hit || !r.meta.ltc_hit) fail($sformatf("bench: pc %h does not hit both caches", pc));
    if (r.provider != expected) fail($sformatf("pc %h: provider %b after %s, expected %b", pc, r.provider, step, expected));
    next_redirect = 1'b1;
    next_redirect_ckpt = r.ckpt;
    tick();
  endtask

  task automatic walk_step(int counter, bit toward_local);
    int    bank = counter % 4;
    meta_t meta = '0;
    meta.gtc_index = SCRATCH_GTC;
    meta.ltc_index = SCRATCH_LTC;
    meta.chooser_index = model.predict(walk_pc[counter]).meta.chooser_index;
    meta.gtc_hit = 1'b1;
    meta.ltc_hit = 1'b1;
    meta.gtc_target_hash = target_hash(walk_global[bank]);
    meta.ltc_target_hash = target_hash(walk_local[bank]);
    meta.ckpt = model.alloc;
    if (toward_local) local_slots[int'(records_enqueued % model.queue_depth)] = 1'b1;
    retire(TRAINER_PC, toward_local ? walk_local[bank] : walk_global[bank], meta);
    drain();
    quiet();
    walk_state[counter] = itp_model_pkg::chooser_step(walk_state[counter], toward_local);
    check_provider(walk_pc[counter], walk_state[counter][1],
                   $sformatf("a step toward %s of counter %0d", toward_local ? "local" : "global", counter));
  endtask

  // A record that steps nothing, to move the queue slot on
  task automatic filler_record();
    meta_t meta = '0;
    meta.gtc_index = SCRATCH_GTC;
    meta.ltc_index = SCRATCH_LTC;
    meta.chooser_index = SCRATCH_CHOOSER;
    meta.ckpt = model.alloc;
    retire(TRAINER_PC, walk_global[0], meta);
    drain();
  endtask

  // Six lookups accepted back to back all hash with the same history. The
  // walked pc alternates with another row of its bank and with the still
  // counter of its row, and each must keep its own provider.
  task automatic chooser_stream(int bank);
    bit [47:0] walked = walk_pc[bank];
    bit [47:0] other_row = walked ^ 48'h10;
    bit [47:0] pcs [6] = '{walked, other_row, walked, still_pc[bank], walked, other_row};
    int        first = model.next_sequence;
    response_t r;

    foreach (pcs[i]) begin
      present(pcs[i]);
      tick();
    end
    ticks(6);
    foreach (pcs[i]) begin
      if (!responses.exists(first + i)) fail("bench: stream lookup has no response");
      r = responses[first + i];
      if (pcs[i] == walked && (!r.hit || r.provider != walk_state[bank][1]))
        fail($sformatf("stream lookup %0d of pc %h in chooser bank %0d: hit %b provider %b, expected provider %b",
                       i, pcs[i], bank, r.hit, r.provider, walk_state[bank][1]));
      if (pcs[i] == still_pc[bank] && (!r.hit || r.provider != still_state[bank][1]))
        fail($sformatf("stream lookup %0d of pc %h in chooser bank %0d: hit %b provider %b, expected provider %b",
                       i, pcs[i], bank, r.hit, r.provider, still_state[bank][1]));
    end
    next_redirect = 1'b1;
    next_redirect_ckpt = responses[first].ckpt;
    tick();
    quiet();
  endtask

  task automatic chooser_walks();
    // Three steps toward local, four toward global and two back to weakly
    // local, which visit every state and saturate at both ends
    bit walk [9] = '{1, 1, 1, 0, 0, 0, 0, 1, 1};

    free_checkpoints();
    quiet();
    cfg_write(10'h001, 32'h3);
    local_slots.delete();

    // Both caches hit with different targets for every pc
    for (int bank = 0; bank < 4; bank++) begin
      walk_global[bank] = 48'h0000_0111_1100 + 48'(bank) * 48'h0000_0000_0404;
      walk_local[bank] = 48'h0000_0222_2200 + 48'(bank) * 48'h0000_0000_0808;
      if (target_hash(walk_global[bank]) == target_hash(walk_local[bank])) fail("bench: walk targets share a hash");
      still_pc[bank] = chooser_pc(bank, (bank + 1) % 4, 12'h320 + bank);
      plant_hits(still_pc[bank], walk_global[bank], walk_local[bank]);
    end
    for (int counter = 0; counter < 32; counter++) begin
      walk_pc[counter] = chooser_pc(counter % 4, counter, 12'h300 + counter);
      plant_hits(walk_pc[counter], walk_global[counter % 4], walk_local[counter % 4]);
    end
    drain();
    quiet();
    for (int counter = 0; counter < 32; counter++) begin
      response_t planted = model.predict(walk_pc[counter]);
      if (!planted.meta.gtc_hit || !planted.meta.ltc_hit) fail($sformatf("bench: walked pc %h does not hit both caches", walk_pc[counter]));
      walk_state[counter] = counter_now(walk_pc[counter]);
    end
    for (int bank = 0; bank < 4; bank++) still_state[bank] = counter_now(still_pc[bank]);

    // Walk every counter, checking the provider after each step
    for (int counter = 0; counter < 32; counter++) begin
      check_provider(walk_pc[counter], walk_state[counter][1], "planting");
      foreach (walk[i]) walk_step(counter, walk[i]);
    end
    for (int counter = 0; counter < 32; counter++) check_provider(walk_pc[counter], walk_state[counter][1], "the walks");
    for (int bank = 0; bank < 4; bank++) check_provider(still_pc[bank], still_state[bank][1], "the walks");

    // The queue stores each record in a slot of its own, so a step toward
    // local is taken through every slot. Counter 0 rests weakly local, where
    // such a step shows at once.
    for (int guard = 0; local_slots.num() < model.queue_depth; guard++) begin
      if (guard > 4 * model.queue_depth) fail("bench: steps toward local never reached every queue slot");
      if (local_slots.exists(int'(records_enqueued % model.queue_depth))) begin
        filler_record();
      end else begin
        walk_step(0, 1'b1);
        walk_step(0, 1'b0);
      end
    end

    // Lookup streams after writes of the scratch row, so that no buffered
    // write holds a walked row
    repeat (4) filler_record();
    quiet();
    for (int bank = 0; bank < 4; bank++) chooser_stream(bank);
    for (int counter = 0; counter < 32; counter++) check_provider(walk_pc[counter], walk_state[counter][1], "the lookup streams");
    for (int bank = 0; bank < 4; bank++) check_provider(still_pc[bank], still_state[bank][1], "the lookup streams");
    free_checkpoints();
    quiet();
  endtask

  // ----------------------------------------------------------------------------
  // Test: checkpoints
  // ----------------------------------------------------------------------------

  task automatic test_checkpoints();
    record_t   kept [$];
    bit [31:0] data;
    bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};

    start_up();
    train_three();

    // 40 hits with nothing retired
    for (int i = 0; i < 40; i++) begin
      present(pcs[i % 3]);
      tick();
      if (response_now) kept.push_back('{lookup_pc_of[response_now_sequence], program_target(lookup_pc_of[response_now_sequence]), response_now_value.meta});
    end
    ticks(6);
    if (model.live() != 31) fail($sformatf("bench: %0d live entries", model.live()));
    quiet();
    check_register(10'h002);
    check_register(10'h029);

    // Retires move the head, out-of-range records leave it
    for (int i = 0; i < 5; i++) retire(kept[i].pc, kept[i].target, kept[i].meta);
    drain();
    retire(kept[2].pc, kept[2].target, kept[2].meta);
    drain();
    quiet();
    check_register(10'h002);
    stream(pcs, 12);
    ticks(6);
    quiet();
    check_register(10'h002);

    // Redirect with fold to the open entry of a full file keeps it open
    if (model.live() != 31) fail($sformatf("bench: %0d live entries before the full-file redirect", model.live()));
    next_redirect = 1'b1;
    next_redirect_ckpt = model.alloc;
    next_redirect_fold = 1'b1;
    next_redirect_target = TARGET_C;
    tick();
    stream(pcs, 6);
    ticks(6);
    quiet();
    check_register(10'h002);

    // Then to a live entry in the middle
    next_redirect = 1'b1;
    next_redirect_ckpt = model.head + 5'd10;
    next_redirect_fold = 1'b1;
    next_redirect_target = TARGET_A;
    tick();
    stream(pcs, 6);
    ticks(6);
    quiet();
    check_register(10'h002);

    // Head wraps through the whole file
    for (int round = 0; round < 3; round++) begin
      free_checkpoints();
      auto_retire = 1'b1;
      stream(pcs, 30);
      ticks(6);
      quiet();
      check_register(10'h002);
    end
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Test: registers
  // ----------------------------------------------------------------------------

  task automatic test_registers();
    bit [31:0] data;
    response_t r;
    bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};
    bit [9:0]  unmapped [6] = '{10'h007, 10'h00f, 10'h02b, 10'h030, 10'h100, 10'h3ff};

    start_up();
    model.expect_idle = 1'b1;

    // Reset values
    for (int a = 0; a < 10'h040; a++) if (a != 4 && a != 6) check_register(10'(a));
    check_register(10'h006);

    // CONTROL
    for (int value = 0; value < 8; value++) begin
      cfg_write(10'h001, 32'hffff_fff8 | value);
      check_register(10'h001);
    end
    cfg_write(10'h001, 32'h3);

    // Read-only and unmapped addresses ignore writes
    cfg_write(10'h000, 32'h0);
    cfg_write(10'h002, 32'hffff_ffff);
    cfg_write(10'h003, 32'h0);
    cfg_write(10'h006, 32'hffff_ffff);
    cfg_write(10'h015, 32'hffff_ffff);
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hffff_ffff);
      check_register(unmapped[i]);
    end
    for (int a = 0; a < 10'h02b; a++) if (a != 4 && a != 6) check_register(10'(a));

    // BIST start outside MBIST mode does nothing
    cfg_write(10'h004, 32'h1);
    ticks(3000);
    check_register(10'h005);
    check_register(10'h006);

    // Counters through traffic
    train_three();
    stream(pcs, 40);
    ticks(6);
    next_redirect = 1'b1;
    next_redirect_ckpt = model.alloc - 5'd3;
    tick();
    next_redirect = 1'b1;
    next_redirect_ckpt = model.alloc + 5'd5;
    tick();
    cancel_after_hit(PC_A);
    ticks(8);
    quiet();
    check_counters();
    free_checkpoints();
    quiet();

    // Each counter clears on a write
    for (int a = 10'h020; a <= 10'h02A; a++) begin
      cfg_write(10'(a), 32'h0);
      check_register(10'(a));
    end
    check_counters();

    // Lookup enable off
    cfg_write(10'h001, 32'h2);
    stream(pcs, 6);
    ticks(6);
    cfg_write(10'h001, 32'h3);

    // Training enable off: records move the head only
    cfg_write(10'h001, 32'h1);
    lookup_wait(48'h0000_0bad_0000, r);
    retire(48'h0000_0bad_0000, 48'h0000_0bad_0100, r.meta);
    drain();
    quiet();
    lookup_wait(48'h0000_0bad_0000, r);
    cfg_write(10'h001, 32'h3);
    free_checkpoints();
    quiet();

    // Chooser hash select
    cfg_write(10'h001, 32'h7);
    stream(pcs, 10);
    ticks(6);
    quiet();
    check_register(10'h001);
    cfg_write(10'h001, 32'h3);
    free_checkpoints();
    quiet();

    // Parity errors from flipped bits in an LTC and an LHT entry
    begin
      lookup_wait(PC_A, r);
      quiet();
      if (!r.meta.ltc_hit) fail("PC_A has no LTC entry to flip");
      flip(LTC, r.meta.ltc_index, 7);
      lookup_wait(PC_A, r);
      quiet();
      check_register(10'h025);
      if (model.count_low[PARITY_ERRORS] != 1) fail("bench: the LTC flip made no parity error");
      flip(LHT, lht_index(PC_B), 20);
      lookup_wait(PC_B, r);
      quiet();
      check_register(10'h025);
      if (model.count_low[PARITY_ERRORS] != 2) fail("bench: the LHT flip made no parity error");
      train(PC_A, TARGET_A, 2);
      train(PC_B, TARGET_B, 2);
      quiet();
      free_checkpoints();
      quiet();
    end

    // Displaced lookups: every lookup reads LHT bank 0 while records wait for
    // other rows of that bank
    begin
      longint displaced_before = model.count_low[DISPLACED];
      for (int i = 0; i < 40; i++) begin
        meta_t meta = '0;
        meta.gtc_index = 10'(i * 4);
        meta.ltc_index = 10'(i * 4);
        meta.chooser_index = 14'(i * 4 + 512);
        meta.ckpt = model.alloc;
        retire(48'h0000_0000_8000 + 48'(i) * 48'h10, 48'h0000_0000_9000, meta);
      end
      for (int i = 0; i < 200; i++) begin
        present(48'h0000_0022_0000 + 48'(i % 32) * 48'h10);
        tick();
      end
      ticks(6);
      quiet();
      check_register(10'h028);
      cfg_read(10'h028, data);
      if (data == 0) fail("no lookup displaced while a record waited for a busy LHT bank for 200 cycles");
      check_register(10'h024);
    end
    check_counters();
    free_checkpoints();
    quiet();
    check_register(10'h002);
  endtask

  task automatic flip(table_t which, bit [9:0] index, int bit_number);
    int guard = 0;
    itp_sram_fault_pkg::flip_macro = int'(which) * 4 + index[1:0];
    itp_sram_fault_pkg::flip_row = which == CHOOSER ? index[8:2] : index[9:2];
    itp_sram_fault_pkg::flip_bit = bit_number;
    itp_sram_fault_pkg::flip_requests++;
    #0.01;
    if (itp_sram_fault_pkg::flip_done != itp_sram_fault_pkg::flip_requests)
      fail($sformatf("bit flip in macro %0d matched no SRAM model", itp_sram_fault_pkg::flip_macro));
    itp_sram_fault_pkg::flip_macro = -1;
    model.flip(which, index, bit_number);
  endtask

  // ----------------------------------------------------------------------------
  // Test: reset_clk
  // ----------------------------------------------------------------------------

  task automatic test_reset_clk();
    response_t r;
    bit [31:0] data;
    bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};

    start_up();
    train_three();

    for (int round = 0; round < 3; round++) begin
      longint lookups_before;
      bit [47:0] record_pc = 48'h0000_0000_4560 + 48'(round) * 48'h0010_0000;
      bit [47:0] record_target = 48'h0000_0000_7890 + 48'(round) * 4;

      // Traffic with a control read outstanding
      auto_retire = 1'b1;
      model.expect_idle = 1'b0;
      stream(pcs, 20 + round * 7);
      cfg_start(1'b0, round == 1 ? 10'h020 : 10'h000, 0);
      stream(pcs, 3 + round);
      lookups_before = model.count_high[LOOKUPS];
      clk_reset_assert();
      auto_retire = 1'b0;
      ticks(RESET_CYCLES + round * 11);
      clk_reset_release();

      // The outstanding read returns 0 or the value
      while (phase != SERVING) begin
        tick();
        if (model.cycle - release_cycle > 400) fail("ready never rose after the reset");
      end
      if (!cfg_done) cfg_finish();
      if (round == 1 && cfg_read_data != 0 && (cfg_read_data < model.access_low[LOOKUPS] || cfg_read_data > lookups_before))
        fail($sformatf("LOOKUPS read across the reset gave %0d", cfg_read_data));
      if (round != 1 && cfg_read_data != 0 && cfg_read_data != ID_VALUE)
        fail($sformatf("ID read across the reset gave %h", cfg_read_data));

      // Each interface in the first cycle of ready high, the lookup of a
      // cleared entry with tag zero, and a record built for the lookup of
      // record_pc with the cleared history
      if (round == 2) begin
        next_redirect = 1'b1;
        next_redirect_ckpt = 5'd0;
      end else begin
        present(48'h0000_0000_1230);
        next_cancel = round == 1;
      end
      retire(record_pc, record_target, model.predict(record_pc).meta);
      tick();
      drain();
      ticks(6);
      quiet();
      lookup_wait(48'h0000_0000_1230, r);
      if (r.meta.gtc_tag != 0 || r.meta.ltc_tag != 0) fail("bench: tag-zero lookup has a nonzero tag");
      expect_hit(record_pc, record_target);
      quiet();
      check_counters();
      check_register(10'h001);
      check_register(10'h002);
      free_checkpoints();
      quiet();
    end

    // A request raised in the first cfg_clk cycle of the reset is either
    // completed at once with read data 0 or held until the reset ends
    clk_reset_assert();
    cfg_start(1'b0, 10'h000, 0);
    ticks(RESET_CYCLES + 30);
    clk_reset_release();
    cfg_finish();
    if (cfg_read_data != 0 && cfg_read_data != ID_VALUE) fail($sformatf("read raised as the reset began gave %h", cfg_read_data));
    wait_ready();

    // A request raised well inside the reset, after the reset state has
    // crossed, completes once the reset ends
    clk_reset_assert();
    ticks(60);
    cfg_start(1'b0, 10'h000, 0);
    ticks(300);
    if (cfg_ack !== 1'b0) fail("control request acknowledged during the clk-domain reset");
    clk_reset_release();
    cfg_finish();
    if (cfg_read_data != ID_VALUE) fail($sformatf("first read after the reset gave %h", cfg_read_data));
    wait_ready();
    train(PC_A, TARGET_A, 3);
    quiet();
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Test: reset_cfg
  // ----------------------------------------------------------------------------

  task automatic test_reset_cfg();
    bit [31:0] data;
    bit [47:0] pcs [$] = '{PC_A, PC_B, PC_C};

    start_up();
    train_three();
    lookup_mode = 3;

    // Reset at each handshake step while lookups go on
    for (int step = 0; step < 4; step++) begin
      bit [31:0] old_control = model.control_value();
      bit [31:0] new_control = old_control ^ 32'h2;
      cfg_start(1'b1, 10'h001, new_control);
      case (step)
        0: while (cfg_req !== 1'b1) tick();
        1: begin
          while (cfg_req !== 1'b1) tick();
          ticks(30);
        end
        2: while (cfg_ack !== 1'b1) tick();
        3: while (cfg_req !== 1'b0 || cfg_ack !== 1'b1) tick();
      endcase
      ticks(random_below(5));
      if (trace) $display("trace %0d: cfg_rst_n at handshake step %0d, cfg_req %b cfg_ack %b", model.cycle, step, cfg_req, cfg_ack);
      cfg_rst_n = 1'b0;
      ticks(20 + step * 9);
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0) fail("control outputs not cleared by cfg_rst_n");
      cfg_rst_n = 1'b1;
      ticks(3);

      // The write was performed once or dropped
      cfg_read(10'h001, data);
      if (cfg_aborted) fail("first read after cfg_rst_n aborted");
      if (data[2:0] != old_control[2:0] && data[2:0] != new_control[2:0])
        fail($sformatf("CONTROL %h after a write cut by cfg_rst_n, expected %h or %h", data, old_control, new_control));
      if (step >= 2 && data[2:0] != new_control[2:0]) fail("acknowledged write lost at cfg_rst_n");
      model.training_enable = data[1];
      check_register(10'h000);
    end
    cfg_write(10'h001, 32'h3);
    lookup_mode = 0;
    ticks(8);
    quiet();
    check_counters();

    // Test mode, entered under reset: the port runs from clk with cfg_clk
    // held high
    clk_reset_assert();
    ticks(4);
    test_mode = 1'b1;
    cfg_clock_stopped = 1'b1;
    ticks(RESET_CYCLES);
    clk_reset_release();
    wait_ready();
    check_register(10'h000);
    cfg_write(10'h001, 32'h5);
    check_register(10'h001);
    check_register(10'h003);

    // Back to function, where the reset restores CONTROL
    clk_reset_assert();
    ticks(4);
    test_mode = 1'b0;
    cfg_clock_stopped = 1'b0;
    ticks(RESET_CYCLES);
    clk_reset_release();
    wait_ready();
    check_register(10'h001);
    train(PC_A, TARGET_A, 3);
    quiet();
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Test: mbist
  // ----------------------------------------------------------------------------

  task automatic enter_bist_mode();
    clk_reset_assert();
    ticks(2);
    mbist_mode = 1'b1;
    ticks(RESET_CYCLES);
    clk_reset_release();
    model.bist_fail_expected = '0;
    model.bist_done_expected = 1'b0;
    ticks(400);
  endtask

  task automatic leave_bist_mode();
    clk_reset_assert();
    ticks(2);
    mbist_mode = 1'b0;
    ticks(RESET_CYCLES);
    clk_reset_release();
    model.bist_fail_expected = '0;
    model.bist_done_expected = 1'b0;
    wait_ready();
  endtask

  task automatic run_bist(bit [15:0] failing, int rows [16], output longint measured);
    bit [31:0] data;
    longint    start;
    int        guard = 0;

    check_register(10'h005);
    model.expect_bist_faults(failing, rows);
    cfg_start(1'b1, 10'h004, 32'h1);
    while (cfg_step == 0 && !cfg_done) tick();
    start = cfg_start_cycle;
    cfg_finish();
    cfg_read(10'h005, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0) fail($sformatf("BIST_STATUS %h just after the start", data));
    if (data[31:16] != 0 && data[2] == 1'b0) fail($sformatf("BIST_STATUS %h", data));
    while (mbist_done !== 1'b1) begin
      tick();
      if (mbist_done !== 1'b0 && mbist_done !== 1'b1) fail("mbist_done unknown");
      if (++guard > 9000) fail("BIST did not finish within 8,000 cycles");
    end
    measured = model.cycle - start;
    model.bist_done_expected = 1'b1;
    model.bist_ran = 1'b1;
    ticks(4);
    if (mbist_fail !== |model.bist_fail_expected) fail($sformatf("mbist_fail %b, expected %b", mbist_fail, |model.bist_fail_expected));
    check_register(10'h005);
    for (int n = 0; n < 16; n++) check_register(10'h010 + 10'(n));
    cfg_read(10'h006, data);
    if (data > 2600) fail($sformatf("BIST_CYCLES %0d over 2,600", data));
    if (data > measured || data + 120 < measured) fail($sformatf("BIST_CYCLES %0d against %0d seen at the pins", data, measured));
    check_register(10'h002);
  endtask

  task automatic test_mbist();
    longint    measured;
    response_t r;
    int        no_rows [16] = '{default: 0};

    start_up();
    train(PC_A, TARGET_A, 3);
    quiet();
    enter_bist_mode();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("BIST pins set before a start");
    check_register(10'h002);
    run_bist('0, no_rows, measured);
    $display("FIGURE mbist_cycles %0d", measured);

    // A second run gives the same result
    run_bist('0, no_rows, measured);
    leave_bist_mode();
    check_register(10'h005);
    check_register(10'h006);
    lookup_wait(PC_A, r);
  endtask

  // ----------------------------------------------------------------------------
  // Test: mbist_fault
  // ----------------------------------------------------------------------------

  task automatic test_mbist_fault();
    longint    measured;
    int        banks [4] = '{2, 1, 3, 0};
    int        rows [4] = '{77, 200, 5, 127};
    int        bits [4] = '{63, 12, 31, 40};
    int        no_rows [16] = '{default: 0};
    int        all_rows [16] = '{13, 200, 77, 255, 1, 130, 42, 180, 99, 250, 7, 160, 127, 64, 5, 100};
    bit [31:0] data;

    start_up();
    enter_bist_mode();

    // One macro of each table
    for (int t = 0; t < 4; t++) begin
      int number = t * 4 + banks[t];
      int expected_rows [16] = '{default: 0};
      if (itp_sram_fault_pkg::instances[number] != 1)
        fail($sformatf("stuck bit named macro %0d, which %0d SRAM models matched", number, itp_sram_fault_pkg::instances[number]));
      itp_sram_fault_pkg::clear_stuck();
      arm_stuck(number, rows[t], bits[t], t % 2);
      expected_rows[number] = rows[t];
      run_bist(16'(1) << number, expected_rows, measured);
      if (itp_sram_fault_pkg::stuck_accesses[number] == 0) fail($sformatf("stuck bit in macro %0d was never accessed", number));
    end
    itp_sram_fault_pkg::clear_stuck();

    // Clean run clears the results
    run_bist('0, no_rows, measured);

    // Every macro at once, each with its own row, bit and value. The chooser
    // macros take rows under 128.
    for (int n = 0; n < 16; n++) begin
      int width = n >= 8 && n < 12 ? 32 : 64;
      if (itp_sram_fault_pkg::instances[n] != 1)
        fail($sformatf("macro %0d matched %0d SRAM models", n, itp_sram_fault_pkg::instances[n]));
      arm_stuck(n, all_rows[n], (n * 7 + 3) % width, n % 2);
    end
    run_bist(16'hffff, all_rows, measured);
    for (int n = 0; n < 16; n++) begin
      if (itp_sram_fault_pkg::stuck_accesses[n] == 0) fail($sformatf("stuck bit in macro %0d was never accessed", n));
    end

    // A reset clears every result, then a clean run passes
    clk_reset_assert();
    ticks(RESET_CYCLES);
    clk_reset_release();
    ticks(8);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail($sformatf("mbist_done %b mbist_fail %b after a reset", mbist_done, mbist_fail));
    check_register(10'h005);
    check_register(10'h006);
    for (int n = 0; n < 16; n++) begin
      read_check(10'h010 + 10'(n), data);
      if (data != 0) fail($sformatf("BIST_RESULT_%0d reads %h after a reset", n, data));
    end
    itp_sram_fault_pkg::clear_stuck();
    run_bist('0, no_rows, measured);
    leave_bist_mode();
    check_register(10'h005);
  endtask

  task automatic arm_stuck(int number, int row, int bit_number, bit value);
    itp_sram_fault_pkg::stuck_row[number] = row;
    itp_sram_fault_pkg::stuck_bit[number] = bit_number;
    itp_sram_fault_pkg::stuck_value[number] = value;
    itp_sram_fault_pkg::stuck_accesses[number] = 0;
    itp_sram_fault_pkg::stuck_armed[number] = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Test: random
  // ----------------------------------------------------------------------------

  task automatic test_random();
    bit [47:0] pcs [$];

    start_up();
    for (int i = 0; i < 12; i++) begin
      bit [47:0] pc = 48'h0000_6000_0000 + 48'(random64() & 48'h00ff_fffc);
      pcs.push_back(pc);
      program_targets[pc] = 48'(random64() & 48'hffff_ffff_fffc);
      if (i % 3 == 0) program_alternate[pc] = 48'(random64() & 48'hffff_ffff_fffc);
    end
    auto_retire = 1'b1;
    retire_limit = 24;
    for (int i = 0; i < 6000; i++) begin
      int choice = random_below(100);
      if (random_below(10) != 0) present(pcs[random_below(pcs.size())]);
      if (choice < 6 && response_before && response_before_value.hit && model.cycle != last_redirect_cycle + 1) begin
        next_cancel = 1'b1;
        discard_response_now();
        present(response_before_value.target);
      end else if (choice < 9) begin
        next_redirect = 1'b1;
        next_redirect_ckpt = random_below(4) == 0 ? 5'(random64()) : model.head + 5'(random_below(model.live() + 1));
        next_redirect_fold = random64() & 1;
        next_redirect_target = 48'(random64() & 48'hffff_ffff_fffc);
      end
      retire_enable = random_below(8) != 0;
      tick();
      if (i % 1500 == 1499) begin
        retire_enable = 1'b1;
        quiet();
        check_counters();
        check_register(10'h002);
        auto_retire = 1'b1;
      end
    end
    retire_enable = 1'b1;
    quiet();
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    fork
      begin
        #200us;
        fail("watchdog");
      end
    join_none
    case (test_name)
      "workload":    test_workload();
      "redirect":    test_redirect();
      "cancel":      test_cancel();
      "order":       test_order();
      "checkpoints": test_checkpoints();
      "registers":   test_registers();
      "reset_clk":   test_reset_clk();
      "reset_cfg":   test_reset_cfg();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
