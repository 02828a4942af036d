// ==============================================================================
// itp_lookup.sv
// Lookup pipeline from request to response
// ==============================================================================

module itp_lookup (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear_busy,
    input  logic        mbist_mode,
    input  logic        lookup_enable,
    input  logic        hash_select,

    input  logic        lu_req_valid,
    // Bits 1:0 of a PC are not hashed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] lu_req_pc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        lu_cancel,
    output logic        lu_req_ready,
    output logic        lu_rsp_valid,
    output logic        lu_rsp_hit,
    output logic        lu_rsp_provider,
    output logic [47:0] lu_rsp_target,
    output logic [4:0]  lu_rsp_ckpt,
    output logic [81:0] lu_rsp_meta,

    input  logic [39:0] history,
    input  logic [39:0] restore_history,
    input  logic        redirect_act,
    input  logic [4:0]  ckpt_next,
    input  logic        ckpt_full_next,
    output logic        cancel_act,
    output logic        response_take,
    output logic [7:0]  response_hash,

    output logic        gtc_lu_valid,
    output logic [1:0]  gtc_lu_bank,
    output logic [7:0]  gtc_lu_row,
    input  logic [63:0] gtc_lu_data,
    input  logic        gtc_lu_displaced,

    output logic        lht_lu_valid,
    output logic [1:0]  lht_lu_bank,
    output logic [7:0]  lht_lu_row,
    input  logic [31:0] lht_lu_data,
    input  logic        lht_lu_displaced,

    output logic        chooser_lu_valid,
    output logic [1:0]  chooser_lu_bank,
    output logic [6:0]  chooser_lu_row,
    input  logic [63:0] chooser_lu_data,
    input  logic        chooser_lu_displaced,

    output logic        ltc_lu_valid,
    output logic [1:0]  ltc_lu_bank,
    output logic [7:0]  ltc_lu_row,
    input  logic [63:0] ltc_lu_data,
    input  logic        ltc_lu_displaced,

    output logic        event_lookup,
    output logic        event_global_hit,
    output logic        event_local_hit,
    output logic        event_parity_error,
    output logic        event_displaced,
    output logic        event_ckpt_full
);

    // A cancel keeps the lookup in L1 and a redirect removes it too. Both
    // remove the response on the pins.
    logic kill;

    assign kill = cancel_act | redirect_act;

    // ------------------------------------------------------------------------
    // L1 request
    // ------------------------------------------------------------------------

    logic        l1_valid_q;
    logic [47:2] l1_pc_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lu_req_ready <= 1'b0;
            cancel_act   <= 1'b0;
            l1_valid_q   <= 1'b0;
        end else begin
            lu_req_ready <= ~clear_busy & ~mbist_mode;
            cancel_act   <= lu_cancel & lu_req_ready;
            l1_valid_q   <= lu_req_valid & lu_req_ready;
        end
    end

    always_ff @(posedge clk) begin
        l1_pc_q <= lu_req_pc[47:2];
    end

    assign event_lookup = l1_valid_q;

    // ------------------------------------------------------------------------
    // L2 hashes and table issue
    // ------------------------------------------------------------------------

    logic [39:0] hash_history;
    logic        issue;
    logic [9:0]  pc_index;
    logic [11:0] pc_tag;
    logic [9:0]  gtc_index;
    logic [11:0] gtc_tag;
    logic [13:0] lht_tag;
    logic [13:0] chooser_index;

    // The lookup accepted with a cancel hashes with the restored history,
    // which reaches the history register only at the end of this cycle.
    assign hash_history = cancel_act ? restore_history : history;

    assign pc_index = l1_pc_q[11:2] ^ l1_pc_q[21:12];
    assign pc_tag   = l1_pc_q[33:22] ^ l1_pc_q[45:34];
    assign lht_tag  = l1_pc_q[35:22] ^ {2'b00, l1_pc_q[47:36]};

    assign gtc_index = pc_index ^ hash_history[9:0] ^ hash_history[19:10]
                     ^ hash_history[29:20] ^ hash_history[39:30];
    assign gtc_tag   = pc_tag ^ hash_history[27:16] ^ hash_history[39:28];

    assign chooser_index = hash_select ? l1_pc_q[15:2] ^ hash_history[13:0] : l1_pc_q[15:2];

    assign issue = l1_valid_q & lookup_enable & ~redirect_act;

    assign gtc_lu_valid = issue;
    assign gtc_lu_bank  = gtc_index[1:0];
    assign gtc_lu_row   = gtc_index[9:2];

    assign lht_lu_valid = issue;
    assign lht_lu_bank  = pc_index[1:0];
    assign lht_lu_row   = pc_index[9:2];

    assign chooser_lu_valid = issue;
    assign chooser_lu_bank  = chooser_index[1:0];
    assign chooser_lu_row   = chooser_index[8:2];

    logic        l2_valid_q;
    logic        l2_enable_q;
    logic [9:0]  l2_pc_index_q;
    logic [11:0] l2_pc_tag_q;
    logic [9:0]  l2_gtc_index_q;
    logic [11:0] l2_gtc_tag_q;
    logic [13:0] l2_lht_tag_q;
    logic [13:0] l2_chooser_index_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_valid_q <= 1'b0;
        end else begin
            l2_valid_q <= l1_valid_q & ~redirect_act;
        end
    end

    always_ff @(posedge clk) begin
        l2_enable_q        <= lookup_enable;
        l2_pc_index_q      <= pc_index;
        l2_pc_tag_q        <= pc_tag;
        l2_gtc_index_q     <= gtc_index;
        l2_gtc_tag_q       <= gtc_tag;
        l2_lht_tag_q       <= lht_tag;
        l2_chooser_index_q <= chooser_index;
    end

    // ------------------------------------------------------------------------
    // L3 table read
    // ------------------------------------------------------------------------

    logic        l3_valid_q;
    logic        l3_enable_q;
    logic [9:0]  l3_pc_index_q;
    logic [11:0] l3_pc_tag_q;
    logic [9:0]  l3_gtc_index_q;
    logic [11:0] l3_gtc_tag_q;
    logic [13:0] l3_lht_tag_q;
    logic [13:0] l3_chooser_index_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l3_valid_q <= 1'b0;
        end else begin
            l3_valid_q <= l2_valid_q & ~kill;
        end
    end

    always_ff @(posedge clk) begin
        l3_enable_q        <= l2_enable_q;
        l3_pc_index_q      <= l2_pc_index_q;
        l3_pc_tag_q        <= l2_pc_tag_q;
        l3_gtc_index_q     <= l2_gtc_index_q;
        l3_gtc_tag_q       <= l2_gtc_tag_q;
        l3_lht_tag_q       <= l2_lht_tag_q;
        l3_chooser_index_q <= l2_chooser_index_q;
    end

    // ------------------------------------------------------------------------
    // L4 local history and LTC issue
    // ------------------------------------------------------------------------

    logic        lht_read;
    logic        lht_parity_ok;
    logic        lht_hit;
    logic [15:0] local_history;
    logic [9:0]  ltc_index;
    logic [11:0] ltc_tag;

    assign lht_read      = l3_enable_q & ~lht_lu_displaced;
    assign lht_parity_ok = ~^lht_lu_data;
    assign lht_hit       = lht_read & lht_lu_data[30] & lht_parity_ok
                         & (lht_lu_data[29:16] == l3_lht_tag_q);
    assign local_history = lht_lu_data[15:0];

    // The history terms are hashed while the LHT hit resolves, so the hit
    // only selects between the two indexes.
    assign ltc_index = lht_hit
                     ? l3_pc_index_q ^ local_history[9:0] ^ {4'b0000, local_history[15:10]}
                     : l3_pc_index_q;
    assign ltc_tag   = lht_hit
                     ? l3_pc_tag_q ^ {local_history[5:0], local_history[15:10]}
                     : l3_pc_tag_q;

    assign ltc_lu_valid = l3_valid_q & l3_enable_q & ~kill;
    assign ltc_lu_bank  = ltc_index[1:0];
    assign ltc_lu_row   = ltc_index[9:2];

    // ------------------------------------------------------------------------
    // L4 GTC check and chooser counter
    // ------------------------------------------------------------------------

    logic       gtc_read;
    logic       gtc_parity_ok;
    logic       gtc_hit;
    logic [7:0] gtc_hash;
    logic       choose_local;
    logic       table_parity_error;
    logic       table_displaced;

    assign gtc_read      = l3_enable_q & ~gtc_lu_displaced;
    assign gtc_parity_ok = ~^gtc_lu_data;
    assign gtc_hit       = gtc_read & gtc_lu_data[62] & gtc_parity_ok
                         & (gtc_lu_data[59:48] == l3_gtc_tag_q);

    itp_target_hash u_gtc_hash (
        .target (gtc_lu_data[47:0]),
        .hash   (gtc_hash)
    );

    // Only bit 1 of the counter is needed. A displaced or disabled chooser
    // reads as weakly global, which has bit 1 clear.
    assign choose_local = l3_enable_q & ~chooser_lu_displaced
                        & chooser_lu_data[{l3_chooser_index_q[13:9], 1'b1}];

    assign table_parity_error = (gtc_read & gtc_lu_data[62] & ~gtc_parity_ok)
                              | (lht_read & lht_lu_data[30] & ~lht_parity_ok);
    assign table_displaced    = gtc_lu_displaced | lht_lu_displaced | chooser_lu_displaced;

    logic        l4_valid_q;
    logic        l4_enable_q;
    logic [9:0]  l4_gtc_index_q;
    logic [11:0] l4_gtc_tag_q;
    logic [9:0]  l4_ltc_index_q;
    logic [11:0] l4_ltc_tag_q;
    logic [13:0] l4_chooser_index_q;
    logic        l4_gtc_hit_q;
    logic [47:0] l4_gtc_target_q;
    logic [7:0]  l4_gtc_hash_q;
    logic        l4_choose_local_q;
    logic        l4_parity_error_q;
    logic        l4_displaced_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l4_valid_q <= 1'b0;
        end else begin
            l4_valid_q <= l3_valid_q & ~kill;
        end
    end

    always_ff @(posedge clk) begin
        l4_enable_q        <= l3_enable_q;
        l4_gtc_index_q     <= l3_gtc_index_q;
        l4_gtc_tag_q       <= l3_gtc_tag_q;
        l4_ltc_index_q     <= ltc_index;
        l4_ltc_tag_q       <= ltc_tag;
        l4_chooser_index_q <= l3_chooser_index_q;
        l4_gtc_hit_q       <= gtc_hit;
        l4_gtc_target_q    <= gtc_lu_data[47:0];
        l4_gtc_hash_q      <= gtc_hit ? gtc_hash : 8'h00;
        l4_choose_local_q  <= choose_local;
        l4_parity_error_q  <= table_parity_error;
        l4_displaced_q     <= table_displaced;
    end

    // ------------------------------------------------------------------------
    // L5 LTC read
    // ------------------------------------------------------------------------

    logic        l5_valid_q;
    logic        l5_enable_q;
    logic [9:0]  l5_gtc_index_q;
    logic [11:0] l5_gtc_tag_q;
    logic [9:0]  l5_ltc_index_q;
    logic [11:0] l5_ltc_tag_q;
    logic [13:0] l5_chooser_index_q;
    logic        l5_gtc_hit_q;
    logic [47:0] l5_gtc_target_q;
    logic [7:0]  l5_gtc_hash_q;
    logic        l5_choose_local_q;
    logic        l5_parity_error_q;
    logic        l5_displaced_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l5_valid_q <= 1'b0;
        end else begin
            l5_valid_q <= l4_valid_q & ~kill;
        end
    end

    always_ff @(posedge clk) begin
        l5_enable_q        <= l4_enable_q;
        l5_gtc_index_q     <= l4_gtc_index_q;
        l5_gtc_tag_q       <= l4_gtc_tag_q;
        l5_ltc_index_q     <= l4_ltc_index_q;
        l5_ltc_tag_q       <= l4_ltc_tag_q;
        l5_chooser_index_q <= l4_chooser_index_q;
        l5_gtc_hit_q       <= l4_gtc_hit_q;
        l5_gtc_target_q    <= l4_gtc_target_q;
        l5_gtc_hash_q      <= l4_gtc_hash_q;
        l5_choose_local_q  <= l4_choose_local_q;
        l5_parity_error_q  <= l4_parity_error_q;
        l5_displaced_q     <= l4_displaced_q;
    end

    // ------------------------------------------------------------------------
    // L6 LTC check and select
    // ------------------------------------------------------------------------

    logic       ltc_read;
    logic       ltc_parity_ok;
    logic       ltc_hit;
    logic [7:0] ltc_hash;
    logic       provider_local;
    logic       predicted;
    logic       hit;

    assign ltc_read      = l5_enable_q & ~ltc_lu_displaced;
    assign ltc_parity_ok = ~^ltc_lu_data;
    assign ltc_hit       = ltc_read & ltc_lu_data[62] & ltc_parity_ok
                         & (ltc_lu_data[59:48] == l5_ltc_tag_q);

    itp_target_hash u_ltc_hash (
        .target (ltc_lu_data[47:0]),
        .hash   (ltc_hash)
    );

    assign provider_local = ltc_hit & (~l5_gtc_hit_q | l5_choose_local_q);
    assign predicted      = l5_gtc_hit_q | ltc_hit;

    // With 31 live checkpoints a hit is answered as a miss, so the open
    // entry stays free.
    assign hit = l5_valid_q & predicted & ~ckpt_full_next;

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    logic        rsp_valid_q;
    logic [9:0]  rsp_gtc_index_q;
    logic [11:0] rsp_gtc_tag_q;
    logic [9:0]  rsp_ltc_index_q;
    logic [11:0] rsp_ltc_tag_q;
    logic [13:0] rsp_chooser_index_q;
    logic        rsp_gtc_hit_q;
    logic        rsp_ltc_hit_q;
    logic [7:0]  rsp_gtc_hash_q;
    logic [7:0]  rsp_ltc_hash_q;
    logic        rsp_parity_error_q;
    logic        rsp_displaced_q;
    logic        rsp_ckpt_full_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q <= 1'b0;
        end else begin
            rsp_valid_q <= l5_valid_q & ~kill;
        end
    end

    always_ff @(posedge clk) begin
        lu_rsp_hit          <= hit;
        lu_rsp_provider     <= hit & provider_local;
        lu_rsp_target       <= !hit ? 48'h0 : provider_local ? ltc_lu_data[47:0] : l5_gtc_target_q;
        lu_rsp_ckpt         <= ckpt_next;
        rsp_gtc_index_q     <= l5_gtc_index_q;
        rsp_gtc_tag_q       <= l5_gtc_tag_q;
        rsp_ltc_index_q     <= l5_ltc_index_q;
        rsp_ltc_tag_q       <= l5_ltc_tag_q;
        rsp_chooser_index_q <= l5_chooser_index_q;
        rsp_gtc_hit_q       <= l5_gtc_hit_q;
        rsp_ltc_hit_q       <= ltc_hit;
        rsp_gtc_hash_q      <= l5_gtc_hash_q;
        rsp_ltc_hash_q      <= ltc_hit ? ltc_hash : 8'h00;
        rsp_parity_error_q  <= l5_parity_error_q
                             | (ltc_read & ltc_lu_data[62] & ~ltc_parity_ok);
        rsp_displaced_q     <= l5_displaced_q | ltc_lu_displaced;
        rsp_ckpt_full_q     <= predicted & ckpt_full_next;
    end

    // The response of a lookup cancelled in its last cycle is removed after
    // the register, which leaves one gate before the pin.
    assign lu_rsp_valid = rsp_valid_q & ~kill;

    assign lu_rsp_meta = {rsp_ltc_hash_q, rsp_gtc_hash_q, lu_rsp_ckpt, lu_rsp_hit,
                          rsp_ltc_hit_q, rsp_gtc_hit_q, rsp_chooser_index_q,
                          rsp_ltc_tag_q, rsp_ltc_index_q, rsp_gtc_tag_q, rsp_gtc_index_q};

    // ------------------------------------------------------------------------
    // Fold and events
    // ------------------------------------------------------------------------

    assign response_take = lu_rsp_valid & lu_rsp_hit;
    assign response_hash = lu_rsp_provider ? rsp_ltc_hash_q : rsp_gtc_hash_q;

    assign event_global_hit   = lu_rsp_valid & lu_rsp_hit & ~lu_rsp_provider;
    assign event_local_hit    = lu_rsp_valid & lu_rsp_hit & lu_rsp_provider;
    assign event_parity_error = lu_rsp_valid & rsp_parity_error_q;
    assign event_displaced    = lu_rsp_valid & rsp_displaced_q;
    assign event_ckpt_full    = lu_rsp_valid & rsp_ckpt_full_q;

endmodule
