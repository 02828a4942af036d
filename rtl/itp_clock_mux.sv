// ==============================================================================
// itp_clock_mux.sv
// Test clock mux for the cfg_clk flops
// ==============================================================================

module itp_clock_mux (
    input  logic function_clk,
    input  logic test_clk,
    input  logic test_mode,
    output logic out_clk
);

    logic function_select;

    // The kit has no mux cell, so the mux is an AO22 with an inverted select.
    // test_mode changes only under reset, so no glitch-free switch is needed.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (test_mode),
        .Y (function_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (test_clk),
        .A2 (test_mode),
        .B1 (function_clk),
        .B2 (function_select),
        .Y  (out_clk)
    );

endmodule
