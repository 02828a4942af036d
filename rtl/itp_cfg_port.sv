// ==============================================================================
// itp_cfg_port.sv
// Control port handshake across cfg_clk and clk
// ==============================================================================

module itp_cfg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    // No register holds more than bits 2:0, so only those are registered.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_access,
    output logic        reg_write,
    output logic [9:0]  reg_addr,
    output logic [2:0]  reg_wdata,
    input  logic [31:0] reg_rdata
);

    // ------------------------------------------------------------------------
    // cfg_clk side
    // ------------------------------------------------------------------------

    logic        req_q;
    logic        we_q;
    logic [9:0]  addr_q;
    logic [2:0]  wdata_q;
    logic        cfg_ack_q;
    logic [31:0] cfg_rdata_q;
    logic        ack_synced;
    logic        clk_in_reset_synced;
    logic        accept;

    logic        ack_q;
    logic        clk_in_reset_q;
    logic [31:0] rdata_hold_q;

    itp_sync u_ack_sync (
        .clk      (cfg_clk),
        .data_in  (ack_q),
        .data_out (ack_synced)
    );

    itp_sync u_reset_state_sync (
        .clk      (cfg_clk),
        .data_in  (clk_in_reset_q),
        .data_out (clk_in_reset_synced)
    );

    // A new request needs both domains out of reset and the previous
    // handshake ended on both sides.
    assign accept = cfg_req & ~req_q & ~cfg_ack_q & ~ack_synced & ~clk_in_reset_synced;

    // A clk reset with the request outstanding ends the handshake with read
    // data 0, because the clk side then holds its reset state and never
    // answers that request.
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            req_q       <= 1'b0;
            cfg_ack_q   <= 1'b0;
            cfg_rdata_q <= 32'd0;
        end else if (accept) begin
            req_q <= 1'b1;
        end else if (req_q && (ack_synced || clk_in_reset_synced)) begin
            req_q       <= 1'b0;
            cfg_ack_q   <= 1'b1;
            cfg_rdata_q <= ack_synced ? rdata_hold_q : 32'd0;
        end else if (cfg_ack_q && !cfg_req && !ack_synced) begin
            cfg_ack_q <= 1'b0;
        end
    end

    // Held without reset, since a request that crossed before a cfg reset
    // is still performed with these values.
    always_ff @(posedge cfg_clk) begin
        if (accept) begin
            we_q    <= cfg_we;
            addr_q  <= cfg_addr;
            wdata_q <= cfg_wdata[2:0];
        end
    end

    assign cfg_ack   = cfg_ack_q;
    assign cfg_rdata = cfg_rdata_q;

    // ------------------------------------------------------------------------
    // clk side
    // ------------------------------------------------------------------------

    logic req_synced;

    itp_sync u_req_sync (
        .clk      (clk),
        .data_in  (req_q),
        .data_out (req_synced)
    );

    // The reset state is held after release until a request from before the
    // reset has fallen, so that such a request ends with read data 0 and is
    // never performed on the registers after their reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clk_in_reset_q <= 1'b1;
        end else if (!req_synced) begin
            clk_in_reset_q <= 1'b0;
        end
    end

    // One access per request, since the acknowledge stays high until the
    // synchronized request falls.
    assign reg_access = req_synced & ~ack_q & ~clk_in_reset_q;
    assign reg_write  = we_q;
    assign reg_addr   = addr_q;
    assign reg_wdata  = wdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (reg_access) begin
            ack_q <= 1'b1;
        end else if (!req_synced) begin
            ack_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reg_access) begin
            rdata_hold_q <= reg_rdata;
        end
    end

endmodule
