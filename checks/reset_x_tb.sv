// ==============================================================================
// reset_x_tb.sv
// Known outputs of the RTL after reset
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS     = 1.111;
    localparam real CFG_PERIOD_NS     = 10.0;
    localparam int  RESET_CYCLES      = 40;
    localparam int  CLEAR_LIMIT       = 270;
    localparam int  WATCH_CYCLES      = 400;
    localparam int  RESPONSE_LIMIT    = 20;
    localparam int  CFG_ACCESS_LIMIT  = 40;
    localparam logic [9:0] CONTROL    = 10'h001;
    localparam logic [9:0] STATUS     = 10'h002;

    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;

    logic        lu_req_valid = 1'b0;
    logic [47:0] lu_req_pc = 48'h0000_1234_5678;
    logic        cfg_req = 1'b0;
    logic [9:0]  cfg_address = STATUS;

    logic        lu_req_ready;
    logic        lu_rsp_valid;
    logic        lu_rsp_hit;
    logic        lu_rsp_provider;
    logic [47:0] lu_rsp_target;
    logic [4:0]  lu_rsp_ckpt;
    logic [81:0] lu_rsp_meta;
    logic        rt_ready;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic [15:0] scan_out;
    logic        mbist_done;
    logic        mbist_fail;

    itp dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .lu_req_valid    (lu_req_valid),
        .lu_req_pc       (lu_req_pc),
        .lu_cancel       (1'b0),
        .lu_req_ready    (lu_req_ready),
        .lu_rsp_valid    (lu_rsp_valid),
        .lu_rsp_hit      (lu_rsp_hit),
        .lu_rsp_provider (lu_rsp_provider),
        .lu_rsp_target   (lu_rsp_target),
        .lu_rsp_ckpt     (lu_rsp_ckpt),
        .lu_rsp_meta     (lu_rsp_meta),
        .redir_valid     (1'b0),
        .redir_ckpt      (5'd0),
        .redir_target    (48'd0),
        .redir_fold      (1'b0),
        .rt_valid        (1'b0),
        .rt_pc           (48'd0),
        .rt_target       (48'd0),
        .rt_meta         (82'd0),
        .rt_ready        (rt_ready),
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_n),
        .cfg_req         (cfg_req),
        .cfg_we          (1'b0),
        .cfg_addr        (cfg_address),
        .cfg_wdata       (32'd0),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out),
        .mbist_mode      (1'b0),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    always #(CLK_PERIOD_NS / 2) clk = ~clk;

    // cfg_clk starts off the clk grid, as an asynchronous clock does
    initial begin
        #3.3;
        forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
    end

    // --------------------------------------------------------------------------
    // Output watch
    // --------------------------------------------------------------------------

    // Control outputs are read at every falling edge of clk once both resets
    // are released. The outputs that a valid bit qualifies are read only while
    // it is high.
    localparam int CONTROLS = 7;
    localparam int DATA     = 6;

    string control_names [CONTROLS] = '{"lu_req_ready", "lu_rsp_valid", "rt_ready", "cfg_ack",
                                        "mbist_done", "mbist_fail", "scan_out"};
    string data_names    [DATA]     = '{"lu_rsp_hit", "lu_rsp_provider", "lu_rsp_target",
                                        "lu_rsp_ckpt", "lu_rsp_meta", "cfg_rdata"};
    int    control_first_x [CONTROLS] = '{default: -1};
    int    data_first_x    [DATA]     = '{default: -1};
    int    data_reads      [DATA]     = '{default: 0};

    bit    watching = 1'b0;
    int    cycle = 0;

    always @(negedge clk) begin
        if (watching) begin
            logic unknown [CONTROLS];
            unknown = '{$isunknown(lu_req_ready), $isunknown(lu_rsp_valid), $isunknown(rt_ready),
                        $isunknown(cfg_ack), $isunknown(mbist_done), $isunknown(mbist_fail),
                        $isunknown(scan_out)};
            for (int index = 0; index < CONTROLS; index++) begin
                if (unknown[index] && control_first_x[index] < 0) control_first_x[index] = cycle;
            end

            if (lu_rsp_valid === 1'b1) begin
                logic response_unknown [5];
                response_unknown = '{$isunknown(lu_rsp_hit), $isunknown(lu_rsp_provider),
                                     $isunknown(lu_rsp_target), $isunknown(lu_rsp_ckpt),
                                     $isunknown(lu_rsp_meta)};
                for (int index = 0; index < 5; index++) begin
                    data_reads[index]++;
                    if (response_unknown[index] && data_first_x[index] < 0) data_first_x[index] = cycle;
                end
            end
            if (cfg_ack === 1'b1) begin
                data_reads[5]++;
                if ($isunknown(cfg_rdata) && data_first_x[5] < 0) data_first_x[5] = cycle;
            end
            cycle++;
        end
    end

    // --------------------------------------------------------------------------
    // Sequence
    // --------------------------------------------------------------------------

    int ready_cycle = -1;
    logic [31:0] read_data = 'x;

    // +read_control reads CONTROL in place of STATUS
    initial begin
        if ($test$plusargs("read_control")) cfg_address = CONTROL;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        watching  = 1'b1;

        // Table clear
        while (cycle < CLEAR_LIMIT && !(lu_req_ready === 1'b1 && rt_ready === 1'b1)) @(negedge clk);
        if (lu_req_ready === 1'b1 && rt_ready === 1'b1) ready_cycle = cycle;

        // One lookup, answered with lu_rsp_valid
        if (ready_cycle >= 0) begin
            lu_req_valid = 1'b1;
            @(negedge clk);
            lu_req_valid = 1'b0;
            repeat (RESPONSE_LIMIT) @(negedge clk);
        end

        // One read of STATUS (or CONTROL) through the control port
        @(posedge cfg_clk) cfg_req <= 1'b1;
        repeat (CFG_ACCESS_LIMIT) begin
            @(posedge cfg_clk);
            if (cfg_ack === 1'b1) begin
                read_data = cfg_rdata;
                break;
            end
        end
        cfg_req <= 1'b0;
        repeat (CFG_ACCESS_LIMIT) begin
            @(posedge cfg_clk);
            if (cfg_ack === 1'b0) break;
        end

        while (cycle < WATCH_CYCLES) @(negedge clk);
        watching = 1'b0;

        // Report
        $display("RESET_X cycles %0d ready %0d", cycle, ready_cycle);
        $display("RESET_X read %03h data %b", cfg_address, read_data);
        for (int index = 0; index < CONTROLS; index++) begin
            $display("RESET_X control %s first_x %0d", control_names[index], control_first_x[index]);
        end
        for (int index = 0; index < DATA; index++) begin
            $display("RESET_X data %s reads %0d first_x %0d", data_names[index], data_reads[index],
                     data_first_x[index]);
        end
        $display("RESET_X DONE");
        $finish;
    end

endmodule
