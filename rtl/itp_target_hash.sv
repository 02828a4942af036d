// ==============================================================================
// itp_target_hash.sv
// Eight-bit hash of a predicted or resolved target
// ==============================================================================

module itp_target_hash (
    // Bits 1:0 of a target are not hashed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] target,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  hash
);

    assign hash = target[9:2] ^ target[17:10] ^ target[25:18] ^ target[33:26]
                ^ target[41:34] ^ {2'b00, target[47:42]};

endmodule
