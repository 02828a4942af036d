// ==============================================================================
// fakeram7_128x64.v
// Behavioural model of the 128x64 SRAM macro
// ==============================================================================

module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input       [6:0]  addr_in,
    input              we_in,
    input       [63:0] wd_in,
    input              clk,
    input              ce_in
);

  reg [63:0] memory [0:127];
  integer macro_number;

  initial macro_number = itp_sram_fault_pkg::register_macro($sformatf("%m"));

  // ----------------------------------------------------------------------------
  // Single port access
  // ----------------------------------------------------------------------------

  // A write replaces the row and the read returns its old contents.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= itp_sram_fault_pkg::apply_stuck(macro_number, addr_in, memory[addr_in]);
      if (we_in) memory[addr_in] <= itp_sram_fault_pkg::apply_stuck(macro_number, addr_in, wd_in);
    end else begin
      rd_out <= 'x;
    end
  end

  // ----------------------------------------------------------------------------
  // Bit flip hook
  // ----------------------------------------------------------------------------

  always @(itp_sram_fault_pkg::flip_requests) begin
    if (itp_sram_fault_pkg::flip_macro == macro_number) begin
      memory[itp_sram_fault_pkg::flip_row][itp_sram_fault_pkg::flip_bit] = ~memory[itp_sram_fault_pkg::flip_row][itp_sram_fault_pkg::flip_bit];
      itp_sram_fault_pkg::flip_done = itp_sram_fault_pkg::flip_requests;
    end
  end

endmodule
