// ==============================================================================
// itp_history.sv
// Path history and checkpoint file
// ==============================================================================

module itp_history (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        accept_enable,

    input  logic        cancel_act,
    input  logic        response_take,
    input  logic [7:0]  response_hash,

    input  logic        redir_valid,
    input  logic [4:0]  redir_ckpt,
    input  logic [47:0] redir_target,
    input  logic        redir_fold,

    input  logic        retire_accept,
    input  logic [4:0]  retire_ckpt,
    input  logic        retire_ckpt_taken,

    output logic [39:0] history,
    output logic [39:0] restore_history,
    output logic        redirect_act,
    output logic [4:0]  ckpt_next,
    output logic        ckpt_full_next,
    output logic [4:0]  head,
    output logic [4:0]  alloc,
    output logic        event_redirect,
    output logic        event_stale_redirect
);

    // ------------------------------------------------------------------------
    // Pointer window
    // ------------------------------------------------------------------------

    // Comparisons in place of differences, because subtractors put carry
    // chains on the select path.
    function automatic logic in_window(input logic [4:0] value,
                                       input logic [4:0] low,
                                       input logic [4:0] high);
        if (low <= high) begin
            return (value >= low) && (value <= high);
        end else begin
            return (value >= low) || (value <= high);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Redirect and retire registers
    // ------------------------------------------------------------------------

    logic [7:0]  redir_hash;
    logic [4:0]  redirect_ckpt_q;
    logic [31:0] redirect_select_q;
    logic        redirect_fold_q;
    logic [7:0]  redirect_hash_q;
    logic        retire_q;
    logic [4:0]  retire_head_q;

    itp_target_hash u_redirect_hash (
        .target (redir_target),
        .hash   (redir_hash)
    );

    // Redirects and retires act in the cycle after the pins, so that a
    // redirect and a retire seen together act together, the redirect first.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            redirect_act <= 1'b0;
            retire_q     <= 1'b0;
        end else begin
            redirect_act <= redir_valid & accept_enable;
            retire_q     <= retire_accept;
        end
    end

    always_ff @(posedge clk) begin
        redirect_ckpt_q   <= redir_ckpt;
        redirect_select_q <= 32'd1 << redir_ckpt;
        redirect_fold_q   <= redir_fold;
        redirect_hash_q   <= redir_hash;
        retire_head_q     <= retire_ckpt + 5'(retire_ckpt_taken);
    end

    // ------------------------------------------------------------------------
    // Checkpoint file
    // ------------------------------------------------------------------------

    // Only live entries are stored. The open entry at alloc is read from the
    // history register, and is written when a hit or a folded redirect
    // closes it.
    logic [39:0] entry_q [32];
    logic        entry_write;

    always_ff @(posedge clk) begin
        if (entry_write) begin
            entry_q[alloc] <= history;
        end
    end

    // ------------------------------------------------------------------------
    // Redirect restore
    // ------------------------------------------------------------------------

    logic        redirect_live;
    logic        redirect_valid;
    logic        redirect_open;
    logic [39:0] ckpt_history;
    logic        fold_advance;
    logic [39:0] redirect_history;
    logic [4:0]  redirect_alloc;

    assign redirect_live = in_window(redirect_ckpt_q, head, alloc);

    assign redirect_valid       = redirect_act & redirect_live;
    assign event_redirect       = redirect_valid;
    assign event_stale_redirect = redirect_act & ~redirect_live;

    // The checkpoint is decoded at the pins, where the input budget leaves
    // time, so that the 32-way select is a flat AND-OR.
    logic [39:0] ckpt_entry;

    always_comb begin
        ckpt_entry = 40'h0;
        for (int index = 0; index < 32; index++) begin
            ckpt_entry = ckpt_entry | (entry_q[index] & {40{redirect_select_q[index]}});
        end
    end

    assign redirect_open = redirect_ckpt_q == alloc;
    assign ckpt_history  = redirect_open ? history : ckpt_entry;

    // A folded redirect keeps entry k live and opens k+1, unless that would
    // make 32 entries live. Entry k then stays open with the folded history.
    assign fold_advance = redirect_fold_q & (redirect_ckpt_q + 5'd1 != head);

    assign redirect_history = redirect_fold_q
                            ? {ckpt_history[35:0], 4'b0000} ^ {32'h0, redirect_hash_q}
                            : ckpt_history;
    assign redirect_alloc   = redirect_ckpt_q + 5'(fold_advance);

    // ------------------------------------------------------------------------
    // Next history and allocation pointer
    // ------------------------------------------------------------------------

    logic [39:0] settle_history;
    logic [4:0]  settle_alloc;
    logic [39:0] history_next;
    logic [4:0]  restore_alloc;

    // A redirect overrides a cancel of the same cycle. Neither can meet a hit
    // take, because both remove the response on the pins.
    always_comb begin
        if (redirect_valid) begin
            settle_history = redirect_history;
            settle_alloc   = redirect_alloc;
        end else if (cancel_act && !redirect_act) begin
            settle_history = restore_history;
            settle_alloc   = restore_alloc;
        end else begin
            settle_history = history;
            settle_alloc   = alloc;
        end
    end

    assign history_next = response_take
                        ? {history[35:0], 4'b0000} ^ {32'h0, response_hash}
                        : settle_history;
    assign ckpt_next    = response_take ? alloc + 5'd1 : settle_alloc;

    assign entry_write = response_take | (redirect_valid & fold_advance & redirect_open);

    // ------------------------------------------------------------------------
    // Retire head move
    // ------------------------------------------------------------------------

    logic       head_move;
    logic [4:0] head_next;

    assign head_move = retire_q & in_window(retire_head_q, head, settle_alloc);
    assign head_next = head_move ? retire_head_q : head;

    // ------------------------------------------------------------------------
    // Checkpoint full flag
    // ------------------------------------------------------------------------

    // The response registered this cycle is on the pins next cycle, so its
    // hit depends on the pointers as they will be then. The flag is on the L6
    // select path, so it is formed for each outcome of this cycle in parallel
    // and the restore only selects one. With the next allocation pointer just
    // behind the head, the window is full, and only a retire that moves the
    // head can free an entry. After a take, entry alloc+1 is the one slot
    // outside the window.
    logic retire_frees;
    logic hold_full;
    logic take_full;
    logic restore_full;
    logic redirect_full;

    assign retire_frees = retire_q & (retire_head_q != head);

    assign hold_full     = (alloc + 5'd1 == head) & ~retire_frees;
    assign take_full     = (alloc + 5'd2 == head) & ~(retire_frees & (retire_head_q != alloc + 5'd1));
    assign restore_full  = (restore_alloc + 5'd1 == head) & ~retire_frees;
    assign redirect_full = ((redirect_ckpt_q + 5'd1 == head)
                            | (redirect_fold_q & (redirect_ckpt_q + 5'd2 == head)))
                         & ~retire_frees;

    always_comb begin
        if (redirect_valid) begin
            ckpt_full_next = redirect_full;
        end else if (cancel_act && !redirect_act) begin
            ckpt_full_next = restore_full;
        end else if (response_take) begin
            ckpt_full_next = take_full;
        end else begin
            ckpt_full_next = hold_full;
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // restore_history and restore_alloc hold this cycle's result without the
    // hit take, which is what a cancel acting next cycle returns to.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            history         <= 40'h0;
            restore_history <= 40'h0;
            alloc           <= 5'd0;
            restore_alloc   <= 5'd0;
            head            <= 5'd0;
        end else begin
            history         <= history_next;
            restore_history <= settle_history;
            alloc           <= ckpt_next;
            restore_alloc   <= settle_alloc;
            head            <= head_next;
        end
    end

endmodule
