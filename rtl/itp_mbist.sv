// ==============================================================================
// itp_mbist.sv
// March C- controller for the 16 table macros
// ==============================================================================

module itp_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mbist_mode,
    input  logic        start,
    input  logic [15:0] bank_fail,

    output logic        bist_valid,
    output logic        bist_write,
    output logic        bist_compare,
    output logic [7:0]  bist_row,
    output logic        bist_data,
    output logic        bist_start,

    output logic        busy,
    output logic        done,
    output logic [31:0] cycles,
    output logic        mbist_done,
    output logic        mbist_fail
);

    // ------------------------------------------------------------------------
    // March elements
    // ------------------------------------------------------------------------

    // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    localparam logic [2:0] WRITE_ZERO      = 3'd0;
    localparam logic [2:0] UP_READ_ZERO    = 3'd1;
    localparam logic [2:0] UP_READ_ONE     = 3'd2;
    localparam logic [2:0] DOWN_READ_ZERO  = 3'd3;
    localparam logic [2:0] DOWN_READ_ONE   = 3'd4;
    localparam logic [2:0] FINAL_READ_ZERO = 3'd5;

    // The last command is compared four cycles after it leaves: collar
    // register, macro access, capture register, fail flag.
    localparam logic [2:0] DRAIN_CYCLES = 3'd4;

    // A run takes 2,564 cycles, so the cycle count needs 12 bits.
    localparam int CYCLE_BITS = 12;

    logic                  running_q;
    logic [2:0]            drain_q;
    logic [2:0]            element_q;
    logic [7:0]            row_q;
    logic                  second_q;
    logic                  start_q;
    logic                  done_q;
    logic                  fail_q;
    logic [CYCLE_BITS-1:0] cycles_q;

    logic                  two_ops;
    logic                  descending;
    logic                  last_op;
    logic                  last_row;
    logic                  accept;
    logic                  next_descending;

    assign two_ops    = element_q != WRITE_ZERO && element_q != FINAL_READ_ZERO;
    assign descending = element_q == DOWN_READ_ZERO || element_q == DOWN_READ_ONE;
    assign last_op    = !two_ops || second_q;
    assign last_row   = descending ? row_q == 8'd0 : row_q == 8'd255;
    assign accept     = start & mbist_mode & ~busy;

    assign next_descending = element_q == UP_READ_ONE || element_q == DOWN_READ_ZERO;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            drain_q   <= 3'd0;
            element_q <= WRITE_ZERO;
            row_q     <= 8'd0;
            second_q  <= 1'b0;
        end else if (accept) begin
            running_q <= 1'b1;
            element_q <= WRITE_ZERO;
            row_q     <= 8'd0;
            second_q  <= 1'b0;
        end else if (running_q) begin
            if (!last_op) begin
                second_q <= 1'b1;
            end else begin
                second_q <= 1'b0;
                if (!last_row) begin
                    row_q <= descending ? row_q - 8'd1 : row_q + 8'd1;
                end else if (element_q == FINAL_READ_ZERO) begin
                    running_q <= 1'b0;
                    drain_q   <= DRAIN_CYCLES;
                end else begin
                    element_q <= element_q + 3'd1;
                    row_q     <= next_descending ? 8'd255 : 8'd0;
                end
            end
        end else if (drain_q != 3'd0) begin
            drain_q <= drain_q - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Command bus
    // ------------------------------------------------------------------------

    always_comb begin
        case (element_q)
            UP_READ_ZERO, DOWN_READ_ZERO: bist_data = second_q;
            UP_READ_ONE, DOWN_READ_ONE:   bist_data = ~second_q;
            default:                      bist_data = 1'b0;
        endcase
    end

    assign bist_valid   = running_q;
    assign bist_write   = element_q == WRITE_ZERO || (two_ops && second_q);
    assign bist_compare = ~bist_write;
    assign bist_row     = row_q;
    assign bist_start   = start_q;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_q  <= 1'b0;
            done_q   <= 1'b0;
            fail_q   <= 1'b0;
            cycles_q <= '0;
        end else begin
            start_q <= accept;
            if (accept) begin
                done_q   <= 1'b0;
                fail_q   <= 1'b0;
                cycles_q <= '0;
            end else if (busy) begin
                cycles_q <= cycles_q + 1'b1;
                if (drain_q == 3'd1) begin
                    done_q <= 1'b1;
                    fail_q <= |bank_fail;
                end
            end
        end
    end

    assign busy       = running_q || drain_q != 3'd0;
    assign done       = done_q;
    assign cycles     = 32'(cycles_q);
    assign mbist_done = done_q;
    assign mbist_fail = fail_q;

endmodule
