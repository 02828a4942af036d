// ==============================================================================
// itp_sync.sv
// Two-flop synchronizer
// ==============================================================================

module itp_sync (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    logic meta_q;
    logic stable_q;

    // No reset, so that the first stage feeds only the second. Both stages
    // settle within two clocks of any reset.
    always_ff @(posedge clk) begin
        meta_q   <= data_in;
        stable_q <= meta_q;
    end

    assign data_out = stable_q;

endmodule
