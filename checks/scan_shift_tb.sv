// ==============================================================================
// scan_shift_tb.sv
// Shift bench of the scan chains of a netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real PERIOD_NS = 10.0;

    logic        clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    itp dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .lu_req_valid    (1'b0),
        .lu_req_pc       (48'd0),
        .lu_cancel       (1'b0),
        .lu_req_ready    (),
        .lu_rsp_valid    (),
        .lu_rsp_hit      (),
        .lu_rsp_provider (),
        .lu_rsp_target   (),
        .lu_rsp_ckpt     (),
        .lu_rsp_meta     (),
        .redir_valid     (1'b0),
        .redir_ckpt      (5'd0),
        .redir_target    (48'd0),
        .redir_fold      (1'b0),
        .rt_valid        (1'b0),
        .rt_pc           (48'd0),
        .rt_target       (48'd0),
        .rt_meta         (82'd0),
        .rt_ready        (),
        .cfg_clk         (1'b0),
        .cfg_rst_n       (1'b1),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (10'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (),
        .cfg_rdata       (),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .mbist_mode      (1'b0),
        .mbist_done      (),
        .mbist_fail      ()
    );

    // --------------------------------------------------------------------------
    // Patterns
    // --------------------------------------------------------------------------

    // One 31-bit LFSR (x^31 + x^28 + 1) per chain, each from its own seed
    logic [30:0] lfsr [CHAIN_COUNT];
    logic        sent [CHAIN_COUNT][SHIFT_BITS];
    logic        seen [CHAIN_COUNT][CYCLES];

    initial begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
            for (int bit_index = 0; bit_index < SHIFT_BITS; bit_index++) begin
                sent[chain][bit_index] = lfsr[chain][30];
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            end
        end
    end

    // --------------------------------------------------------------------------
    // Shift
    // --------------------------------------------------------------------------

    // Inputs change and outputs are read with the clock low, half a period
    // away from the rising edge.
    initial begin
        #(PERIOD_NS);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                scan_in[chain] = (cycle < SHIFT_BITS) ? sent[chain][cycle] : 1'b0;
            end
            #(PERIOD_NS / 2) clk = 1'b1;
            #(PERIOD_NS / 2) clk = 1'b0;
            #(PERIOD_NS / 4);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                seen[chain][cycle] = scan_out[chain];
            end
        end

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            string line_in;
            string line_out;
            line_in  = "";
            line_out = "";
            for (int bit_index = 0; bit_index < SHIFT_BITS; bit_index++) begin
                line_in = {line_in, sent[chain][bit_index] ? "1" : "0"};
            end
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                case (seen[chain][cycle])
                    1'b0:    line_out = {line_out, "0"};
                    1'b1:    line_out = {line_out, "1"};
                    1'bz:    line_out = {line_out, "z"};
                    default: line_out = {line_out, "x"};
                endcase
            end
            $display("SCAN_IN %0d %s", chain, line_in);
            $display("SCAN_OUT %0d %s", chain, line_out);
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
