// ============================================================================
// boxfish_mte_lockstep.sv
// Current and release 1.0 engines compared at the ports
// ============================================================================

module boxfish_mte (
    input  logic         clk,
    input  logic         rst_n,

    // ingress stream
    input  logic         ing_tvalid,
    output logic         ing_tready,
    input  logic [255:0] ing_tdata,
    input  logic [63:0]  ing_tuser,
    input  logic         ing_tlast,

    // egress stream
    output logic         egr_tvalid,
    input  logic         egr_tready,
    output logic [255:0] egr_tdata,
    output logic [63:0]  egr_tuser,
    output logic         egr_tlast,

    // subchannel 0
    output logic         sc0_cmd_valid,
    output logic         sc0_cmd_write,
    output logic [27:0]  sc0_cmd_page,
    output logic [7:0]   sc0_cmd_tag,
    input  logic         sc0_cmd_credit,
    output logic         sc0_wd_valid,
    output logic [255:0] sc0_wd_data,
    output logic         sc0_wd_last,
    output logic         sc0_wd_poison,
    input  logic         sc0_wd_credit,
    input  logic         sc0_rsp_valid,
    input  logic [255:0] sc0_rsp_data,
    input  logic [7:0]   sc0_rsp_tag,
    input  logic         sc0_rsp_last,
    input  logic         sc0_rsp_write,
    input  logic         sc0_rsp_error,
    output logic         sc0_rsp_credit,

    // subchannel 1
    output logic         sc1_cmd_valid,
    output logic         sc1_cmd_write,
    output logic [27:0]  sc1_cmd_page,
    output logic [7:0]   sc1_cmd_tag,
    input  logic         sc1_cmd_credit,
    output logic         sc1_wd_valid,
    output logic [255:0] sc1_wd_data,
    output logic         sc1_wd_last,
    output logic         sc1_wd_poison,
    input  logic         sc1_wd_credit,
    input  logic         sc1_rsp_valid,
    input  logic [255:0] sc1_rsp_data,
    input  logic [7:0]   sc1_rsp_tag,
    input  logic         sc1_rsp_last,
    input  logic         sc1_rsp_write,
    input  logic         sc1_rsp_error,
    output logic         sc1_rsp_credit,

    // scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int SHOWN_DIFFERENCES = 10;

    // ========================================================================
    // Current design, driving the ports
    // ========================================================================

    lockstep_current u_current (
        .clk            (clk),
        .rst_n          (rst_n),
        .ing_tvalid     (ing_tvalid),
        .ing_tready     (ing_tready),
        .ing_tdata      (ing_tdata),
        .ing_tuser      (ing_tuser),
        .ing_tlast      (ing_tlast),
        .egr_tvalid     (egr_tvalid),
        .egr_tready     (egr_tready),
        .egr_tdata      (egr_tdata),
        .egr_tuser      (egr_tuser),
        .egr_tlast      (egr_tlast),
        .sc0_cmd_valid  (sc0_cmd_valid),
        .sc0_cmd_write  (sc0_cmd_write),
        .sc0_cmd_page   (sc0_cmd_page),
        .sc0_cmd_tag    (sc0_cmd_tag),
        .sc0_cmd_credit (sc0_cmd_credit),
        .sc0_wd_valid   (sc0_wd_valid),
        .sc0_wd_data    (sc0_wd_data),
        .sc0_wd_last    (sc0_wd_last),
        .sc0_wd_poison  (sc0_wd_poison),
        .sc0_wd_credit  (sc0_wd_credit),
        .sc0_rsp_valid  (sc0_rsp_valid),
        .sc0_rsp_data   (sc0_rsp_data),
        .sc0_rsp_tag    (sc0_rsp_tag),
        .sc0_rsp_last   (sc0_rsp_last),
        .sc0_rsp_write  (sc0_rsp_write),
        .sc0_rsp_error  (sc0_rsp_error),
        .sc0_rsp_credit (sc0_rsp_credit),
        .sc1_cmd_valid  (sc1_cmd_valid),
        .sc1_cmd_write  (sc1_cmd_write),
        .sc1_cmd_page   (sc1_cmd_page),
        .sc1_cmd_tag    (sc1_cmd_tag),
        .sc1_cmd_credit (sc1_cmd_credit),
        .sc1_wd_valid   (sc1_wd_valid),
        .sc1_wd_data    (sc1_wd_data),
        .sc1_wd_last    (sc1_wd_last),
        .sc1_wd_poison  (sc1_wd_poison),
        .sc1_wd_credit  (sc1_wd_credit),
        .sc1_rsp_valid  (sc1_rsp_valid),
        .sc1_rsp_data   (sc1_rsp_data),
        .sc1_rsp_tag    (sc1_rsp_tag),
        .sc1_rsp_last   (sc1_rsp_last),
        .sc1_rsp_write  (sc1_rsp_write),
        .sc1_rsp_error  (sc1_rsp_error),
        .sc1_rsp_credit (sc1_rsp_credit),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Release 1.0, on the same inputs
    // ========================================================================

    logic         release_ing_tready;
    logic         release_egr_tvalid;
    logic [255:0] release_egr_tdata;
    logic [63:0]  release_egr_tuser;
    logic         release_egr_tlast;
    logic         release_sc0_cmd_valid;
    logic         release_sc0_cmd_write;
    logic [27:0]  release_sc0_cmd_page;
    logic [7:0]   release_sc0_cmd_tag;
    logic         release_sc0_wd_valid;
    logic [255:0] release_sc0_wd_data;
    logic         release_sc0_wd_last;
    logic         release_sc0_wd_poison;
    logic         release_sc0_rsp_credit;
    logic         release_sc1_cmd_valid;
    logic         release_sc1_cmd_write;
    logic [27:0]  release_sc1_cmd_page;
    logic [7:0]   release_sc1_cmd_tag;
    logic         release_sc1_wd_valid;
    logic [255:0] release_sc1_wd_data;
    logic         release_sc1_wd_last;
    logic         release_sc1_wd_poison;
    logic         release_sc1_rsp_credit;
    logic [7:0]   release_scan_out;

    release_1_0_boxfish_mte u_release (
        .clk            (clk),
        .rst_n          (rst_n),
        .ing_tvalid     (ing_tvalid),
        .ing_tready     (release_ing_tready),
        .ing_tdata      (ing_tdata),
        .ing_tuser      (ing_tuser),
        .ing_tlast      (ing_tlast),
        .egr_tvalid     (release_egr_tvalid),
        .egr_tready     (egr_tready),
        .egr_tdata      (release_egr_tdata),
        .egr_tuser      (release_egr_tuser),
        .egr_tlast      (release_egr_tlast),
        .sc0_cmd_valid  (release_sc0_cmd_valid),
        .sc0_cmd_write  (release_sc0_cmd_write),
        .sc0_cmd_page   (release_sc0_cmd_page),
        .sc0_cmd_tag    (release_sc0_cmd_tag),
        .sc0_cmd_credit (sc0_cmd_credit),
        .sc0_wd_valid   (release_sc0_wd_valid),
        .sc0_wd_data    (release_sc0_wd_data),
        .sc0_wd_last    (release_sc0_wd_last),
        .sc0_wd_poison  (release_sc0_wd_poison),
        .sc0_wd_credit  (sc0_wd_credit),
        .sc0_rsp_valid  (sc0_rsp_valid),
        .sc0_rsp_data   (sc0_rsp_data),
        .sc0_rsp_tag    (sc0_rsp_tag),
        .sc0_rsp_last   (sc0_rsp_last),
        .sc0_rsp_write  (sc0_rsp_write),
        .sc0_rsp_error  (sc0_rsp_error),
        .sc0_rsp_credit (release_sc0_rsp_credit),
        .sc1_cmd_valid  (release_sc1_cmd_valid),
        .sc1_cmd_write  (release_sc1_cmd_write),
        .sc1_cmd_page   (release_sc1_cmd_page),
        .sc1_cmd_tag    (release_sc1_cmd_tag),
        .sc1_cmd_credit (sc1_cmd_credit),
        .sc1_wd_valid   (release_sc1_wd_valid),
        .sc1_wd_data    (release_sc1_wd_data),
        .sc1_wd_last    (release_sc1_wd_last),
        .sc1_wd_poison  (release_sc1_wd_poison),
        .sc1_wd_credit  (sc1_wd_credit),
        .sc1_rsp_valid  (sc1_rsp_valid),
        .sc1_rsp_data   (sc1_rsp_data),
        .sc1_rsp_tag    (sc1_rsp_tag),
        .sc1_rsp_last   (sc1_rsp_last),
        .sc1_rsp_write  (sc1_rsp_write),
        .sc1_rsp_error  (sc1_rsp_error),
        .sc1_rsp_credit (release_sc1_rsp_credit),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (release_scan_out)
    );

    // ========================================================================
    // Comparison
    // ========================================================================

    int    cycles      = 0;
    int    differences = 0;
    int    first_cycle = -1;
    string first_port  = "";

    function automatic void compare(string port, int width, logic [255:0] current_value,
                                    logic [255:0] release_value);
        if (current_value !== release_value) begin
            differences++;
            if (first_cycle < 0) begin
                first_cycle = cycles;
                first_port  = port;
                $error("lockstep: %s differs from release 1.0 in cycle %0d", port, cycles);
            end
            if (differences <= SHOWN_DIFFERENCES)
                $display("lockstep: cycle %0d, %s: current %0d'h%0h, release 1.0 %0d'h%0h",
                         cycles, port, width, current_value, width, release_value);
        end
    endfunction

    // Values are taken as sampled before the edge, so the outputs of either
    // copy that change on this edge, also through its gated clocks, do not
    // race with the comparison. The cycle number counts edges from the start,
    // as the bench's own cycle count does.
    always @(posedge clk) begin
        compare("ing_tready",     1,   $sampled(ing_tready),     $sampled(release_ing_tready));
        compare("egr_tvalid",     1,   $sampled(egr_tvalid),     $sampled(release_egr_tvalid));
        compare("egr_tdata",      256, $sampled(egr_tdata),      $sampled(release_egr_tdata));
        compare("egr_tuser",      64,  $sampled(egr_tuser),      $sampled(release_egr_tuser));
        compare("egr_tlast",      1,   $sampled(egr_tlast),      $sampled(release_egr_tlast));
        compare("sc0_cmd_valid",  1,   $sampled(sc0_cmd_valid),  $sampled(release_sc0_cmd_valid));
        compare("sc0_cmd_write",  1,   $sampled(sc0_cmd_write),  $sampled(release_sc0_cmd_write));
        compare("sc0_cmd_page",   28,  $sampled(sc0_cmd_page),   $sampled(release_sc0_cmd_page));
        compare("sc0_cmd_tag",    8,   $sampled(sc0_cmd_tag),    $sampled(release_sc0_cmd_tag));
        compare("sc0_wd_valid",   1,   $sampled(sc0_wd_valid),   $sampled(release_sc0_wd_valid));
        compare("sc0_wd_data",    256, $sampled(sc0_wd_data),    $sampled(release_sc0_wd_data));
        compare("sc0_wd_last",    1,   $sampled(sc0_wd_last),    $sampled(release_sc0_wd_last));
        compare("sc0_wd_poison",  1,   $sampled(sc0_wd_poison),  $sampled(release_sc0_wd_poison));
        compare("sc0_rsp_credit", 1,   $sampled(sc0_rsp_credit), $sampled(release_sc0_rsp_credit));
        compare("sc1_cmd_valid",  1,   $sampled(sc1_cmd_valid),  $sampled(release_sc1_cmd_valid));
        compare("sc1_cmd_write",  1,   $sampled(sc1_cmd_write),  $sampled(release_sc1_cmd_write));
        compare("sc1_cmd_page",   28,  $sampled(sc1_cmd_page),   $sampled(release_sc1_cmd_page));
        compare("sc1_cmd_tag",    8,   $sampled(sc1_cmd_tag),    $sampled(release_sc1_cmd_tag));
        compare("sc1_wd_valid",   1,   $sampled(sc1_wd_valid),   $sampled(release_sc1_wd_valid));
        compare("sc1_wd_data",    256, $sampled(sc1_wd_data),    $sampled(release_sc1_wd_data));
        compare("sc1_wd_last",    1,   $sampled(sc1_wd_last),    $sampled(release_sc1_wd_last));
        compare("sc1_wd_poison",  1,   $sampled(sc1_wd_poison),  $sampled(release_sc1_wd_poison));
        compare("sc1_rsp_credit", 1,   $sampled(sc1_rsp_credit), $sampled(release_sc1_rsp_credit));
        compare("scan_out",       8,   $sampled(scan_out),       $sampled(release_scan_out));
        cycles++;
    end

    // ========================================================================
    // Descriptor order
    // ========================================================================

    // A descriptor word may be written only once its last descriptor has been
    // read. The current design addresses words by table entry and frees an
    // entry only after the answer to its command, so this must hold in every
    // run. A write and a read of one word at the same edge count as broken.
    bit [127:0] word_live;
    int         order_writes = 0;
    int         order_reads  = 0;
    int         order_broken = 0;

    always @(posedge clk) begin
        logic       write;
        logic       read;
        logic [6:0] write_word;
        logic [6:0] read_word;

        write      = $sampled(u_current.u_desc_queues.write_enable);
        read       = $sampled(u_current.u_desc_queues.read_enable);
        write_word = $sampled(u_current.u_desc_queues.write_address);
        read_word  = $sampled(u_current.u_desc_queues.read_address);

        if ($sampled(u_current.u_desc_queues.reset) !== 1'b0) begin
            word_live = '0;
        end else begin
            if (read === 1'b1) begin
                order_reads++;
                if (word_live[read_word] !== 1'b1) begin
                    order_broken++;
                    $error("lockstep: descriptor word %0d read in cycle %0d without a descriptor", read_word, cycles);
                end
                word_live[read_word] = 1'b0;
            end
            if (write === 1'b1) begin
                order_writes++;
                if (word_live[write_word] === 1'b1 || (read === 1'b1 && read_word === write_word)) begin
                    order_broken++;
                    $error("lockstep: descriptor word %0d written in cycle %0d before its descriptor was read",
                           write_word, cycles);
                end
                word_live[write_word] = 1'b1;
            end
        end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    final begin
        if (differences == 0)
            $display("lockstep: PASS after %0d cycles, 0 differences", cycles);
        else
            $display("lockstep: FAIL after %0d cycles, %0d differences, first on %s in cycle %0d",
                     cycles, differences, first_port, first_cycle);
        $display("lockstep: descriptor order %s, %0d words written, %0d read, %0d broken",
                 order_broken == 0 ? "PASS" : "FAIL", order_writes, order_reads, order_broken);
    end

endmodule
