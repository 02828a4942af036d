// ==============================================================================
// itp_sram_fault_pkg.sv
// Stuck-bit and bit-flip hooks of the SRAM models
// ==============================================================================

`timescale 1ns / 1ps

package itp_sram_fault_pkg;

  // ----------------------------------------------------------------------------
  // Macro registry
  // ----------------------------------------------------------------------------

  // Macro numbers follow the BIST registers: GTC banks 0 to 3, LTC 4 to 7,
  // LHT 8 to 11 and chooser 12 to 15.
  int instances [16] = '{default: 0};
  int unknown_instances = 0;

  // The table name is the last one in the path and the bank number is the first
  // digit after it that follows "bank", so that hierarchical, escaped and
  // flattened names all resolve.
  function automatic int macro_number(string path);
    string lower = path.tolower();
    string names [4] = '{"gtc", "ltc", "lht", "chooser"};
    int table_number = -1;
    int table_end = -1;
    int bank = -1;

    for (int t = 0; t < 4; t++) begin
      int length = names[t].len();
      for (int i = 0; i + length <= lower.len(); i++) begin
        if (lower.substr(i, i + length - 1) == names[t] && i + length > table_end) begin
          table_number = t;
          table_end = i + length;
        end
      end
    end
    if (table_number < 0) return -1;

    for (int i = table_end; i + 4 <= lower.len(); i++) begin
      if (lower.substr(i, i + 3) == "bank") begin
        for (int j = i + 4; j < lower.len(); j++) begin
          if (lower[j] >= "0" && lower[j] <= "9") begin
            bank = lower[j] - "0";
            break;
          end
        end
        break;
      end
    end
    if (bank < 0 || bank > 3) return -1;
    return table_number * 4 + bank;
  endfunction

  function automatic int register_macro(string path);
    int number = macro_number(path);
    if (number < 0) unknown_instances++;
    else instances[number]++;
    return number;
  endfunction

  // ----------------------------------------------------------------------------
  // Stuck bit
  // ----------------------------------------------------------------------------

  // Each macro has its own stuck cell, so that one BIST run can fail all 16.
  bit stuck_armed    [16] = '{default: 1'b0};
  int stuck_row      [16] = '{default: 0};
  int stuck_bit      [16] = '{default: 0};
  bit stuck_value    [16] = '{default: 1'b0};
  int stuck_accesses [16] = '{default: 0};

  function automatic logic [63:0] apply_stuck(int number, int row, logic [63:0] word);
    if (number >= 0 && number < 16 && stuck_armed[number] && row == stuck_row[number]) begin
      word[stuck_bit[number]] = stuck_value[number];
      stuck_accesses[number]++;
    end
    return word;
  endfunction

  function automatic void clear_stuck();
    foreach (stuck_armed[n]) begin
      stuck_armed[n] = 1'b0;
      stuck_accesses[n] = 0;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Bit flip
  // ----------------------------------------------------------------------------

  // A request is taken by the model whose number matches, which then raises
  // flip_done to flip_requests.
  int flip_requests = 0;
  int flip_done = 0;
  int flip_macro = -1;
  int flip_row = 0;
  int flip_bit = 0;

endpackage
