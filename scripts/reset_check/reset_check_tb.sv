// ============================================================================
// reset_check_tb.sv
// Outputs and counters after reset from an unknown start
// ============================================================================

module reset_check_tb;

    // ========================================================================
    // Values after reset
    // ========================================================================

    // Boxfish-MTE interface specification, sections 5.1, 6.1, 8.1, 8.2, 9.2, 9.3
    // and 9.4
    localparam int CLIENTS            = 64;
    localparam int TABLE_ENTRIES      = 96;
    localparam int READ_QUEUES        = 128;
    localparam int STAGING_SLOTS      = 4;
    localparam int WEIGHT_AFTER_RESET = 1;
    localparam int COMMAND_CREDITS    = 8;
    localparam int DATA_CREDITS       = 256;
    localparam int RESET_END_LIMIT    = 8;

    // The scheduler searches from the client after its current one, so a
    // round that starts at client 0 (section 6.3) has client 63 as current.
    localparam int ROUND_CURRENT      = CLIENTS - 1;

    localparam int IDLE_CYCLES        = 32;

    // ========================================================================
    // Clock and reset
    // ========================================================================

    logic clk          = 1'b0;
    logic rst_n        = 1'b0;
    int   cycle        = -1;
    int   reset_edges  = 1;
    int   release_edge = 10;
    int   reset_end    = -1;

    always #0.625 clk = ~clk;

    // cycle k starts at rising edge k
    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Ports
    // ========================================================================

    // Every valid and credit input is held low and every data input is left
    // unknown, because the engine must ignore data whose valid is low.
    logic         ing_tvalid     = 1'b0;
    logic [255:0] ing_tdata      = 'x;
    logic [63:0]  ing_tuser      = 'x;
    logic         ing_tlast      = 1'bx;
    logic         egr_tready     = 1'b0;
    logic         sc0_cmd_credit = 1'b0;
    logic         sc0_wd_credit  = 1'b0;
    logic         sc0_rsp_valid  = 1'b0;
    logic [255:0] sc0_rsp_data   = 'x;
    logic [7:0]   sc0_rsp_tag    = 'x;
    logic         sc0_rsp_last   = 1'bx;
    logic         sc0_rsp_write  = 1'bx;
    logic         sc0_rsp_error  = 1'bx;
    logic         sc1_cmd_credit = 1'b0;
    logic         sc1_wd_credit  = 1'b0;
    logic         sc1_rsp_valid  = 1'b0;
    logic [255:0] sc1_rsp_data   = 'x;
    logic [7:0]   sc1_rsp_tag    = 'x;
    logic         sc1_rsp_last   = 1'bx;
    logic         sc1_rsp_write  = 1'bx;
    logic         sc1_rsp_error  = 1'bx;
    logic         scan_en        = 1'b0;
    logic [7:0]   scan_in        = 'x;

    logic         ing_tready;
    logic         egr_tvalid;
    logic [255:0] egr_tdata;
    logic [63:0]  egr_tuser;
    logic         egr_tlast;
    logic         sc0_cmd_valid;
    logic         sc0_cmd_write;
    logic [27:0]  sc0_cmd_page;
    logic [7:0]   sc0_cmd_tag;
    logic         sc0_wd_valid;
    logic [255:0] sc0_wd_data;
    logic         sc0_wd_last;
    logic         sc0_wd_poison;
    logic         sc0_rsp_credit;
    logic         sc1_cmd_valid;
    logic         sc1_cmd_write;
    logic [27:0]  sc1_cmd_page;
    logic [7:0]   sc1_cmd_tag;
    logic         sc1_wd_valid;
    logic [255:0] sc1_wd_data;
    logic         sc1_wd_last;
    logic         sc1_wd_poison;
    logic         sc1_rsp_credit;
    logic [7:0]   scan_out;

    boxfish_mte u_dut (.*);

    // ========================================================================
    // Output classes
    // ========================================================================

    // Control outputs must be known in every cycle from cycle 1 on. All but
    // scan_out are the ready, valids and credits that section 9.1 holds low.
    logic [7:0] controls;

    assign controls = {ing_tready, egr_tvalid, sc0_cmd_valid, sc0_wd_valid, sc0_rsp_credit,
                       sc1_cmd_valid, sc1_wd_valid, sc1_rsp_credit};

    // Data outputs are exempt while their valid is low: the beat of egr_t*
    // (section 4.4), the command of scN_cmd_* (section 8.1) and the write-data
    // beat of scN_wd_* (section 8.2).
    logic egr_data_known;
    logic sc0_cmd_known;
    logic sc1_cmd_known;
    logic sc0_wd_known;
    logic sc1_wd_known;

    assign egr_data_known = !$isunknown({egr_tdata, egr_tuser, egr_tlast});
    assign sc0_cmd_known  = !$isunknown({sc0_cmd_write, sc0_cmd_page, sc0_cmd_tag});
    assign sc1_cmd_known  = !$isunknown({sc1_cmd_write, sc1_cmd_page, sc1_cmd_tag});
    assign sc0_wd_known   = !$isunknown({sc0_wd_data, sc0_wd_last, sc0_wd_poison});
    assign sc1_wd_known   = !$isunknown({sc1_wd_data, sc1_wd_last, sc1_wd_poison});

    // ========================================================================
    // Registers under check
    // ========================================================================

    logic [7:0] weight [CLIENTS];
    logic [5:0] count  [CLIENTS];

    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
        assign weight[c] = u_dut.u_ingress.g_client[c].weight_q;
        assign count[c]  = 6'(u_dut.u_ingress.g_client[c].count_q);
    end

    // ========================================================================
    // Failures
    // ========================================================================

    int checks   = 0;
    int failures = 0;

    function automatic void expect_value(string name, logic [255:0] seen, logic [255:0] wanted, string section);
        checks++;
        if ($isunknown(seen) || seen !== wanted) begin
            failures++;
            $display("reset-check: %s is %0d after reset, where section %s gives %0d", name, seen, section, wanted);
        end
    endfunction

    function automatic void expect_free(string name, logic [255:0] busy, int size, string section);
        int taken = 0;
        checks++;
        for (int i = 0; i < size; i++)
            taken += (busy[i] !== 1'b0);
        if (taken != 0) begin
            failures++;
            $display("reset-check: %0d of %0d %s are not free after reset (section %s)", taken, size, name, section);
        end
    endfunction

    // ========================================================================
    // Port watch
    // ========================================================================

    // Outputs are sampled at the falling edge, half a cycle after the rising
    // edge that set them. With the inputs idle, only ing_tready may rise, and
    // not before edge r.
    int port_failures = 0;

    always @(negedge clk) begin
        if (cycle >= 1) begin
            if ($isunknown({controls, scan_out}) || controls[6:0] != '0 || (cycle < release_edge && controls[7])) begin
                port_failures++;
                if (port_failures <= 10)
                    $display("reset-check: cycle %0d: ready, valids and credits %b, scan_out %b", cycle, controls,
                             scan_out);
            end
            if ((egr_tvalid === 1'b1 && !egr_data_known) ||
                (sc0_cmd_valid === 1'b1 && !sc0_cmd_known) || (sc1_cmd_valid === 1'b1 && !sc1_cmd_known) ||
                (sc0_wd_valid === 1'b1 && !sc0_wd_known) || (sc1_wd_valid === 1'b1 && !sc1_wd_known)) begin
                port_failures++;
                if (port_failures <= 10)
                    $display("reset-check: cycle %0d: a beat is valid with unknown data", cycle);
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        void'($value$plusargs("reset_edges=%d", reset_edges));
        release_edge = reset_edges;

        // A simulator that starts registers at 0 would pass every check below.
        #0.1;
        checks++;
        if (!$isunknown({u_dut.u_sc0_port.data_credits, u_dut.u_dwrr0.deficit, weight[0]})) begin
            failures++;
            $display("reset-check: registers are known before the first edge, so the start was not unknown");
        end

        // rst_n is low from the start, so edge 0 is the first rising edge and
        // edge r, the first sampled high, is reset_edges.
        repeat (reset_edges) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Reset ends at the first cycle with ing_tready high (section 9.2).
        while (reset_end < 0 && cycle < release_edge + RESET_END_LIMIT) begin
            @(negedge clk);
            if (ing_tready === 1'b1)
                reset_end = cycle;
        end

        repeat (IDLE_CYCLES) @(negedge clk);

        checks++;
        if (reset_end < 0) begin
            failures++;
            $display("reset-check: ing_tready not high by cycle %0d, with edge r at %0d", release_edge + RESET_END_LIMIT,
                     release_edge);
        end

        checks++;
        if (port_failures != 0) begin
            failures++;
            $display("reset-check: %0d cycles with a control output unknown or a valid raised", port_failures);
        end

        for (int c = 0; c < CLIENTS; c++) begin
            expect_value($sformatf("u_ingress.g_client[%0d].weight_q", c), weight[c], WEIGHT_AFTER_RESET, "6.1");
            expect_value($sformatf("u_ingress.g_client[%0d].count_q", c), count[c], 0, "5.2");
        end
        expect_value("u_ingress.shared_count", u_dut.u_ingress.shared_count, 0, "5.2");
        expect_value("u_ingress.local_count", u_dut.u_ingress.local_count, 0, "9.1");
        expect_value("u_ingress.late_admit", u_dut.u_ingress.late_admit, 0, "5.2");

        expect_value("u_dwrr0.deficit", u_dut.u_dwrr0.deficit, 0, "9.4");
        expect_value("u_dwrr1.deficit", u_dut.u_dwrr1.deficit, 0, "9.4");
        expect_value("u_dwrr0.in_turn", u_dut.u_dwrr0.in_turn, 0, "6.3");
        expect_value("u_dwrr1.in_turn", u_dut.u_dwrr1.in_turn, 0, "6.3");
        expect_value("u_dwrr0.current", u_dut.u_dwrr0.current, ROUND_CURRENT, "6.3");
        expect_value("u_dwrr1.current", u_dut.u_dwrr1.current, ROUND_CURRENT, "6.3");

        expect_value("u_sc0_port.command_credits", u_dut.u_sc0_port.command_credits, COMMAND_CREDITS, "8.1");
        expect_value("u_sc1_port.command_credits", u_dut.u_sc1_port.command_credits, COMMAND_CREDITS, "8.1");
        expect_value("u_sc0_port.data_credits", u_dut.u_sc0_port.data_credits, DATA_CREDITS, "8.2");
        expect_value("u_sc1_port.data_credits", u_dut.u_sc1_port.data_credits, DATA_CREDITS, "8.2");
        expect_value("u_sc0_port.fifo_count", u_dut.u_sc0_port.fifo_count, 0, "9.4");
        expect_value("u_sc1_port.fifo_count", u_dut.u_sc1_port.fifo_count, 0, "9.4");

        expect_free("table entries (u_conflict_table.entry_valid)", u_dut.u_conflict_table.entry_valid, TABLE_ENTRIES,
                    "9.4");
        expect_free("read queues (u_desc_queues.queue_nonempty)", u_dut.u_desc_queues.queue_nonempty,
                    READ_QUEUES, "9.4");
        expect_free("staging slots (u_staging.slot_busy)", u_dut.u_staging.slot_busy, STAGING_SLOTS, "9.4");

        if (failures == 0) begin
            $display("reset-check: PASS, %0d checks, reset of %0d edges ended in cycle %0d", checks, reset_edges,
                     reset_end);
            $finish;
        end
        $display("reset-check: FAIL, %0d of %0d checks", failures, checks);
        $fatal(1, "reset-check: FAIL");
    end

    initial begin
        #1000;
        $display("reset-check: FAIL, time-out in cycle %0d", cycle);
        $fatal(1, "reset-check: FAIL");
    end

endmodule
