// ==============================================================================
// gating_shift_tb.sv
// Macro clock gates held open by scan shift
// ==============================================================================

`timescale 1ns / 1ps

module gating_shift_tb;

    // The probe opens its window after four rising edges with rst_n low, so
    // the reset lasts exactly four cycles and every counted cycle is a shift
    // cycle. In test mode the control port runs on clk, so four cycles also
    // cover its three-cycle reset.
    localparam int RESET_CYCLES = 4;

    // Longer than any scan chain, so the chip enables of a netlist end up
    // driven by scan_in data and spend many cycles low
    localparam int SHIFT_CYCLES = 1000;

    real period_ns;

    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        scan_en   = 1'b0;
    logic [15:0] scan_in   = 16'hace1;

    itp dut (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .cfg_rst_n       (cfg_rst_n),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (10'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (),
        .cfg_rdata       (),
        .test_mode       (1'b1),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (),
        .mbist_mode      (1'b0),
        .mbist_done      (),
        .mbist_fail      ()
    );

    // --------------------------------------------------------------------------
    // Clock
    // --------------------------------------------------------------------------

    // Inputs change a quarter period before the rising edge
    task automatic clock_cycle();
        #(period_ns / 4) clk = 1'b1;
        #(period_ns / 2) clk = 1'b0;
        #(period_ns / 4);
    endtask

    // --------------------------------------------------------------------------
    // Reset, then shift
    // --------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            $fatal(1, "gating_shift_tb: +period_ns is missing");
        end

        #(period_ns / 4);
        repeat (RESET_CYCLES) clock_cycle();

        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        scan_en   = 1'b1;

        // x^16 + x^14 + x^13 + x^11 + 1 on all chains
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            clock_cycle();
            scan_in = {scan_in[14:0], scan_in[15] ^ scan_in[13] ^ scan_in[12] ^ scan_in[10]};
        end

        $display("SHIFT CYCLES %0d", SHIFT_CYCLES);
        $finish;
    end

endmodule
