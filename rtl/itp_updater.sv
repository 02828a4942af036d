// ==============================================================================
// itp_updater.sv
// Retire queue feeding the four table pipelines
// ==============================================================================

module itp_updater #(
    parameter int DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rt_valid,
    // PC bits 1:0 are not hashed, and the checkpoint fields of the metadata
    // serve only the history unit.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] rt_pc,
    input  logic [47:0] rt_target,
    input  logic [81:0] rt_meta,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rt_ready,

    input  logic        train_enable,
    input  logic        block,
    output logic        queue_full,
    output logic        queue_full_cycle,
    output logic        queue_priority,
    output logic        idle,
    output logic        update_accepted,

    output logic        gtc_upd_valid,
    output logic [9:0]  gtc_upd_index,
    output logic [59:0] gtc_upd_operand,
    input  logic        gtc_upd_take,
    input  logic        gtc_upd_idle,

    output logic        ltc_upd_valid,
    output logic [9:0]  ltc_upd_index,
    output logic [59:0] ltc_upd_operand,
    input  logic        ltc_upd_take,
    input  logic        ltc_upd_idle,

    output logic        lht_upd_valid,
    output logic [9:0]  lht_upd_index,
    output logic [17:0] lht_upd_operand,
    input  logic        lht_upd_take,
    input  logic        lht_upd_idle,

    output logic        chooser_upd_valid,
    output logic [8:0]  chooser_upd_index,
    output logic [6:0]  chooser_upd_operand,
    input  logic        chooser_upd_take,
    input  logic        chooser_upd_idle
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    // The retire inputs arrive late in the cycle, so an accepted record is
    // held in a stage register and enters the queue one cycle later.
    logic        accept;
    logic        enqueue;
    logic        stage_valid_q;
    logic [47:0] stage_target_q;
    logic [9:0]  stage_gtc_index_q;
    logic [11:0] stage_gtc_tag_q;
    logic [9:0]  stage_ltc_index_q;
    logic [11:0] stage_ltc_tag_q;
    logic [9:0]  stage_lht_index_q;
    logic [13:0] stage_lht_tag_q;
    logic [13:0] stage_chooser_index_q;
    logic        stage_both_hit_q;
    logic [7:0]  stage_gtc_hash_q;
    logic [7:0]  stage_ltc_hash_q;

    assign accept  = rt_valid & rt_ready;
    assign enqueue = accept & train_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid_q <= 1'b0;
        end else begin
            stage_valid_q <= enqueue;
        end
    end

    always_ff @(posedge clk) begin
        if (enqueue) begin
            stage_target_q        <= rt_target;
            stage_gtc_index_q     <= rt_meta[9:0];
            stage_gtc_tag_q       <= rt_meta[21:10];
            stage_ltc_index_q     <= rt_meta[31:22];
            stage_ltc_tag_q       <= rt_meta[43:32];
            stage_lht_index_q     <= rt_pc[11:2] ^ rt_pc[21:12];
            stage_lht_tag_q       <= rt_pc[35:22] ^ {2'b00, rt_pc[47:36]};
            stage_chooser_index_q <= rt_meta[57:44];
            stage_both_hit_q      <= rt_meta[58] & rt_meta[59];
            stage_gtc_hash_q      <= rt_meta[73:66];
            stage_ltc_hash_q      <= rt_meta[81:74];
        end
    end

    // ------------------------------------------------------------------------
    // Chooser step
    // ------------------------------------------------------------------------

    // The chooser steps only when both caches hit and exactly one was right.
    logic [7:0] target_hash;
    logic       gtc_right;
    logic       ltc_right;
    logic       stage_step;

    itp_target_hash u_target_hash (
        .target (stage_target_q),
        .hash   (target_hash)
    );

    assign gtc_right  = stage_gtc_hash_q == target_hash;
    assign ltc_right  = stage_ltc_hash_q == target_hash;
    assign stage_step = stage_both_hit_q & (gtc_right ^ ltc_right);

    // ------------------------------------------------------------------------
    // Queue storage
    // ------------------------------------------------------------------------

    logic [47:0] target_q        [DEPTH];
    logic [9:0]  gtc_index_q     [DEPTH];
    logic [11:0] gtc_tag_q       [DEPTH];
    logic [9:0]  ltc_index_q     [DEPTH];
    logic [11:0] ltc_tag_q       [DEPTH];
    logic [9:0]  lht_index_q     [DEPTH];
    logic [13:0] lht_tag_q       [DEPTH];
    logic [3:0]  lht_hash_q      [DEPTH];
    logic [13:0] chooser_index_q [DEPTH];
    logic        step_q          [DEPTH];
    logic        toward_local_q  [DEPTH];

    logic [POINTER_BITS-1:0] write_pointer_q;

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (stage_valid_q && write_pointer_q == POINTER_BITS'(i)) begin
                target_q[i]        <= stage_target_q;
                gtc_index_q[i]     <= stage_gtc_index_q;
                gtc_tag_q[i]       <= stage_gtc_tag_q;
                ltc_index_q[i]     <= stage_ltc_index_q;
                ltc_tag_q[i]       <= stage_ltc_tag_q;
                lht_index_q[i]     <= stage_lht_index_q;
                lht_tag_q[i]       <= stage_lht_tag_q;
                lht_hash_q[i]      <= target_hash[3:0];
                chooser_index_q[i] <= stage_chooser_index_q;
                step_q[i]          <= stage_step;
                toward_local_q[i]  <= ltc_right;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and counts
    // ------------------------------------------------------------------------

    // Every table reads the queue with its own pointer. The oldest record is
    // freed once all four have taken it, which needs every taken count above
    // zero. The staged record counts toward the occupancy but is not yet
    // offered to the tables.
    logic [COUNT_BITS-1:0]   stored_q;
    logic [COUNT_BITS-1:0]   stored_next;
    logic [COUNT_BITS-1:0]   occupancy;
    logic [COUNT_BITS-1:0]   occupancy_next;
    logic [3:0]              take;
    logic [3:0]              table_valid;
    logic [POINTER_BITS-1:0] read_pointer_q [4];
    logic [COUNT_BITS-1:0]   taken_q        [4];
    logic                    free;

    assign take = {chooser_upd_take, lht_upd_take, ltc_upd_take, gtc_upd_take};

    always_comb begin
        free = 1'b1;
        for (int t = 0; t < 4; t++) begin
            table_valid[t] = taken_q[t] != stored_q;
            free           = free & (taken_q[t] != '0);
        end
    end

    assign stored_next    = stored_q + COUNT_BITS'(stage_valid_q) - COUNT_BITS'(free);
    assign occupancy      = stored_q + COUNT_BITS'(stage_valid_q);
    assign occupancy_next = stored_next + COUNT_BITS'(enqueue);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            stored_q        <= '0;
            rt_ready        <= 1'b0;
            update_accepted <= 1'b0;
            for (int t = 0; t < 4; t++) begin
                read_pointer_q[t] <= '0;
                taken_q[t]        <= '0;
            end
        end else begin
            if (stage_valid_q) begin
                write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
            end
            stored_q        <= stored_next;
            rt_ready        <= ~block & (occupancy_next != COUNT_BITS'(DEPTH));
            update_accepted <= accept;
            for (int t = 0; t < 4; t++) begin
                if (take[t]) begin
                    read_pointer_q[t] <= (read_pointer_q[t] == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q[t] + 1'b1;
                end
                taken_q[t] <= taken_q[t] + COUNT_BITS'(take[t]) - COUNT_BITS'(free);
            end
        end
    end

    assign queue_full       = occupancy == COUNT_BITS'(DEPTH);
    assign queue_full_cycle = queue_full;
    assign queue_priority   = occupancy >= COUNT_BITS'((DEPTH + 1) / 2);
    assign idle             = (occupancy == '0) & gtc_upd_idle & ltc_upd_idle & lht_upd_idle & chooser_upd_idle;

    // ------------------------------------------------------------------------
    // Table ports
    // ------------------------------------------------------------------------

    logic [POINTER_BITS-1:0] gtc_pointer;
    logic [POINTER_BITS-1:0] ltc_pointer;
    logic [POINTER_BITS-1:0] lht_pointer;
    logic [POINTER_BITS-1:0] chooser_pointer;

    assign gtc_pointer     = read_pointer_q[0];
    assign ltc_pointer     = read_pointer_q[1];
    assign lht_pointer     = read_pointer_q[2];
    assign chooser_pointer = read_pointer_q[3];

    assign gtc_upd_valid   = table_valid[0];
    assign gtc_upd_index   = gtc_index_q[gtc_pointer];
    assign gtc_upd_operand = {gtc_tag_q[gtc_pointer], target_q[gtc_pointer]};

    assign ltc_upd_valid   = table_valid[1];
    assign ltc_upd_index   = ltc_index_q[ltc_pointer];
    assign ltc_upd_operand = {ltc_tag_q[ltc_pointer], target_q[ltc_pointer]};

    assign lht_upd_valid   = table_valid[2];
    assign lht_upd_index   = lht_index_q[lht_pointer];
    assign lht_upd_operand = {lht_tag_q[lht_pointer], lht_hash_q[lht_pointer]};

    assign chooser_upd_valid   = table_valid[3];
    assign chooser_upd_index   = chooser_index_q[chooser_pointer][8:0];
    assign chooser_upd_operand = {toward_local_q[chooser_pointer], step_q[chooser_pointer],
                                  chooser_index_q[chooser_pointer][13:9]};

endmodule
