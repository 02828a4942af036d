// ==============================================================================
// itp_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ==============================================================================

module itp_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic meta_q;
    logic stable_q;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            meta_q   <= 1'b0;
            stable_q <= 1'b0;
        end else begin
            meta_q   <= 1'b1;
            stable_q <= meta_q;
        end
    end

    // Scan controls the reset from the pin, since these flops are not on a chain.
    assign reset_out_n = test_mode ? reset_in_n : stable_q;

endmodule
