// ==============================================================================
// itp_table.sv
// One predictor table with its banks and update pipeline
// ==============================================================================

module itp_table #(
    parameter int DATA_BITS    = 64,
    parameter int ADDR_BITS    = 8,
    parameter int KIND         = 0,
    parameter int OPERAND_BITS = (KIND == 0) ? 60 : (KIND == 1) ? 18 : 7
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,
    input  logic                    scan_en,
    input  logic                    mbist_mode,

    input  logic                    lu_valid,
    input  logic [1:0]              lu_bank,
    input  logic [ADDR_BITS-1:0]    lu_row,
    output logic [DATA_BITS-1:0]    lu_data,
    output logic                    lu_displaced,

    input  logic                    upd_valid,
    input  logic [ADDR_BITS+1:0]    upd_index,
    input  logic [OPERAND_BITS-1:0] upd_operand,
    output logic                    upd_take,
    output logic                    upd_idle,
    input  logic                    queue_priority,

    input  logic                    clear_active,
    input  logic [7:0]              clear_row,

    input  logic                    bist_valid,
    input  logic                    bist_write,
    input  logic                    bist_compare,
    input  logic [7:0]              bist_row,
    input  logic                    bist_data,
    input  logic                    bist_start,
    output logic [3:0]              bank_fail,
    output logic [31:0]             bank_first_row
);

    localparam int INDEX_BITS = ADDR_BITS + 2;
    localparam int SLOTS      = 4;
    localparam int WAIT_LIMIT = 8;

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    // Head: the record waiting to read its entry
    logic                    head_valid_q;
    logic [INDEX_BITS-1:0]   head_index_q;
    logic [OPERAND_BITS-1:0] head_operand_q;
    logic [3:0]              head_wait_q;

    // Read: the bank is being read
    logic                    read_valid_q;
    logic [INDEX_BITS-1:0]   read_index_q;
    logic [OPERAND_BITS-1:0] read_operand_q;
    logic                    read_forward_q;
    logic                    read_chain_q;
    logic [DATA_BITS-1:0]    read_data_q;

    // Compute: the entry is updated
    logic                    compute_valid_q;
    logic [INDEX_BITS-1:0]   compute_index_q;
    logic [OPERAND_BITS-1:0] compute_operand_q;
    logic                    compute_forward_q;
    logic [DATA_BITS-1:0]    compute_data_q;

    // Write buffer, a ring from the drain slot to the fill slot
    logic [SLOTS-1:0]        slot_valid_q;
    logic [INDEX_BITS-1:0]   slot_index_q [SLOTS];
    logic [DATA_BITS-1:0]    slot_data_q  [SLOTS];
    logic [1:0]              drain_slot_q;
    logic [1:0]              fill_slot_q;
    logic [3:0]              write_wait_q;

    logic                    write_valid;
    logic [INDEX_BITS-1:0]   write_index;
    logic [DATA_BITS-1:0]    write_data;

    assign write_valid = slot_valid_q[drain_slot_q];
    assign write_index = slot_index_q[drain_slot_q];
    assign write_data  = slot_data_q[drain_slot_q];

    logic [DATA_BITS-1:0]    bank_rdata [4];
    logic [DATA_BITS-1:0]    compute_entry;
    logic [DATA_BITS-1:0]    compute_result;

    // ------------------------------------------------------------------------
    // Forwarding for the head
    // ------------------------------------------------------------------------

    logic [1:0]           head_bank;
    logic [ADDR_BITS-1:0] head_row;
    logic                 head_from_read;
    logic                 head_from_compute;
    logic [SLOTS-1:0]     head_slot_match;
    logic                 head_forward;
    logic [DATA_BITS-1:0] head_slot_data;

    assign head_bank = head_index_q[1:0];
    assign head_row  = head_index_q[INDEX_BITS-1:2];

    assign head_from_read    = read_valid_q & (read_index_q == head_index_q);
    assign head_from_compute = compute_valid_q & (compute_index_q == head_index_q);

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            head_slot_match[k] = slot_valid_q[k] & (slot_index_q[k] == head_index_q);
        end
    end

    // Youngest match, walking from the oldest slot
    always_comb begin
        head_slot_data = slot_data_q[drain_slot_q];
        for (int age = 1; age < SLOTS; age++) begin
            if (head_slot_match[drain_slot_q + 2'(age)]) begin
                head_slot_data = slot_data_q[drain_slot_q + 2'(age)];
            end
        end
    end

    assign head_forward = head_from_read | head_from_compute | (|head_slot_match);

    // ------------------------------------------------------------------------
    // Room for the head
    // ------------------------------------------------------------------------

    // A record is issued only when a buffer slot is sure to be free when it
    // leaves the compute stage. The stages after the head never stall, since
    // the capture registers keep no data for a late reader.
    logic [2:0] occupancy;
    logic       head_room;

    always_comb begin
        occupancy = 3'(read_valid_q) + 3'(compute_valid_q);
        for (int k = 0; k < SLOTS; k++) begin
            occupancy = occupancy + 3'(slot_valid_q[k]);
        end
    end

    assign head_room = occupancy < 3'(SLOTS);

    // ------------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------------

    logic [1:0]           write_bank;
    logic [ADDR_BITS-1:0] write_row;
    logic                 write_urgent;
    logic                 head_wants;
    logic                 head_behind_write;
    logic                 read_urgent;
    logic [3:0]           head_at;
    logic [3:0]           write_request;
    logic [3:0]           read_request;
    logic [SLOTS-1:0]     lookup_slot_match;
    logic                 lookup_pending;
    logic                 lookup_needs_bank;
    logic                 lookup_row_shared;
    logic [3:0]           lookup_here;
    logic                 lookup_displaced;
    logic                 head_on_lookup_bank;
    logic                 head_shares;
    logic                 head_reads_bank;
    logic                 head_refused;
    logic                 head_go;
    logic                 write_go;

    assign write_bank   = write_index[1:0];
    assign write_row    = write_index[INDEX_BITS-1:2];
    assign write_urgent = queue_priority | (write_wait_q == 4'(WAIT_LIMIT));
    assign read_urgent  = queue_priority | (head_wait_q == 4'(WAIT_LIMIT));

    // The oldest write keeps its bank against the head read.
    assign head_wants        = head_valid_q & head_room & ~head_forward;
    assign head_behind_write = write_valid & (write_bank == head_bank);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            head_at[b]       = head_wants & (head_bank == 2'(b));
            write_request[b] = write_valid & (write_bank == 2'(b));
            read_request[b]  = head_at[b] & ~head_behind_write;
        end
    end

    // A lookup of an entry with a pending write takes the write data and
    // leaves the bank to the updater.
    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            lookup_slot_match[k] = slot_valid_q[k] & (slot_index_q[k] == {lu_row, lu_bank});
        end
    end

    assign lookup_pending    = |lookup_slot_match;
    assign lookup_needs_bank = lu_valid & ~lookup_pending;
    assign lookup_row_shared = lu_row == head_row;

    // Each bank term is kept flat, because the lookup index arrives late. An
    // urgent head read of the lookup's own row shares the lookup data instead
    // of displacing it.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            lookup_here[b] = lookup_needs_bank & (lu_bank == 2'(b))
                           & ~(write_request[b] & write_urgent)
                           & ~(read_request[b] & read_urgent & ~lookup_row_shared);
        end
    end

    assign lookup_displaced = lookup_needs_bank & ~|lookup_here;

    assign head_on_lookup_bank = |(lookup_here & head_at);
    assign head_shares         = head_on_lookup_bank & lookup_row_shared;
    assign head_reads_bank     = |(read_request & ~lookup_here);
    assign head_refused        = |(read_request & lookup_here) & ~lookup_row_shared;
    assign head_go             = head_valid_q & head_room & (head_forward | head_shares | head_reads_bank);

    assign write_go = write_valid & ~|(write_request & lookup_here);

    assign upd_take = upd_valid & (~head_valid_q | head_go);
    assign upd_idle = ~head_valid_q & ~read_valid_q & ~compute_valid_q & ~write_valid;

    // ------------------------------------------------------------------------
    // Bank inputs
    // ------------------------------------------------------------------------

    logic                 clear_write;
    logic [3:0]           bank_ce;
    logic [3:0]           bank_we;
    logic [ADDR_BITS-1:0] bank_addr [4];
    logic [DATA_BITS-1:0] bank_wdata;

    generate
        if (ADDR_BITS < 8) begin : g_short_clear
            assign clear_write = clear_active & ~|clear_row[7:ADDR_BITS];
        end else begin : g_full_clear
            assign clear_write = clear_active;
        end
    endgenerate

    // A request refused by the lookup still raises ce, since the lookup then
    // reads that bank. Only the lookup row arrives late, so it takes the last
    // address mux.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [ADDR_BITS-1:0] update_row;

            if (clear_active) begin
                update_row = clear_row[ADDR_BITS-1:0];
            end else if (write_request[b]) begin
                update_row = write_row;
            end else begin
                update_row = head_row;
            end

            bank_addr[b] = lookup_here[b] ? lu_row : update_row;
            bank_we[b]   = clear_write | (write_request[b] & ~lookup_here[b]);
            bank_ce[b]   = clear_write | lookup_here[b] | write_request[b] | read_request[b];
        end
    end

    assign bank_wdata = write_data & {DATA_BITS{~clear_active}};

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    itp_collar #(
        .DATA_BITS (DATA_BITS),
        .ADDR_BITS (ADDR_BITS)
    ) u_bank0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .func_ce        (bank_ce[0]),
        .func_we        (bank_we[0]),
        .func_addr      (bank_addr[0]),
        .func_wdata     (bank_wdata),
        .rdata          (bank_rdata[0]),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bist_fail      (bank_fail[0]),
        .bist_first_row (bank_first_row[7:0])
    );

    itp_collar #(
        .DATA_BITS (DATA_BITS),
        .ADDR_BITS (ADDR_BITS)
    ) u_bank1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .func_ce        (bank_ce[1]),
        .func_we        (bank_we[1]),
        .func_addr      (bank_addr[1]),
        .func_wdata     (bank_wdata),
        .rdata          (bank_rdata[1]),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bist_fail      (bank_fail[1]),
        .bist_first_row (bank_first_row[15:8])
    );

    itp_collar #(
        .DATA_BITS (DATA_BITS),
        .ADDR_BITS (ADDR_BITS)
    ) u_bank2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .func_ce        (bank_ce[2]),
        .func_we        (bank_we[2]),
        .func_addr      (bank_addr[2]),
        .func_wdata     (bank_wdata),
        .rdata          (bank_rdata[2]),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bist_fail      (bank_fail[2]),
        .bist_first_row (bank_first_row[23:16])
    );

    itp_collar #(
        .DATA_BITS (DATA_BITS),
        .ADDR_BITS (ADDR_BITS)
    ) u_bank3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .mbist_mode     (mbist_mode),
        .func_ce        (bank_ce[3]),
        .func_we        (bank_we[3]),
        .func_addr      (bank_addr[3]),
        .func_wdata     (bank_wdata),
        .rdata          (bank_rdata[3]),
        .bist_valid     (bist_valid),
        .bist_write     (bist_write),
        .bist_compare   (bist_compare),
        .bist_row       (bist_row),
        .bist_data      (bist_data),
        .bist_start     (bist_start),
        .bist_fail      (bank_fail[3]),
        .bist_first_row (bank_first_row[31:24])
    );

    // ------------------------------------------------------------------------
    // Head stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            head_wait_q  <= 4'd0;
        end else begin
            if (upd_take) begin
                head_valid_q <= 1'b1;
            end else if (head_go) begin
                head_valid_q <= 1'b0;
            end

            if (upd_take) begin
                head_wait_q <= 4'd0;
            end else if (head_refused && head_wait_q != 4'(WAIT_LIMIT)) begin
                head_wait_q <= head_wait_q + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (upd_take) begin
            head_index_q   <= upd_index;
            head_operand_q <= upd_operand;
        end
    end

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    // A head that matches the record now in the read stage takes that
    // record's result one cycle later, at the end of its own read stage.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= head_go;
        end
    end

    always_ff @(posedge clk) begin
        if (head_go) begin
            read_index_q   <= head_index_q;
            read_operand_q <= head_operand_q;
            read_forward_q <= head_forward;
            read_chain_q   <= head_from_read;
            read_data_q    <= head_from_compute ? compute_result : head_slot_data;
        end
    end

    // ------------------------------------------------------------------------
    // Compute stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compute_valid_q <= 1'b0;
        end else begin
            compute_valid_q <= read_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid_q) begin
            compute_index_q   <= read_index_q;
            compute_operand_q <= read_operand_q;
            compute_forward_q <= read_forward_q;
            compute_data_q    <= read_chain_q ? compute_result : read_data_q;
        end
    end

    assign compute_entry = compute_forward_q ? compute_data_q : bank_rdata[compute_index_q[1:0]];

    generate
        if (KIND == 0) begin : g_cache
            itp_cache_update u_update (
                .entry  (compute_entry),
                .tag    (compute_operand_q[59:48]),
                .target (compute_operand_q[47:0]),
                .result (compute_result)
            );
        end else if (KIND == 1) begin : g_lht
            itp_lht_update u_update (
                .entry  (compute_entry),
                .tag    (compute_operand_q[17:4]),
                .hash   (compute_operand_q[3:0]),
                .result (compute_result)
            );
        end else begin : g_chooser
            itp_chooser_update u_update (
                .row          (compute_entry),
                .counter      (compute_operand_q[4:0]),
                .step         (compute_operand_q[5]),
                .toward_local (compute_operand_q[6]),
                .result       (compute_result)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    // The ring keeps the late write grant off the data muxes, which load
    // only at the fill slot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid_q <= '0;
            drain_slot_q <= 2'd0;
            fill_slot_q  <= 2'd0;
            write_wait_q <= 4'd0;
        end else begin
            for (int k = 0; k < SLOTS; k++) begin
                if (compute_valid_q && fill_slot_q == 2'(k)) begin
                    slot_valid_q[k] <= 1'b1;
                end else if (write_go && drain_slot_q == 2'(k)) begin
                    slot_valid_q[k] <= 1'b0;
                end
            end

            if (compute_valid_q) begin
                fill_slot_q <= fill_slot_q + 2'd1;
            end
            if (write_go) begin
                drain_slot_q <= drain_slot_q + 2'd1;
            end

            if (write_go || !write_valid) begin
                write_wait_q <= 4'd0;
            end else if (write_wait_q != 4'(WAIT_LIMIT)) begin
                write_wait_q <= write_wait_q + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < SLOTS; k++) begin
            if (compute_valid_q && fill_slot_q == 2'(k)) begin
                slot_index_q[k] <= compute_index_q;
                slot_data_q[k]  <= compute_result;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookup answer
    // ------------------------------------------------------------------------

    // Forwarded data is held in its own registers and muxed after the
    // capture register, so the macro output still sees only wire.
    logic [DATA_BITS-1:0] lookup_slot_data;
    logic                 lookup_forward_q1;
    logic                 lookup_forward_q2;
    logic [DATA_BITS-1:0] lookup_data_q1;
    logic [DATA_BITS-1:0] lookup_data_q2;
    logic [1:0]           lookup_bank_q1;
    logic [1:0]           lookup_bank_q2;
    logic                 lookup_displaced_q1;
    logic                 lookup_displaced_q2;

    always_comb begin
        lookup_slot_data = slot_data_q[drain_slot_q];
        for (int age = 1; age < SLOTS; age++) begin
            if (lookup_slot_match[drain_slot_q + 2'(age)]) begin
                lookup_slot_data = slot_data_q[drain_slot_q + 2'(age)];
            end
        end
    end

    // These need no reset. With lu_valid low and the buffer empty in reset,
    // they hold zeros two cycles after it starts.
    always_ff @(posedge clk) begin
        lookup_forward_q1   <= lookup_pending;
        lookup_forward_q2   <= lookup_forward_q1;
        lookup_bank_q1      <= lu_bank;
        lookup_bank_q2      <= lookup_bank_q1;
        lookup_displaced_q1 <= lookup_displaced;
        lookup_displaced_q2 <= lookup_displaced_q1;
    end

    always_ff @(posedge clk) begin
        if (lookup_pending) begin
            lookup_data_q1 <= lookup_slot_data;
        end
        if (lookup_forward_q1) begin
            lookup_data_q2 <= lookup_data_q1;
        end
    end

    assign lu_data      = lookup_forward_q2 ? lookup_data_q2 : bank_rdata[lookup_bank_q2];
    assign lu_displaced = lookup_displaced_q2;

endmodule
