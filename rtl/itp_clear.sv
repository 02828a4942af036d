// ==============================================================================
// itp_clear.sv
// Table clear after every functional reset
// ==============================================================================

module itp_clear (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       mbist_mode,
    output logic       active,
    output logic [7:0] row
);

    // The clear is armed throughout reset and starts at row 0 on the first
    // cycle after release. MBIST mode skips it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= ~mbist_mode;
            row    <= 8'd0;
        end else if (active) begin
            active <= (row != 8'd255);
            row    <= row + 8'd1;
        end
    end

endmodule
