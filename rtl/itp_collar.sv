// ==============================================================================
// itp_collar.sv
// BIST collar and capture register of one bank
// ==============================================================================

module itp_collar #(
    parameter int DATA_BITS = 64,
    parameter int ADDR_BITS = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    // The collar needs only scan_en, but keeps test_mode so that it shares
    // the port list of the test controls.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                 test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                 scan_en,
    input  logic                 mbist_mode,

    input  logic                 func_ce,
    input  logic                 func_we,
    input  logic [ADDR_BITS-1:0] func_addr,
    input  logic [DATA_BITS-1:0] func_wdata,
    output logic [DATA_BITS-1:0] rdata,

    input  logic                 bist_valid,
    input  logic                 bist_write,
    input  logic                 bist_compare,
    input  logic [7:0]           bist_row,
    input  logic                 bist_data,
    input  logic                 bist_start,
    output logic                 bist_fail,
    output logic [7:0]           bist_first_row
);

    localparam int ROWS         = 1 << ADDR_BITS;
    localparam int OBSERVE_BITS = 4;
    localparam int INPUT_BITS   = 2 + ADDR_BITS + DATA_BITS;

    // ------------------------------------------------------------------------
    // BIST command register
    // ------------------------------------------------------------------------

    logic                 row_present;
    logic                 access_q;
    logic                 compare_access_q;
    logic                 start_q;
    logic                 write_access_q;
    logic                 data_access_q;
    logic [7:0]           row_access_q;

    // The 128-row chooser macros take no access for rows 128 to 255.
    assign row_present = {1'b0, bist_row} < 9'(ROWS);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_q         <= 1'b0;
            compare_access_q <= 1'b0;
            start_q          <= 1'b0;
        end else begin
            access_q         <= bist_valid & row_present;
            compare_access_q <= bist_valid & row_present & bist_compare;
            start_q          <= bist_start;
        end
    end

    always_ff @(posedge clk) begin
        write_access_q <= bist_write;
        data_access_q  <= bist_data;
        row_access_q   <= bist_row;
    end

    // ------------------------------------------------------------------------
    // Macro inputs
    // ------------------------------------------------------------------------

    logic                 macro_ce;
    logic                 macro_we;
    logic [ADDR_BITS-1:0] macro_addr;
    logic [DATA_BITS-1:0] macro_wdata;
    logic [DATA_BITS-1:0] macro_rdata;

    assign macro_ce    = mbist_mode ? access_q : func_ce;
    assign macro_we    = mbist_mode ? write_access_q : func_we;
    assign macro_addr  = mbist_mode ? row_access_q[ADDR_BITS-1:0] : func_addr;
    assign macro_wdata = mbist_mode ? {DATA_BITS{data_access_q}} : func_wdata;

    generate
        if (DATA_BITS == 32) begin : g_sram
            itp_sram_256x32 u_sram (
                .clk   (clk),
                .ce    (macro_ce),
                .we    (macro_we),
                .addr  (macro_addr),
                .wdata (macro_wdata),
                .rdata (macro_rdata)
            );
        end else if (ADDR_BITS == 7) begin : g_sram
            itp_sram_128x64 u_sram (
                .clk   (clk),
                .ce    (macro_ce),
                .we    (macro_we),
                .addr  (macro_addr),
                .wdata (macro_wdata),
                .rdata (macro_rdata)
            );
        end else begin : g_sram
            itp_sram_256x64 u_sram (
                .clk   (clk),
                .ce    (macro_ce),
                .we    (macro_we),
                .addr  (macro_addr),
                .wdata (macro_wdata),
                .rdata (macro_rdata)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Capture register
    // ------------------------------------------------------------------------

    logic                 read_q;
    logic                 capture_clk;
    logic [DATA_BITS-1:0] capture_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
        end else begin
            read_q <= macro_ce & ~macro_we;
        end
    end

    itp_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_q),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    // Read data reaches these flops through wire only, since the macro output
    // arrives 240 ps into the cycle.
    always_ff @(posedge capture_clk) begin
        capture_q <= macro_rdata;
    end

    assign rdata = capture_q;

    // ------------------------------------------------------------------------
    // Compare pipeline
    // ------------------------------------------------------------------------

    logic                 compare_output_q;
    logic                 compare_check_q;
    logic                 expect_output_q;
    logic                 expect_check_q;
    logic [7:0]           row_output_q;
    logic [7:0]           row_check_q;
    logic                 mismatch;
    logic                 fail_q;
    logic [7:0]           first_row_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_output_q <= 1'b0;
            compare_check_q  <= 1'b0;
        end else begin
            compare_output_q <= compare_access_q;
            compare_check_q  <= compare_output_q;
        end
    end

    always_ff @(posedge clk) begin
        expect_output_q <= data_access_q;
        expect_check_q  <= expect_output_q;
        row_output_q    <= row_access_q;
        row_check_q     <= row_output_q;
    end

    assign mismatch = compare_check_q & (capture_q != {DATA_BITS{expect_check_q}});

    always_ff @(posedge clk) begin
        if (!rst_n || start_q) begin
            fail_q      <= 1'b0;
            first_row_q <= 8'd0;
        end else if (mismatch) begin
            fail_q <= 1'b1;
            if (!fail_q) begin
                first_row_q <= row_check_q;
            end
        end
    end

    assign bist_fail      = fail_q;
    assign bist_first_row = first_row_q;

    // ------------------------------------------------------------------------
    // Observation flops
    // ------------------------------------------------------------------------

    // These flops load nothing in function. Scan capture reads them to observe
    // the mux and the logic that drives every macro input.
    logic [INPUT_BITS-1:0]   macro_inputs;
    logic [OBSERVE_BITS-1:0] observe_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [OBSERVE_BITS-1:0] observe_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign macro_inputs = {macro_ce, macro_we, macro_addr, macro_wdata};

    always_comb begin
        observe_next = '0;
        for (int index = 0; index < INPUT_BITS; index++) begin
            observe_next[index % OBSERVE_BITS] = observe_next[index % OBSERVE_BITS] ^ macro_inputs[index];
        end
    end

    always_ff @(posedge clk) begin
        observe_q <= observe_next;
    end

endmodule
