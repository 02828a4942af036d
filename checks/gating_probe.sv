// ==============================================================================
// gating_probe.sv
// Clock pulses and accesses counted at each SRAM macro
// ==============================================================================

`timescale 1ns / 1ps

module gating_probe (
    input logic macro_clk,
    input logic chip_enable,
    input logic block_clk,
    input logic block_rst_n,
    input logic scan_en
);

    // ------------------------------------------------------------------------
    // Counting window
    // ------------------------------------------------------------------------

    // The window opens on the falling edge of clk after the fourth rising
    // edge with rst_n low. The reset passes a two-flop synchronizer before it
    // reaches the synchronous resets of the registers that drive the chip
    // enables, so those are unknown in a four-state run until the third edge.
    localparam int RESET_EDGES = 4;

    int reset_edges = 0;
    bit counting    = 1'b0;

    // ------------------------------------------------------------------------
    // Accesses and shift cycles
    // ------------------------------------------------------------------------

    // The chip enable and scan_en are followed through the low phase of clk
    // and frozen while it is high. A rising edge then reads the values that
    // stood just before it, whatever order the simulator runs the registers
    // and this block in.
    logic   enable_before_edge = 1'b0;
    logic   scan_before_edge   = 1'b0;
    bit     pulse_due          = 1'b0;
    bit     shift_now          = 1'b0;
    longint cycles             = 0;
    longint accessed           = 0;
    longint unknown_enables    = 0;
    longint shifted            = 0;
    longint shift_idle         = 0;

    always @(block_clk or chip_enable or scan_en) begin
        if (block_clk === 1'b0) begin
            enable_before_edge = chip_enable;
            scan_before_edge   = scan_en;
        end
    end

    // With scan_en high the gate must open whatever its enable holds, so a
    // shift cycle needs no known chip enable. The cycles in which the enable
    // was not high are counted, since only they show the gate's scan input.
    always @(posedge block_clk) begin
        if (counting) begin
            cycles++;
            if ($isunknown(scan_before_edge)) begin
                unknown_enables++;
            end else if (scan_before_edge) begin
                shifted++;
                if (enable_before_edge !== 1'b1) shift_idle++;
                pulse_due = 1'b1;
                shift_now = 1'b1;
            end else if ($isunknown(enable_before_edge)) begin
                unknown_enables++;
            end else if (enable_before_edge) begin
                accessed++;
                pulse_due = 1'b1;
            end
        end
        if (block_rst_n === 1'b0 && reset_edges < RESET_EDGES) reset_edges++;
    end

    // ------------------------------------------------------------------------
    // Pulses
    // ------------------------------------------------------------------------

    // Only a change from 0 to 1 is a pulse. Any change to or from an unknown
    // level is counted apart.
    logic   clk_before     = 1'b0;
    int     pulses_now     = 0;
    longint pulses         = 0;
    longint unknown_clocks = 0;

    always @(macro_clk) begin
        if (counting) begin
            if (clk_before === 1'b0 && macro_clk === 1'b1) begin
                pulses++;
                pulses_now++;
            end else if ($isunknown({clk_before, macro_clk})) begin
                unknown_clocks++;
            end
        end
        clk_before = macro_clk;
    end

    // ------------------------------------------------------------------------
    // Cycle by cycle
    // ------------------------------------------------------------------------

    // A gated clock rises with clk and falls with it, so the falling edge
    // closes the cycle: it must have held one pulse if the macro was
    // accessed or shifting and none otherwise. Equal totals alone would pass
    // an enable that is one cycle late.
    longint stray_cycles = 0;
    longint shift_misses = 0;

    task automatic close_cycle();
        if (counting && pulses_now != int'(pulse_due)) stray_cycles++;
        if (counting && shift_now && pulses_now == 0) shift_misses++;
        pulses_now = 0;
        pulse_due  = 1'b0;
        shift_now  = 1'b0;
    endtask

    always @(negedge block_clk) begin
        close_cycle();
        if (reset_edges >= RESET_EDGES) counting = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    // The testbench stops on a falling edge, which may come before the block
    // above has closed the last cycle.
    final begin
        close_cycle();
        $display("GATING macro %m accessed %0d pulses %0d cycles %0d stray_cycles %0d unknown_enables %0d unknown_clocks %0d shifted %0d shift_idle %0d shift_misses %0d",
                 accessed, pulses, cycles, stray_cycles, unknown_enables, unknown_clocks,
                 shifted, shift_idle, shift_misses);
    end

endmodule

// ------------------------------------------------------------------------------
// Attachment
// ------------------------------------------------------------------------------

// Every instance of the three macro models carries a probe, so the RTL and a
// gate netlist need no list of paths. The block pins are read at the top of
// the locked testbench, or of the bench that GATING_BLOCK names.
`ifndef GATING_BLOCK
`define GATING_BLOCK itp_tb.dut
`endif

bind fakeram_256x64 gating_probe u_gating_probe (
    .macro_clk   (clk),
    .chip_enable (ce_in),
    .block_clk   (`GATING_BLOCK.clk),
    .block_rst_n (`GATING_BLOCK.rst_n),
    .scan_en     (`GATING_BLOCK.scan_en)
);

bind fakeram7_256x32 gating_probe u_gating_probe (
    .macro_clk   (clk),
    .chip_enable (ce_in),
    .block_clk   (`GATING_BLOCK.clk),
    .block_rst_n (`GATING_BLOCK.rst_n),
    .scan_en     (`GATING_BLOCK.scan_en)
);

bind fakeram7_128x64 gating_probe u_gating_probe (
    .macro_clk   (clk),
    .chip_enable (ce_in),
    .block_clk   (`GATING_BLOCK.clk),
    .block_rst_n (`GATING_BLOCK.rst_n),
    .scan_en     (`GATING_BLOCK.scan_en)
);
