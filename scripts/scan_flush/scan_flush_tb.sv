// ============================================================================
// scan_flush_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS  = 8;
    localparam int MARKER  = 6;
    localparam int SPACING = 16;

    // ========================================================================
    // Clock and ports
    // ========================================================================

    logic clk = 1'b0;

    always #0.625 clk = ~clk;

    logic         rst_n          = 1'b0;
    logic         scan_en        = 1'b1;
    logic [7:0]   scan_in        = 'x;
    logic         ing_tvalid     = 1'b0;
    logic [255:0] ing_tdata      = '0;
    logic [63:0]  ing_tuser      = '0;
    logic         ing_tlast      = 1'b0;
    logic         egr_tready     = 1'b0;
    logic         sc0_cmd_credit = 1'b0;
    logic         sc0_wd_credit  = 1'b0;
    logic         sc0_rsp_valid  = 1'b0;
    logic [255:0] sc0_rsp_data   = '0;
    logic [7:0]   sc0_rsp_tag    = '0;
    logic         sc0_rsp_last   = 1'b0;
    logic         sc0_rsp_write  = 1'b0;
    logic         sc0_rsp_error  = 1'b0;
    logic         sc1_cmd_credit = 1'b0;
    logic         sc1_wd_credit  = 1'b0;
    logic         sc1_rsp_valid  = 1'b0;
    logic [255:0] sc1_rsp_data   = '0;
    logic [7:0]   sc1_rsp_tag    = '0;
    logic         sc1_rsp_last   = 1'b0;
    logic         sc1_rsp_write  = 1'b0;
    logic         sc1_rsp_error  = 1'b0;

    wire          ing_tready;
    wire          egr_tvalid;
    wire [255:0]  egr_tdata;
    wire [63:0]   egr_tuser;
    wire          egr_tlast;
    wire          sc0_cmd_valid;
    wire          sc0_cmd_write;
    wire [27:0]   sc0_cmd_page;
    wire [7:0]    sc0_cmd_tag;
    wire          sc0_wd_valid;
    wire [255:0]  sc0_wd_data;
    wire          sc0_wd_last;
    wire          sc0_wd_poison;
    wire          sc0_rsp_credit;
    wire          sc1_cmd_valid;
    wire          sc1_cmd_write;
    wire [27:0]   sc1_cmd_page;
    wire [7:0]    sc1_cmd_tag;
    wire          sc1_wd_valid;
    wire [255:0]  sc1_wd_data;
    wire          sc1_wd_last;
    wire          sc1_wd_poison;
    wire          sc1_rsp_credit;
    wire [7:0]    scan_out;

    boxfish_mte u_dut (.*);

    // ========================================================================
    // Shift stream
    // ========================================================================

    int length [CHAINS];
    int invert [CHAINS];
    int marker_at [CHAINS];
    int chains;
    int longest;
    int shifts;

    // 0011 repeated, with one run of six ones a chain. The marker starts two
    // shifts into a group, so it has two zeros on each side and is the only
    // run longer than two.
    function automatic logic stream(int chain, int shift);
        if (shift >= marker_at[chain] && shift < marker_at[chain] + MARKER)
            return 1'b1;
        return 1'((shift / 2) % 2);
    endfunction

    // ========================================================================
    // Checks
    // ========================================================================

    logic [CHAINS-1:0] seen [];
    int failures = 0;

    function automatic void judge(int chain);
        int   polarity = (length[chain] + invert[chain]) % 2;
        int   known_from = shifts;
        int   marker_seen = -1;
        int   wrong = 0;
        int   unknown = 0;
        int   run = 0;
        logic expected;
        string verdict = "ok";

        for (int shift = shifts - 1; shift >= 0 && !$isunknown(seen[shift][chain]); shift--)
            known_from = shift;

        // The marker is a run of exactly six known values, bounded on both
        // sides, and cannot leave the chain before it has entered it.
        for (int shift = marker_at[chain]; shift + MARKER < shifts && marker_seen < 0; shift++) begin
            run = 0;
            while (run < MARKER + 1 && seen[shift + run][chain] === seen[shift][chain])
                run++;
            if (!$isunknown(seen[shift][chain]) && run == MARKER && seen[shift - 1][chain] === ~seen[shift][chain])
                marker_seen = shift;
        end

        // Output after shift m carries the input of shift m - length + 1.
        for (int shift = length[chain] - 1; shift < shifts; shift++) begin
            expected = stream(chain, shift - length[chain] + 1) ^ 1'(polarity);
            if ($isunknown(seen[shift][chain]))
                unknown++;
            else if (seen[shift][chain] !== expected)
                wrong++;
        end

        if (marker_seen < 0 || marker_seen - marker_at[chain] + 1 != length[chain] || wrong != 0 || unknown != 0) begin
            verdict = "FAIL";
            failures++;
        end

        $display("scan-flush: chain %0d  length %5d  marker %5s  known %5d  wrong %5d  unknown %5d  %s", chain,
                 length[chain], marker_seen < 0 ? "none" : $sformatf("%0d", marker_seen - marker_at[chain] + 1),
                 known_from + 1, wrong, unknown, verdict);
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $display("scan-flush: FAIL, %0d chains given, where the testbench drives %0d", chains, CHAINS);
            $fatal(1, "scan-flush: FAIL");
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
                $display("scan-flush: FAIL, no length or polarity given for chain %0d", chain);
                $fatal(1, "scan-flush: FAIL");
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end

        // Markers are a few shifts apart, so chains crossed at the ports
        // show up as wrong lengths.
        for (int chain = 0; chain < CHAINS; chain++)
            marker_at[chain] = ((longest + SPACING) / 4) * 4 + 2 + chain * SPACING;
        shifts = marker_at[CHAINS - 1] + MARKER + longest + SPACING;
        seen   = new[shifts];

        // Inputs change at the falling edge, and outputs are read just before it.
        for (int shift = 0; shift < shifts; shift++) begin
            @(negedge clk);
            if (shift > 0)
                seen[shift - 1] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream(chain, shift);
        end
        @(negedge clk);
        seen[shifts - 1] = scan_out;

        $display("scan-flush: %0d shifts with scan_en high, longest chain %0d", shifts, longest);
        $display("scan-flush: shifts until the marker and until scan_out is known, against the chain length");
        for (int chain = 0; chain < CHAINS; chain++)
            judge(chain);

        if (failures == 0) begin
            $display("scan-flush: PASS, %0d chains shift over their full length", CHAINS);
            $finish;
        end
        $display("scan-flush: FAIL, %0d of %0d chains", failures, CHAINS);
        $fatal(1, "scan-flush: FAIL");
    end

endmodule
