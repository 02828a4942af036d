// ==============================================================================
// itp_chooser_update.sv
// Retire step of one chooser counter in a row
// ==============================================================================

module itp_chooser_update (
    input  logic [63:0] row,
    input  logic [4:0]  counter,
    input  logic        step,
    input  logic        toward_local,
    output logic [63:0] result
);

    // States in order: 01 strongly global, 00 weakly global, 10 weakly local,
    // 11 strongly local. Every counter is stepped and the select picks one,
    // which keeps the 32-way counter mux off the data path.
    function automatic logic [1:0] stepped(input logic [1:0] state, input logic local_side);
        if (local_side) begin
            stepped = {state[1] | ~state[0], state[1]};
        end else begin
            stepped = {state[1] & state[0], ~state[1]};
        end
    endfunction

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            if (step && counter == 5'(j)) begin
                result[2*j +: 2] = stepped(row[2*j +: 2], toward_local);
            end else begin
                result[2*j +: 2] = row[2*j +: 2];
            end
        end
    end

endmodule
