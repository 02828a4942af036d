// ==============================================================================
// itp_lht_update.sv
// Retire update of one local history entry
// ==============================================================================

module itp_lht_update (
    input  logic [31:0] entry,
    input  logic [13:0] tag,
    input  logic [3:0]  hash,
    output logic [31:0] result
);

    logic        hit;
    logic [15:0] history;
    logic        parity;

    assign hit = entry[30] & ~^entry & (entry[29:16] == tag);

    assign history = hit ? {entry[13:0], 2'b00} ^ {12'h000, hash} : {12'h000, hash};

    // Parity from the parts, so that it does not wait for the history mux
    assign parity = ~(^tag ^ ^hash ^ (hit & ^entry[13:0]));

    assign result = {parity, 1'b1, tag, history};

endmodule
