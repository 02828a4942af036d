// ==============================================================================
// itp.sv
// Indirect branch target predictor partition
// ==============================================================================

module itp #(
    parameter int UPDATE_QUEUE_DEPTH = 18
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        lu_req_valid,
    input  logic [47:0] lu_req_pc,
    input  logic        lu_cancel,
    output logic        lu_req_ready,
    output logic        lu_rsp_valid,
    output logic        lu_rsp_hit,
    output logic        lu_rsp_provider,
    output logic [47:0] lu_rsp_target,
    output logic [4:0]  lu_rsp_ckpt,
    output logic [81:0] lu_rsp_meta,

    input  logic        redir_valid,
    input  logic [4:0]  redir_ckpt,
    input  logic [47:0] redir_target,
    input  logic        redir_fold,

    input  logic        rt_valid,
    input  logic [47:0] rt_pc,
    input  logic [47:0] rt_target,
    input  logic [81:0] rt_meta,
    output logic        rt_ready,

    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    // The layout flow stitches the chains from scan_in to scan_out.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out,

    input  logic        mbist_mode,
    output logic        mbist_done,
    output logic        mbist_fail
);

    assign scan_out = 16'h0000;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_rst_n;
    logic cfg_clock;
    logic cfg_side_rst_n;

    itp_reset_sync u_clk_reset_sync (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (clk_rst_n)
    );

    itp_clock_mux u_cfg_clock_mux (
        .function_clk (cfg_clk),
        .test_clk     (clk),
        .test_mode    (test_mode),
        .out_clk      (cfg_clock)
    );

    itp_reset_sync u_cfg_reset_sync (
        .clk         (cfg_clock),
        .test_mode   (test_mode),
        .reset_in_n  (cfg_rst_n),
        .reset_out_n (cfg_side_rst_n)
    );

    // ------------------------------------------------------------------------
    // Control port and registers
    // ------------------------------------------------------------------------

    logic        reg_access;
    logic        reg_write;
    logic [9:0]  reg_addr;
    logic [2:0]  reg_wdata;
    logic [31:0] reg_rdata;

    itp_cfg_port u_cfg_port (
        .cfg_clk   (cfg_clock),
        .cfg_rst_n (cfg_side_rst_n),
        .cfg_req   (cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata),
        .clk       (clk),
        .rst_n     (clk_rst_n),
        .reg_access (reg_access),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata)
    );

    logic         lookup_enable;
    logic         train_enable;
    logic         hash_select;
    logic         clear_active;
    logic [7:0]   clear_row;
    logic         queue_full;
    logic         queue_full_cycle;
    logic         queue_priority;
    logic         updater_idle;
    logic         update_accepted;
    logic [4:0]   ckpt_head;
    logic [4:0]   ckpt_alloc;

    logic         bist_start_request;
    logic         bist_valid;
    logic         bist_write;
    logic         bist_compare;
    logic [7:0]   bist_row;
    logic         bist_data;
    logic         bist_start;
    logic         bist_busy;
    logic         bist_done;
    logic [31:0]  bist_cycles;
    logic [15:0]  bank_fail;
    logic [127:0] bank_first_row;

    logic         event_lookup;
    logic         event_global_hit;
    logic         event_local_hit;
    logic         event_parity_error;
    logic         event_redirect;
    logic         event_stale_redirect;
    logic         event_displaced;
    logic         event_ckpt_full;
    logic         cancel_act;

    itp_regs #(
        .UPDATE_QUEUE_DEPTH (UPDATE_QUEUE_DEPTH)
    ) u_regs (
        .clk                  (clk),
        .rst_n                (clk_rst_n),
        .reg_access           (reg_access),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .lookup_enable        (lookup_enable),
        .train_enable         (train_enable),
        .hash_select          (hash_select),
        .clear_busy           (clear_active),
        .queue_full           (queue_full),
        .updater_idle         (updater_idle),
        .mbist_mode           (mbist_mode),
        .ckpt_head            (ckpt_head),
        .ckpt_alloc           (ckpt_alloc),
        .bist_start           (bist_start_request),
        .bist_busy            (bist_busy),
        .bist_done            (bist_done),
        .bist_fail            (mbist_fail),
        .bist_cycles          (bist_cycles),
        .bank_fail            (bank_fail),
        .bank_first_row       (bank_first_row),
        .event_lookup         (event_lookup),
        .event_global_hit     (event_global_hit),
        .event_local_hit      (event_local_hit),
        .event_update         (update_accepted),
        .event_queue_full     (queue_full_cycle),
        .event_parity_error   (event_parity_error),
        .event_redirect       (event_redirect),
        .event_stale_redirect (event_stale_redirect),
        .event_displaced      (event_displaced),
        .event_ckpt_full      (event_ckpt_full),
        .event_cancel         (cancel_act)
    );

    // ------------------------------------------------------------------------
    // Memory BIST and table clear
    // ------------------------------------------------------------------------

    itp_mbist u_mbist (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .mbist_mode   (mbist_mode),
        .start        (bist_start_request),
        .bank_fail    (bank_fail),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_compare (bist_compare),
        .bist_row     (bist_row),
        .bist_data    (bist_data),
        .bist_start   (bist_start),
        .busy         (bist_busy),
        .done         (bist_done),
        .cycles       (bist_cycles),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail)
    );

    itp_clear u_clear (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .mbist_mode (mbist_mode),
        .active     (clear_active),
        .row        (clear_row)
    );

    // ------------------------------------------------------------------------
    // Lookup and history
    // ------------------------------------------------------------------------

    logic [39:0] history;
    logic [39:0] restore_history;
    logic        redirect_act;
    logic [4:0]  ckpt_next;
    logic        ckpt_full_next;
    logic        response_take;
    logic [7:0]  response_hash;

    logic        gtc_lu_valid;
    logic [1:0]  gtc_lu_bank;
    logic [7:0]  gtc_lu_row;
    logic [63:0] gtc_lu_data;
    logic        gtc_lu_displaced;
    logic        ltc_lu_valid;
    logic [1:0]  ltc_lu_bank;
    logic [7:0]  ltc_lu_row;
    logic [63:0] ltc_lu_data;
    logic        ltc_lu_displaced;
    logic        lht_lu_valid;
    logic [1:0]  lht_lu_bank;
    logic [7:0]  lht_lu_row;
    logic [31:0] lht_lu_data;
    logic        lht_lu_displaced;
    logic        chooser_lu_valid;
    logic [1:0]  chooser_lu_bank;
    logic [6:0]  chooser_lu_row;
    logic [63:0] chooser_lu_data;
    logic        chooser_lu_displaced;

    itp_lookup u_lookup (
        .clk                  (clk),
        .rst_n                (clk_rst_n),
        .clear_busy           (clear_active),
        .mbist_mode           (mbist_mode),
        .lookup_enable        (lookup_enable),
        .hash_select          (hash_select),
        .lu_req_valid         (lu_req_valid),
        .lu_req_pc            (lu_req_pc),
        .lu_cancel            (lu_cancel),
        .lu_req_ready         (lu_req_ready),
        .lu_rsp_valid         (lu_rsp_valid),
        .lu_rsp_hit           (lu_rsp_hit),
        .lu_rsp_provider      (lu_rsp_provider),
        .lu_rsp_target        (lu_rsp_target),
        .lu_rsp_ckpt          (lu_rsp_ckpt),
        .lu_rsp_meta          (lu_rsp_meta),
        .history              (history),
        .restore_history      (restore_history),
        .redirect_act         (redirect_act),
        .ckpt_next            (ckpt_next),
        .ckpt_full_next       (ckpt_full_next),
        .cancel_act           (cancel_act),
        .response_take        (response_take),
        .response_hash        (response_hash),
        .gtc_lu_valid         (gtc_lu_valid),
        .gtc_lu_bank          (gtc_lu_bank),
        .gtc_lu_row           (gtc_lu_row),
        .gtc_lu_data          (gtc_lu_data),
        .gtc_lu_displaced     (gtc_lu_displaced),
        .lht_lu_valid         (lht_lu_valid),
        .lht_lu_bank          (lht_lu_bank),
        .lht_lu_row           (lht_lu_row),
        .lht_lu_data          (lht_lu_data),
        .lht_lu_displaced     (lht_lu_displaced),
        .chooser_lu_valid     (chooser_lu_valid),
        .chooser_lu_bank      (chooser_lu_bank),
        .chooser_lu_row       (chooser_lu_row),
        .chooser_lu_data      (chooser_lu_data),
        .chooser_lu_displaced (chooser_lu_displaced),
        .ltc_lu_valid         (ltc_lu_valid),
        .ltc_lu_bank          (ltc_lu_bank),
        .ltc_lu_row           (ltc_lu_row),
        .ltc_lu_data          (ltc_lu_data),
        .ltc_lu_displaced     (ltc_lu_displaced),
        .event_lookup         (event_lookup),
        .event_global_hit     (event_global_hit),
        .event_local_hit      (event_local_hit),
        .event_parity_error   (event_parity_error),
        .event_displaced      (event_displaced),
        .event_ckpt_full      (event_ckpt_full)
    );

    itp_history u_history (
        .clk                  (clk),
        .rst_n                (clk_rst_n),
        .accept_enable        (lu_req_ready),
        .cancel_act           (cancel_act),
        .response_take        (response_take),
        .response_hash        (response_hash),
        .redir_valid          (redir_valid),
        .redir_ckpt           (redir_ckpt),
        .redir_target         (redir_target),
        .redir_fold           (redir_fold),
        .retire_accept        (rt_valid & rt_ready),
        .retire_ckpt          (rt_meta[65:61]),
        .retire_ckpt_taken    (rt_meta[60]),
        .history              (history),
        .restore_history      (restore_history),
        .redirect_act         (redirect_act),
        .ckpt_next            (ckpt_next),
        .ckpt_full_next       (ckpt_full_next),
        .head                 (ckpt_head),
        .alloc                (ckpt_alloc),
        .event_redirect       (event_redirect),
        .event_stale_redirect (event_stale_redirect)
    );

    // ------------------------------------------------------------------------
    // Retire updater
    // ------------------------------------------------------------------------

    logic        gtc_upd_valid;
    logic [9:0]  gtc_upd_index;
    logic [59:0] gtc_upd_operand;
    logic        gtc_upd_take;
    logic        gtc_upd_idle;
    logic        ltc_upd_valid;
    logic [9:0]  ltc_upd_index;
    logic [59:0] ltc_upd_operand;
    logic        ltc_upd_take;
    logic        ltc_upd_idle;
    logic        lht_upd_valid;
    logic [9:0]  lht_upd_index;
    logic [17:0] lht_upd_operand;
    logic        lht_upd_take;
    logic        lht_upd_idle;
    logic        chooser_upd_valid;
    logic [8:0]  chooser_upd_index;
    logic [6:0]  chooser_upd_operand;
    logic        chooser_upd_take;
    logic        chooser_upd_idle;

    itp_updater #(
        .DEPTH (UPDATE_QUEUE_DEPTH)
    ) u_updater (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .rt_valid            (rt_valid),
        .rt_pc               (rt_pc),
        .rt_target           (rt_target),
        .rt_meta             (rt_meta),
        .rt_ready            (rt_ready),
        .train_enable        (train_enable),
        .block               (clear_active | mbist_mode),
        .queue_full          (queue_full),
        .queue_full_cycle    (queue_full_cycle),
        .queue_priority      (queue_priority),
        .idle                (updater_idle),
        .update_accepted     (update_accepted),
        .gtc_upd_valid       (gtc_upd_valid),
        .gtc_upd_index       (gtc_upd_index),
        .gtc_upd_operand     (gtc_upd_operand),
        .gtc_upd_take        (gtc_upd_take),
        .gtc_upd_idle        (gtc_upd_idle),
        .ltc_upd_valid       (ltc_upd_valid),
        .ltc_upd_index       (ltc_upd_index),
        .ltc_upd_operand     (ltc_upd_operand),
        .ltc_upd_take        (ltc_upd_take),
        .ltc_upd_idle        (ltc_upd_idle),
        .lht_upd_valid       (lht_upd_valid),
        .lht_upd_index       (lht_upd_index),
        .lht_upd_operand     (lht_upd_operand),
        .lht_upd_take        (lht_upd_take),
        .lht_upd_idle        (lht_upd_idle),
        .chooser_upd_valid   (chooser_upd_valid),
        .chooser_upd_index   (chooser_upd_index),
        .chooser_upd_operand (chooser_upd_operand),
        .chooser_upd_take    (chooser_upd_take),
        .chooser_upd_idle    (chooser_upd_idle)
    );

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    logic [3:0]  gtc_bank_fail;
    logic [31:0] gtc_bank_first_row;
    logic [3:0]  ltc_bank_fail;
    logic [31:0] ltc_bank_first_row;
    logic [3:0]  lht_bank_fail;
    logic [31:0] lht_bank_first_row;
    logic [3:0]  chooser_bank_fail;
    logic [31:0] chooser_bank_first_row;

    itp_table #(
        .DATA_BITS (64),
        .ADDR_BITS (8),
        .KIND      (0)
    ) u_gtc (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .lu_valid       (gtc_lu_valid),
        .lu_bank        (gtc_lu_bank),
        .lu_row         (gtc_lu_row),
        .lu_data        (gtc_lu_data),
        .lu_displaced   (gtc_lu_displaced),
        .upd_valid      (gtc_upd_valid),
        .upd_index      (gtc_upd_index),
        .upd_operand    (gtc_upd_operand),
        .upd_take       (gtc_upd_take),
        .upd_idle       (gtc_upd_idle),
        .queue_priority (queue_priority),
        .clear_active   (clear_active),
        .clear_row      (clear_row),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bank_fail      (gtc_bank_fail),
        .bank_first_row (gtc_bank_first_row)
    );

    itp_table #(
        .DATA_BITS (64),
        .ADDR_BITS (8),
        .KIND      (0)
    ) u_ltc (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .lu_valid       (ltc_lu_valid),
        .lu_bank        (ltc_lu_bank),
        .lu_row         (ltc_lu_row),
        .lu_data        (ltc_lu_data),
        .lu_displaced   (ltc_lu_displaced),
        .upd_valid      (ltc_upd_valid),
        .upd_index      (ltc_upd_index),
        .upd_operand    (ltc_upd_operand),
        .upd_take       (ltc_upd_take),
        .upd_idle       (ltc_upd_idle),
        .queue_priority (queue_priority),
        .clear_active   (clear_active),
        .clear_row      (clear_row),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bank_fail      (ltc_bank_fail),
        .bank_first_row (ltc_bank_first_row)
    );

    itp_table #(
        .DATA_BITS (32),
        .ADDR_BITS (8),
        .KIND      (1)
    ) u_lht (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .lu_valid       (lht_lu_valid),
        .lu_bank        (lht_lu_bank),
        .lu_row         (lht_lu_row),
        .lu_data        (lht_lu_data),
        .lu_displaced   (lht_lu_displaced),
        .upd_valid      (lht_upd_valid),
        .upd_index      (lht_upd_index),
        .upd_operand    (lht_upd_operand),
        .upd_take       (lht_upd_take),
        .upd_idle       (lht_upd_idle),
        .queue_priority (queue_priority),
        .clear_active   (clear_active),
        .clear_row      (clear_row),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bank_fail      (lht_bank_fail),
        .bank_first_row (lht_bank_first_row)
    );

    itp_table #(
        .DATA_BITS (64),
        .ADDR_BITS (7),
        .KIND      (2)
    ) u_chooser (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .lu_valid       (chooser_lu_valid),
        .lu_bank        (chooser_lu_bank),
        .lu_row         (chooser_lu_row),
        .lu_data        (chooser_lu_data),
        .lu_displaced   (chooser_lu_displaced),
        .upd_valid      (chooser_upd_valid),
        .upd_index      (chooser_upd_index),
        .upd_operand    (chooser_upd_operand),
        .upd_take       (chooser_upd_take),
        .upd_idle       (chooser_upd_idle),
        .queue_priority (queue_priority),
        .clear_active   (clear_active),
        .clear_row      (clear_row),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bank_fail      (chooser_bank_fail),
        .bank_first_row (chooser_bank_first_row)
    );

    // Macro n of the BIST registers: GTC banks 0 to 3, then LTC, LHT and
    // chooser.
    assign bank_fail      = {chooser_bank_fail, lht_bank_fail, ltc_bank_fail, gtc_bank_fail};
    assign bank_first_row = {chooser_bank_first_row, lht_bank_first_row,
                             ltc_bank_first_row, gtc_bank_first_row};

endmodule
