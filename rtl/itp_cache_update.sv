// ==============================================================================
// itp_cache_update.sv
// Retire update of one GTC or LTC entry
// ==============================================================================

module itp_cache_update (
    input  logic [63:0] entry,
    input  logic [11:0] tag,
    input  logic [47:0] target,
    output logic [63:0] result
);

    logic [1:0] hysteresis;
    logic       valid;
    logic       parity_good;
    logic       hit;
    logic       count_up;
    logic       keep;
    logic [1:0] next_hysteresis;
    logic       keep_parity;
    logic       fresh_parity;

    assign hysteresis  = entry[61:60];
    assign valid       = entry[62];
    assign parity_good = ~^entry;
    assign hit         = valid & parity_good & (entry[59:48] == tag);

    // Outcome
    assign count_up = hit & (entry[47:0] == target);
    assign keep     = count_up | (valid & parity_good & (hysteresis != 2'd0));

    always_comb begin
        if (count_up) begin
            next_hysteresis = (hysteresis == 2'd3) ? 2'd3 : hysteresis + 2'd1;
        end else begin
            next_hysteresis = hysteresis - 2'd1;
        end
    end

    // A kept entry had good parity, so only the hysteresis bits change it.
    // This keeps the parity tree of the read data off the new parity.
    assign keep_parity  = entry[63] ^ (^hysteresis) ^ (^next_hysteresis);
    assign fresh_parity = ~^{tag, target};

    assign result = keep ? {keep_parity, 1'b1, next_hysteresis, entry[59:0]}
                         : {fresh_parity, 1'b1, 2'b00, tag, target};

endmodule
