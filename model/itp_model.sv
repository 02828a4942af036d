// ==============================================================================
// itp_model.sv
// Transaction-level reference model of the predictor
// ==============================================================================

package itp_model_pkg;

  // ----------------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------------

  typedef struct packed {
    bit [7:0]  ltc_target_hash;
    bit [7:0]  gtc_target_hash;
    bit [4:0]  ckpt;
    bit        ckpt_taken;
    bit        ltc_hit;
    bit        gtc_hit;
    bit [13:0] chooser_index;
    bit [11:0] ltc_tag;
    bit [9:0]  ltc_index;
    bit [11:0] gtc_tag;
    bit [9:0]  gtc_index;
  } meta_t;

  typedef enum int {
    GTC     = 0,
    LTC     = 1,
    LHT     = 2,
    CHOOSER = 3
  } table_t;

  typedef enum int {
    LOOKUPS         = 0,
    GLOBAL_HITS     = 1,
    LOCAL_HITS      = 2,
    UPDATES         = 3,
    QUEUE_FULL      = 4,
    PARITY_ERRORS   = 5,
    REDIRECTS       = 6,
    STALE_REDIRECTS = 7,
    DISPLACED       = 8,
    CKPT_FULL       = 9,
    CANCELS         = 10
  } counter_t;

  localparam int COUNTERS = 11;
  localparam bit [31:0] ID_VALUE = 32'h49545001;

  typedef struct {
    bit [63:0] word;
    longint    cycle;
  } version_t;

  typedef struct {
    int        serial;
    bit [47:0] pc;
    bit [39:0] history;
    bit        lookup_enable;
    bit        hash_select;
    longint    accepted;
  } lookup_t;

  typedef struct {
    bit        valid;
    bit        hit;
    bit        provider;
    bit [47:0] target;
    bit [4:0]  ckpt;
    meta_t     meta;
  } response_t;

  typedef struct {
    bit        hit;
    bit [47:0] target;
    bit [15:0] history;
    bit        parity_error;
    bit        displaced;
  } read_t;

  typedef struct {
    bit        in_service;
    bit        lookup_valid;
    bit [47:0] lookup_pc;
    bit        cancel;
    bit        redirect_valid;
    bit [4:0]  redirect_ckpt;
    bit [47:0] redirect_target;
    bit        redirect_fold;
    bit        retire_accepted;
    bit [47:0] retire_pc;
    bit [47:0] retire_target;
    meta_t     retire_meta;
    bit        queue_full;
  } cycle_inputs_t;

  // ----------------------------------------------------------------------------
  // Hashes
  // ----------------------------------------------------------------------------

  function automatic bit [7:0] target_hash(bit [47:0] t);
    return t[9:2] ^ t[17:10] ^ t[25:18] ^ t[33:26] ^ t[41:34] ^ {2'b00, t[47:42]};
  endfunction

  function automatic bit [39:0] fold(bit [39:0] g, bit [47:0] t);
    return {g[35:0], 4'b0000} ^ {32'h0, target_hash(t)};
  endfunction

  function automatic bit [9:0] gtc_index(bit [47:0] pc, bit [39:0] g);
    return pc[11:2] ^ pc[21:12] ^ g[9:0] ^ g[19:10] ^ g[29:20] ^ g[39:30];
  endfunction

  function automatic bit [11:0] gtc_tag(bit [47:0] pc, bit [39:0] g);
    return pc[33:22] ^ pc[45:34] ^ g[27:16] ^ g[39:28];
  endfunction

  function automatic bit [9:0] lht_index(bit [47:0] pc);
    return pc[11:2] ^ pc[21:12];
  endfunction

  function automatic bit [13:0] lht_tag(bit [47:0] pc);
    return pc[35:22] ^ {2'b00, pc[47:36]};
  endfunction

  function automatic bit [9:0] ltc_index(bit [47:0] pc, bit [15:0] h);
    return pc[11:2] ^ pc[21:12] ^ h[9:0] ^ {4'b0000, h[15:10]};
  endfunction

  function automatic bit [11:0] ltc_tag(bit [47:0] pc, bit [15:0] h);
    return pc[33:22] ^ pc[45:34] ^ {h[5:0], h[15:10]};
  endfunction

  function automatic bit [13:0] chooser_index(bit [47:0] pc, bit [39:0] g, bit hash_select);
    return hash_select ? pc[15:2] ^ g[13:0] : pc[15:2];
  endfunction

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  function automatic bit [63:0] cache_entry(bit [47:0] target, bit [11:0] tag, bit [1:0] hysteresis);
    bit [62:0] body = {1'b1, hysteresis, tag, target};
    return {^body, body};
  endfunction

  function automatic bit [31:0] lht_entry(bit [15:0] history, bit [13:0] tag);
    bit [30:0] body = {1'b1, tag, history};
    return {^body, body};
  endfunction

  function automatic read_t read_cache(bit [63:0] word, bit [11:0] tag);
    read_t result = '{default: 0};
    bit valid = word[62];
    bit good = (^word) == 1'b0;
    result.parity_error = valid && !good;
    result.hit = valid && good && word[59:48] == tag;
    if (result.hit) result.target = word[47:0];
    return result;
  endfunction

  function automatic read_t read_lht(bit [31:0] word, bit [13:0] tag);
    read_t result = '{default: 0};
    bit valid = word[30];
    bit good = (^word) == 1'b0;
    result.parity_error = valid && !good;
    result.hit = valid && good && word[29:16] == tag;
    if (result.hit) result.history = word[15:0];
    return result;
  endfunction

  function automatic bit [63:0] update_cache(bit [63:0] word, bit [11:0] tag, bit [47:0] t);
    read_t entry = read_cache(word, tag);
    bit [1:0] hysteresis = word[61:60];
    if (entry.hit && entry.target == t) begin
      return cache_entry(t, tag, hysteresis == 2'd3 ? 2'd3 : hysteresis + 2'd1);
    end
    if (entry.hit) begin
      if (hysteresis != 2'd0) return cache_entry(entry.target, tag, hysteresis - 2'd1);
      return cache_entry(t, tag, 2'd0);
    end
    if (word[62] && (^word) == 1'b0 && hysteresis != 2'd0) begin
      return cache_entry(word[47:0], word[59:48], hysteresis - 2'd1);
    end
    return cache_entry(t, tag, 2'd0);
  endfunction

  function automatic bit [31:0] update_lht(bit [31:0] word, bit [47:0] pc, bit [47:0] t);
    read_t entry = read_lht(word, lht_tag(pc));
    bit [7:0] hash = target_hash(t);
    if (entry.hit) return lht_entry({entry.history[13:0], 2'b00} ^ {12'h0, hash[3:0]}, lht_tag(pc));
    return lht_entry({12'h0, hash[3:0]}, lht_tag(pc));
  endfunction

  // Counter states in order: 01 strongly global, 00, 10, 11 strongly local
  function automatic bit [1:0] chooser_step(bit [1:0] counter, bit toward_local);
    case (counter)
      2'b01:   return toward_local ? 2'b00 : 2'b01;
      2'b00:   return toward_local ? 2'b10 : 2'b01;
      2'b10:   return toward_local ? 2'b11 : 2'b00;
      default: return toward_local ? 2'b11 : 2'b10;
    endcase
  endfunction

  function automatic bit [63:0] update_chooser(bit [63:0] row, meta_t m, bit [47:0] t);
    int position = 2 * m.chooser_index[13:9];
    bit global_right = m.gtc_target_hash == target_hash(t);
    bit local_right = m.ltc_target_hash == target_hash(t);
    if (m.gtc_hit && m.ltc_hit && global_right != local_right) begin
      row[position +: 2] = chooser_step(row[position +: 2], local_right);
    end
    return row;
  endfunction

  // ----------------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------------

  class itp_model;

    int        queue_depth = 16;
    int        settle_window = 528;
    longint    cycle = 0;
    int        next_sequence = 0;

    // Tables, each entry a settled word and the versions written since
    bit [63:0] settled [4][1024];
    version_t  versions [int][$];
    longint    bank_update [4][4];

    bit        lookup_enable;
    bit        training_enable;
    bit        hash_select;

    bit [39:0] history;
    bit [39:0] file [32];
    bit [4:0]  head;
    bit [4:0]  alloc;
    bit [4:0]  head_lagged;

    longint    count_low [COUNTERS];
    longint    count_high [COUNTERS];
    bit        clearing [COUNTERS];

    lookup_t   in_flight [$];
    bit        response_taken;
    bit [47:0] response_target;

    bit [4:0]  head_ring [1024];
    bit [4:0]  alloc_ring [1024];

    // Control accesses
    longint    access_first;
    longint    access_last;
    longint    access_low [COUNTERS];
    longint    access_high [COUNTERS];
    bit        expect_idle;

    // BIST results
    bit [15:0] bist_fail_expected;
    bit [7:0]  bist_row_expected [16];
    bit        bist_done_expected;
    bit        bist_ran;

    function new();
      reset();
    endfunction

    function void set_queue_depth(int depth);
      queue_depth = depth;
      settle_window = 32 * depth + 16;
    endfunction

    function int completion_bound();
      return 3 * queue_depth + 16;
    endfunction

    // Reset followed by the table clear
    function void reset();
      foreach (settled[t, i]) settled[t][i] = '0;
      versions.delete();
      foreach (bank_update[t, b]) bank_update[t][b] = -1000000;
      lookup_enable = 1'b1;
      training_enable = 1'b1;
      hash_select = 1'b0;
      history = '0;
      foreach (file[i]) file[i] = '0;
      head = '0;
      alloc = '0;
      head_lagged = '0;
      foreach (count_low[i]) begin
        count_low[i] = 0;
        count_high[i] = 0;
        clearing[i] = 1'b0;
      end
      in_flight.delete();
      response_taken = 1'b0;
      expect_idle = 1'b1;
      bist_fail_expected = '0;
      foreach (bist_row_expected[n]) bist_row_expected[n] = '0;
      bist_done_expected = 1'b0;
      bist_ran = 1'b0;
    endfunction

    // --------------------------------------------------------------------------
    // Table access
    // --------------------------------------------------------------------------

    function int key(int table_number, int index);
      return table_number * 1024 + index;
    endfunction

    function bit [63:0] current(int table_number, int index);
      int k = key(table_number, index);
      if (versions.exists(k) && versions[k].size() > 0) return versions[k][$].word;
      return settled[table_number][index];
    endfunction

    function void write(int table_number, int index, bit [63:0] word, int bank);
      version_t version;
      version.word = word;
      version.cycle = cycle;
      versions[key(table_number, index)].push_back(version);
      bank_update[table_number][bank] = cycle;
    endfunction

    // Words that a read at or before cycle upto may return
    function void readable(int table_number, int index, longint upto, ref bit [63:0] words[$]);
      int k = key(table_number, index);
      words.delete();
      if (versions.exists(k)) begin
        while (versions[k].size() > 0 && versions[k][0].cycle < upto - settle_window) begin
          settled[table_number][index] = versions[k][0].word;
          void'(versions[k].pop_front());
        end
      end
      words.push_back(settled[table_number][index]);
      if (versions.exists(k)) begin
        version_t list [$] = versions[k];
        foreach (list[i]) begin
          if (list[i].cycle <= upto) words.push_back(list[i].word);
        end
      end
    endfunction

    function bit displaceable(int table_number, int bank, longint upto);
      return bank_update[table_number][bank] > upto - settle_window;
    endfunction

    // All accepted records have been written, after a quiet wait
    function void settle_all();
      foreach (versions[k]) begin
        if (versions[k].size() > 0) settled[k / 1024][k % 1024] = versions[k][$].word;
      end
      versions.delete();
      foreach (bank_update[t, b]) bank_update[t][b] = -1000000;
    endfunction

    function bit updates_pending();
      foreach (versions[k]) if (versions[k].size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    // Stored bit flipped through the macro hook
    function void flip(int table_number, int index, int bit_number);
      settle_all();
      settled[table_number][index][bit_number] = ~settled[table_number][index][bit_number];
    endfunction

    // --------------------------------------------------------------------------
    // Counters
    // --------------------------------------------------------------------------

    function void count(counter_t which, bit certain = 1'b1, bit possible = 1'b1);
      if (possible) count_high[which]++;
      if (certain && possible && !clearing[which]) count_low[which]++;
    endfunction

    // Clear-on-write lands at an unknown cycle between start and end
    function void clear_start(int which);
      count_low[which] = 0;
      count_high[which] = 0;
      clearing[which] = 1'b1;
    endfunction

    function void clear_end(int which);
      clearing[which] = 1'b0;
    endfunction

    function int live();
      return 5'(alloc - head);
    endfunction

    function bit live_or_open(bit [4:0] k);
      return 5'(k - head) <= 5'(alloc - head);
    endfunction

    // --------------------------------------------------------------------------
    // Registers
    // --------------------------------------------------------------------------

    function bit [31:0] control_value();
      return {29'h0, hash_select, training_enable, lookup_enable};
    endfunction

    // The clk side performs an access at some cycle between the request and
    // the acknowledge.
    function void access_start();
      access_first = cycle;
      foreach (access_low[i]) access_low[i] = count_low[i];
    endfunction

    function void access_end();
      access_last = cycle;
      foreach (access_high[i]) access_high[i] = count_high[i];
    endfunction

    // Expected result of stuck cells, one row per failing macro. March C-
    // first reads a stuck cell against its stuck value in up(r0,w1) or
    // up(r1,w0), so the stuck row is the first failing row.
    function void expect_bist_faults(bit [15:0] failing, int rows [16]);
      bist_fail_expected = failing;
      foreach (bist_row_expected[n]) bist_row_expected[n] = failing[n] ? 8'(rows[n]) : 8'h00;
      bist_done_expected = 1'b0;
    endfunction

    // Empty string when a read of address returned data that the model allows
    function string register_problem(bit [9:0] address, bit [31:0] data, bit bist_mode);
      case (address) inside
        10'h000: if (data != ID_VALUE) return $sformatf("ID reads %h", data);
        10'h001: if (data[2:0] != control_value()[2:0]) return $sformatf("CONTROL reads %h, expected %h", data, control_value());
        10'h002: begin
          bit found = 1'b0;
          if (data[0] !== 1'b0) return $sformatf("STATUS %h shows the clear busy", data);
          if (data[3] !== bist_mode) return $sformatf("STATUS %h, mbist_mode bit wrong", data);
          if (expect_idle && (data[1] !== 1'b0 || data[2] !== 1'b1)) return $sformatf("STATUS %h not idle with no update in flight", data);
          for (longint c = access_first; c <= access_last; c++) begin
            if (cycle - c < 1000 && head_ring[c % 1024] == data[12:8] && alloc_ring[c % 1024] == data[20:16]) found = 1'b1;
          end
          if (access_last >= cycle - 1 && head == data[12:8] && alloc == data[20:16]) found = 1'b1;
          if (!found) return $sformatf("STATUS %h: head %0d alloc %0d, expected head %0d alloc %0d", data, data[12:8], data[20:16], head, alloc);
        end
        10'h003: if (data != queue_depth) return $sformatf("QUEUE_DEPTH reads %0d", data);
        10'h005: begin
          bit [31:0] expected = {bist_fail_expected, 13'h0, |bist_fail_expected, bist_done_expected, 1'b0};
          if (data != expected) return $sformatf("BIST_STATUS reads %h, expected %h", data, expected);
        end
        10'h006: if (!bist_ran && data != 0) return $sformatf("BIST_CYCLES reads %0d with no run since the reset", data);
        [10'h010 : 10'h01F]: begin
          int n = address - 10'h010;
          bit [31:0] expected = {23'h0, bist_fail_expected[n], bist_fail_expected[n] ? bist_row_expected[n] : 8'h00};
          if (data != expected) return $sformatf("BIST_RESULT_%0d reads %h, expected %h", n, data, expected);
        end
        [10'h020 : 10'h02A]: begin
          int n = address - 10'h020;
          if (data < access_low[n] || data > access_high[n])
            return $sformatf("counter %h reads %0d, expected %0d to %0d", address, data, access_low[n], access_high[n]);
        end
        10'h004: ;
        default: if (data != 0) return $sformatf("unmapped address %h reads %h", address, data);
      endcase
      return "";
    endfunction

    // --------------------------------------------------------------------------
    // Responses
    // --------------------------------------------------------------------------

    function bit response_due();
      return in_flight.size() > 0 && in_flight[0].accepted + 6 == cycle;
    endfunction

    function bit response_overdue();
      return in_flight.size() > 0 && in_flight[0].accepted + 6 < cycle;
    endfunction

    // Checks the response on the pins in this cycle. Empty string when it
    // matches one outcome that the specification allows.
    function string check_response(response_t r, output int serial);
      lookup_t   lookup;
      bit [63:0] words [$];
      read_t     options [$];
      bit [9:0]  global_index;
      bit [11:0] global_tag;
      bit [13:0] choice_index;
      bit        full;
      bit        full_possible;
      bit        provider_exists;
      bit        matched;
      bit        gtc_parity_any, gtc_parity_all, gtc_displaced_any, gtc_displaced_all;
      bit        lht_parity_any, lht_parity_all, lht_displaced_any, lht_displaced_all;
      bit        ltc_parity_any, ltc_parity_all, ltc_displaced_any, ltc_displaced_all;
      bit        chooser_displaced_any, chooser_displaced_all;

      response_taken = 1'b0;
      serial = -1;
      if (!response_due()) begin
        if (r.valid) return "response with no lookup due";
        return "";
      end
      lookup = in_flight.pop_front();
      serial = lookup.serial;
      if (!r.valid) return $sformatf("no response for the lookup of pc %h accepted in cycle %0d", lookup.pc, lookup.accepted);

      global_index = gtc_index(lookup.pc, lookup.history);
      global_tag = gtc_tag(lookup.pc, lookup.history);
      choice_index = chooser_index(lookup.pc, lookup.history, lookup.hash_select);
      if (r.meta.gtc_index != global_index || r.meta.gtc_tag != global_tag)
        return $sformatf("pc %h history %h: meta gtc index/tag %h/%h, expected %h/%h",
                         lookup.pc, lookup.history, r.meta.gtc_index, r.meta.gtc_tag, global_index, global_tag);
      if (r.meta.chooser_index != choice_index)
        return $sformatf("pc %h: meta chooser index %h, expected %h", lookup.pc, r.meta.chooser_index, choice_index);
      if (r.ckpt != alloc || r.meta.ckpt != alloc)
        return $sformatf("pc %h: checkpoint %0d, meta %0d, expected the open entry %0d", lookup.pc, r.ckpt, r.meta.ckpt, alloc);

      // GTC
      options.delete();
      readable(GTC, global_index, cycle, words);
      if (lookup.lookup_enable) foreach (words[i]) options.push_back(read_cache(words[i], global_tag));
      else options.push_back('{default: 0});
      if (displaceable(GTC, global_index[1:0], cycle)) options.push_back('{displaced: 1, default: 0});
      matched = 1'b0;
      gtc_parity_all = 1'b1; gtc_parity_any = 1'b0; gtc_displaced_all = 1'b1; gtc_displaced_any = 1'b0;
      foreach (options[i]) begin
        if (options[i].hit != r.meta.gtc_hit) continue;
        if (r.meta.gtc_target_hash != (options[i].hit ? target_hash(options[i].target) : 8'h00)) continue;
        if (r.hit && !r.provider && r.target != options[i].target) continue;
        matched = 1'b1;
        gtc_parity_any |= options[i].parity_error; gtc_parity_all &= options[i].parity_error;
        gtc_displaced_any |= options[i].displaced; gtc_displaced_all &= options[i].displaced;
      end
      if (!matched)
        return $sformatf("pc %h: GTC entry %h (tag %h) gives no outcome with hit %b, hash %h, response hit %b provider %b target %h; current word %h",
                         lookup.pc, global_index, global_tag, r.meta.gtc_hit, r.meta.gtc_target_hash, r.hit, r.provider, r.target,
                         current(GTC, global_index));

      // LHT
      options.delete();
      readable(LHT, lht_index(lookup.pc), cycle, words);
      if (lookup.lookup_enable) foreach (words[i]) options.push_back(read_lht(words[i][31:0], lht_tag(lookup.pc)));
      else options.push_back('{default: 0});
      if (displaceable(LHT, lht_index(lookup.pc) & 3, cycle)) options.push_back('{displaced: 1, default: 0});
      matched = 1'b0;
      lht_parity_all = 1'b1; lht_parity_any = 1'b0; lht_displaced_all = 1'b1; lht_displaced_any = 1'b0;
      foreach (options[i]) begin
        if (r.meta.ltc_index != ltc_index(lookup.pc, options[i].history)) continue;
        if (r.meta.ltc_tag != ltc_tag(lookup.pc, options[i].history)) continue;
        matched = 1'b1;
        lht_parity_any |= options[i].parity_error; lht_parity_all &= options[i].parity_error;
        lht_displaced_any |= options[i].displaced; lht_displaced_all &= options[i].displaced;
      end
      if (!matched)
        return $sformatf("pc %h: meta ltc index/tag %h/%h match no local history of LHT entry %h (current word %h, expected %h/%h)",
                         lookup.pc, r.meta.ltc_index, r.meta.ltc_tag, lht_index(lookup.pc), current(LHT, lht_index(lookup.pc)),
                         ltc_index(lookup.pc, read_lht(current(LHT, lht_index(lookup.pc)), lht_tag(lookup.pc)).history),
                         ltc_tag(lookup.pc, read_lht(current(LHT, lht_index(lookup.pc)), lht_tag(lookup.pc)).history));

      // LTC
      options.delete();
      readable(LTC, r.meta.ltc_index, cycle, words);
      if (lookup.lookup_enable) foreach (words[i]) options.push_back(read_cache(words[i], r.meta.ltc_tag));
      else options.push_back('{default: 0});
      if (displaceable(LTC, r.meta.ltc_index[1:0], cycle)) options.push_back('{displaced: 1, default: 0});
      matched = 1'b0;
      ltc_parity_all = 1'b1; ltc_parity_any = 1'b0; ltc_displaced_all = 1'b1; ltc_displaced_any = 1'b0;
      foreach (options[i]) begin
        if (options[i].hit != r.meta.ltc_hit) continue;
        if (r.meta.ltc_target_hash != (options[i].hit ? target_hash(options[i].target) : 8'h00)) continue;
        if (r.hit && r.provider && r.target != options[i].target) continue;
        matched = 1'b1;
        ltc_parity_any |= options[i].parity_error; ltc_parity_all &= options[i].parity_error;
        ltc_displaced_any |= options[i].displaced; ltc_displaced_all &= options[i].displaced;
      end
      if (!matched)
        return $sformatf("pc %h: LTC entry %h (tag %h) gives no outcome with hit %b, hash %h, response hit %b provider %b target %h; current word %h",
                         lookup.pc, r.meta.ltc_index, r.meta.ltc_tag, r.meta.ltc_hit, r.meta.ltc_target_hash, r.hit, r.provider, r.target,
                         current(LTC, r.meta.ltc_index));

      // Chooser
      options.delete();
      readable(CHOOSER, choice_index[8:0], cycle, words);
      foreach (words[i]) begin
        read_t candidate = '{default: 0};
        bit [1:0] counter = words[i][2 * choice_index[13:9] +: 2];
        candidate.hit = lookup.lookup_enable ? counter[1] : 1'b0;
        options.push_back(candidate);
      end
      if (displaceable(CHOOSER, choice_index[1:0], cycle)) options.push_back('{displaced: 1, default: 0});
      chooser_displaced_all = 1'b1; chooser_displaced_any = 1'b0;
      matched = 1'b0;
      foreach (options[i]) begin
        if (r.hit && r.meta.gtc_hit && r.meta.ltc_hit && r.provider != options[i].hit) continue;
        matched = 1'b1;
        chooser_displaced_any |= options[i].displaced; chooser_displaced_all &= options[i].displaced;
      end
      if (!matched)
        return $sformatf("pc %h: both caches hit and provider %b matches no chooser counter at %h (current row %h)",
                         lookup.pc, r.provider, choice_index, current(CHOOSER, choice_index[8:0]));

      // Response. The head move of a record accepted in the previous cycle
      // may or may not count yet.
      provider_exists = r.meta.gtc_hit || r.meta.ltc_hit;
      full = live() >= 31 && 5'(alloc - head_lagged) >= 31;
      full_possible = live() >= 31 || 5'(alloc - head_lagged) >= 31;
      if (r.hit && !(provider_exists && !full) || !r.hit && provider_exists && !full_possible)
        return $sformatf("pc %h: hit %b, expected %b (gtc %b ltc %b, %0d live)", lookup.pc, r.hit,
                         provider_exists && !full, r.meta.gtc_hit, r.meta.ltc_hit, live());
      if (r.hit && !(r.meta.gtc_hit && r.meta.ltc_hit) && r.provider != r.meta.ltc_hit)
        return $sformatf("pc %h: provider %b with gtc hit %b ltc hit %b", lookup.pc, r.provider, r.meta.gtc_hit, r.meta.ltc_hit);
      if (!r.hit && (r.target != 0 || r.provider != 0))
        return $sformatf("pc %h: miss with target %h provider %b", lookup.pc, r.target, r.provider);
      if (r.meta.ckpt_taken != r.hit)
        return $sformatf("pc %h: meta ckpt_taken %b with hit %b", lookup.pc, r.meta.ckpt_taken, r.hit);

      // Counters of responses
      if (r.hit && !r.provider) count(GLOBAL_HITS);
      if (r.hit && r.provider) count(LOCAL_HITS);
      if (provider_exists && !r.hit) count(CKPT_FULL);
      count(PARITY_ERRORS, gtc_parity_all || lht_parity_all || ltc_parity_all,
            gtc_parity_any || lht_parity_any || ltc_parity_any);
      count(DISPLACED, gtc_displaced_all || lht_displaced_all || ltc_displaced_all || chooser_displaced_all,
            gtc_displaced_any || lht_displaced_any || ltc_displaced_any || chooser_displaced_any);

      response_taken = r.hit;
      response_target = r.target;
      return "";
    endfunction

    // --------------------------------------------------------------------------
    // End of a cycle
    // --------------------------------------------------------------------------

    // Applies the inputs of this cycle and returns the serial number of a
    // lookup accepted in it, or -1.
    function int step(cycle_inputs_t inputs);
      bit [39:0] history_before = history;
      bit [4:0]  alloc_before = alloc;
      int        serial = -1;

      head_ring[cycle % 1024] = head;
      alloc_ring[cycle % 1024] = alloc;

      // Response of this cycle
      if (response_taken) begin
        alloc = alloc + 5'd1;
        history = fold(history, response_target);
        file[alloc] = history;
      end
      response_taken = 1'b0;

      // Redirect, or else cancel
      if (inputs.in_service && inputs.redirect_valid) begin
        bit [4:0] k = inputs.redirect_ckpt;
        in_flight.delete();
        if (inputs.cancel) count(CANCELS, 1'b0, 1'b1);
        if (live_or_open(k)) begin
          count(REDIRECTS);
          if (!inputs.redirect_fold) begin
            history = file[k];
            alloc = k;
          end else if (5'(k + 5'd1) == head) begin
            history = fold(file[k], inputs.redirect_target);
            alloc = k;
            file[k] = history;
          end else begin
            history = fold(file[k], inputs.redirect_target);
            alloc = k + 5'd1;
            file[alloc] = history;
          end
        end else begin
          count(STALE_REDIRECTS);
        end
      end else if (inputs.in_service && inputs.cancel) begin
        count(CANCELS);
        in_flight.delete();
        history = history_before;
        alloc = alloc_before;
      end

      // Retire
      head_lagged = head;
      if (inputs.retire_accepted) begin
        bit [4:0] new_head = inputs.retire_meta.ckpt + 5'(inputs.retire_meta.ckpt_taken);
        count(UPDATES);
        if (5'(new_head - head) <= 5'(alloc - head)) head = new_head;
        if (training_enable) retire_update(inputs.retire_pc, inputs.retire_target, inputs.retire_meta);
      end
      if (inputs.in_service && inputs.queue_full) count(QUEUE_FULL);

      // Lookup of this cycle hashes with the history of the next one
      if (inputs.in_service && inputs.lookup_valid) begin
        count(LOOKUPS);
        serial = next_sequence++;
        if (!(inputs.redirect_valid)) begin
          lookup_t lookup;
          lookup.serial = serial;
          lookup.pc = inputs.lookup_pc;
          lookup.history = history;
          lookup.lookup_enable = lookup_enable;
          lookup.hash_select = hash_select;
          lookup.accepted = cycle;
          in_flight.push_back(lookup);
        end
      end

      cycle++;
      return serial;
    endfunction

    function void retire_update(bit [47:0] pc, bit [47:0] t, meta_t m);
      write(GTC, m.gtc_index, update_cache(current(GTC, m.gtc_index), m.gtc_tag, t), m.gtc_index[1:0]);
      write(LTC, m.ltc_index, update_cache(current(LTC, m.ltc_index), m.ltc_tag, t), m.ltc_index[1:0]);
      write(LHT, lht_index(pc), {32'h0, update_lht(current(LHT, lht_index(pc)), pc, t)}, lht_index(pc) & 3);
      write(CHOOSER, m.chooser_index[8:0], update_chooser(current(CHOOSER, m.chooser_index[8:0]), m, t), m.chooser_index[1:0]);
    endfunction

    // Expected response of a lookup of pc in a quiet window, with the
    // current history and no checkpoint limit
    function response_t predict(bit [47:0] pc);
      response_t r = '{default: 0};
      read_t global_read, local_history, local_read;
      bit [1:0] counter;
      if (!lookup_enable) return r;
      r.meta.gtc_index = gtc_index(pc, history);
      r.meta.gtc_tag = gtc_tag(pc, history);
      global_read = read_cache(current(GTC, r.meta.gtc_index), r.meta.gtc_tag);
      local_history = read_lht(current(LHT, lht_index(pc)), lht_tag(pc));
      r.meta.ltc_index = ltc_index(pc, local_history.history);
      r.meta.ltc_tag = ltc_tag(pc, local_history.history);
      local_read = read_cache(current(LTC, r.meta.ltc_index), r.meta.ltc_tag);
      r.meta.chooser_index = chooser_index(pc, history, hash_select);
      counter = current(CHOOSER, r.meta.chooser_index[8:0])[2 * r.meta.chooser_index[13:9] +: 2];
      r.meta.gtc_hit = global_read.hit;
      r.meta.ltc_hit = local_read.hit;
      r.meta.gtc_target_hash = global_read.hit ? target_hash(global_read.target) : 8'h00;
      r.meta.ltc_target_hash = local_read.hit ? target_hash(local_read.target) : 8'h00;
      r.hit = global_read.hit || local_read.hit;
      r.provider = local_read.hit && (!global_read.hit || counter[1]);
      r.target = r.provider ? local_read.target : global_read.target;
      return r;
    endfunction

  endclass

endpackage
