// ==============================================================================
// itp_regs.sv
// Register file and event counters
// ==============================================================================

module itp_regs #(
    parameter int UPDATE_QUEUE_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         reg_access,
    input  logic         reg_write,
    input  logic [9:0]   reg_addr,
    input  logic [2:0]   reg_wdata,
    output logic [31:0]  reg_rdata,

    output logic         lookup_enable,
    output logic         train_enable,
    output logic         hash_select,

    input  logic         clear_busy,
    input  logic         queue_full,
    input  logic         updater_idle,
    input  logic         mbist_mode,
    input  logic [4:0]   ckpt_head,
    input  logic [4:0]   ckpt_alloc,

    output logic         bist_start,
    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic         bist_fail,
    input  logic [31:0]  bist_cycles,
    input  logic [15:0]  bank_fail,
    input  logic [127:0] bank_first_row,

    input  logic         event_lookup,
    input  logic         event_global_hit,
    input  logic         event_local_hit,
    input  logic         event_update,
    input  logic         event_queue_full,
    input  logic         event_parity_error,
    input  logic         event_redirect,
    input  logic         event_stale_redirect,
    input  logic         event_displaced,
    input  logic         event_ckpt_full,
    input  logic         event_cancel
);

    localparam logic [31:0] ID_VALUE = 32'h4954_5001;
    localparam int          COUNTERS = 11;

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam logic [9:0] ADDR_ID           = 10'h000;
    localparam logic [9:0] ADDR_CONTROL      = 10'h001;
    localparam logic [9:0] ADDR_STATUS       = 10'h002;
    localparam logic [9:0] ADDR_QUEUE_DEPTH  = 10'h003;
    localparam logic [9:0] ADDR_BIST_CONTROL = 10'h004;
    localparam logic [9:0] ADDR_BIST_STATUS  = 10'h005;
    localparam logic [9:0] ADDR_BIST_CYCLES  = 10'h006;
    localparam logic [5:0] PAGE_BIST_RESULT  = 6'h01;
    localparam logic [5:0] PAGE_COUNTERS     = 6'h02;

    logic write_strobe;

    assign write_strobe = reg_access & reg_write;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic [2:0] control_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            control_q <= 3'b011;
        end else if (write_strobe && reg_addr == ADDR_CONTROL) begin
            control_q <= reg_wdata[2:0];
        end
    end

    assign lookup_enable = control_q[0];
    assign train_enable  = control_q[1];
    assign hash_select   = control_q[2];

    // The controller ignores a start outside MBIST mode or while busy.
    assign bist_start = write_strobe & (reg_addr == ADDR_BIST_CONTROL) & reg_wdata[0];

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    logic [COUNTERS-1:0] events;
    logic [31:0]         counter_q [COUNTERS];

    assign events = {event_cancel, event_ckpt_full, event_displaced, event_stale_redirect,
                     event_redirect, event_parity_error, event_queue_full, event_update,
                     event_local_hit, event_global_hit, event_lookup};

    // A write in the cycle of an event clears the counter and loses the event.
    always_ff @(posedge clk) begin
        for (int index = 0; index < COUNTERS; index++) begin
            if (!rst_n) begin
                counter_q[index] <= 32'd0;
            end else if (write_strobe && reg_addr == {PAGE_COUNTERS, 4'(index)}) begin
                counter_q[index] <= 32'd0;
            end else if (events[index]) begin
                counter_q[index] <= counter_q[index] + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [3:0] low_addr;

    assign low_addr = reg_addr[3:0];

    always_comb begin
        reg_rdata = 32'd0;
        case (reg_addr)
            ADDR_ID:          reg_rdata = ID_VALUE;
            ADDR_CONTROL:     reg_rdata = {29'd0, control_q};
            ADDR_STATUS:      reg_rdata = {11'd0, ckpt_alloc, 3'd0, ckpt_head, 4'd0,
                                           mbist_mode, updater_idle, queue_full, clear_busy};
            ADDR_QUEUE_DEPTH: reg_rdata = 32'(UPDATE_QUEUE_DEPTH);
            ADDR_BIST_STATUS: reg_rdata = {bank_fail, 13'd0, bist_fail, bist_done, bist_busy};
            ADDR_BIST_CYCLES: reg_rdata = bist_cycles;
            default: begin
                if (reg_addr[9:4] == PAGE_BIST_RESULT) begin
                    reg_rdata = {23'd0, bank_fail[low_addr], bank_first_row[8*low_addr +: 8]};
                end else if (reg_addr[9:4] == PAGE_COUNTERS) begin
                    for (int index = 0; index < COUNTERS; index++) begin
                        if (low_addr == 4'(index)) begin
                            reg_rdata = counter_q[index];
                        end
                    end
                end
            end
        endcase
    end

endmodule
