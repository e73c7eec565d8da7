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

    // ========================================================================
    // Status changes of a functional ECO
    // ========================================================================

    // With +lockstep_status_change the current copy may complete a write-back
    // that had both a length error and an acknowledgement error with
    // CTRL_ERROR where release 1.0 gives LENGTH_ERROR. Release 1.0's own
    // subchannel ports name those write-backs, so the current copy cannot
    // vouch for its own change.
    localparam logic [2:0]  STATUS_LENGTH_ERROR = 3'd1;
    localparam logic [2:0]  STATUS_CTRL_ERROR   = 3'd6;
    localparam logic [63:0] STATUS_FIELD        = 64'h1c;

    typedef struct {
        int          subchannel;
        int          cycle;
        logic [5:0]  client;
        logic [15:0] tag;
        logic [7:0]  entry;
        logic [27:0] page;
    } double_error_t;

    bit            status_change_allowed;
    double_error_t double_errors[$];
    logic [27:0]   command_page[2][256];
    int            status_changes        = 0;
    int            kept_statuses         = 0;
    int            dropped_double_errors = 0;
    bit            held_change           = 0;
    logic [63:0]   held_current;
    logic [63:0]   held_release;

    initial status_change_allowed = $test$plusargs("lockstep_status_change");

    // With +lockstep_idle_payload the egress payload is compared only in
    // cycles where either copy holds egr_tvalid high. The link reset mend
    // leaves the read skid FIFO's data registers unloaded by a void beat of
    // edge 0, so the payload that the egress register shows while idle can
    // differ from release 1.0's, where the interface leaves it unspecified.
    bit idle_payload_free;
    initial idle_payload_free = $test$plusargs("lockstep_idle_payload");

    function automatic void note_command(int subchannel, logic valid, logic write, logic [7:0] tag,
                                         logic [27:0] page);
        if (valid === 1'b1 && write === 1'b1)
            command_page[subchannel][tag] = page;
    endfunction

    function automatic void note_acknowledgement(int subchannel, logic push, logic write, logic length_error,
                                                 logic acknowledgement_error, logic [5:0] client,
                                                 logic [15:0] tag, logic [7:0] entry);
        double_error_t found;

        if (push === 1'b1 && write === 1'b1 && length_error === 1'b1 && acknowledgement_error === 1'b1) begin
            found.subchannel = subchannel;
            found.cycle      = cycles;
            found.client     = client;
            found.tag        = tag;
            found.entry      = entry;
            found.page       = command_page[subchannel][entry];
            double_errors.push_back(found);
        end
    endfunction

    function automatic int find_double_error(logic [63:0] header, logic [7:0] entry);
        foreach (double_errors[index])
            if (double_errors[index].client === header[10:5] && double_errors[index].tag === header[26:11]
                && double_errors[index].entry === entry)
                return index;
        return -1;
    endfunction

    function automatic void kept_status(string text);
        differences++;
        kept_statuses++;
        if (first_cycle < 0) begin
            first_cycle = cycles;
            first_port  = "egr_tuser";
        end
        $error("lockstep: a double-error completion kept its status in cycle %0d", cycles);
        $display("lockstep: cycle %0d, egr_tuser: %s", cycles, text);
    endfunction

    // Returns 1 when this cycle's egr_tuser difference is the allowed change.
    // A changed header can wait behind egr_tready low, and stays in the
    // output register after it moves until the next beat replaces it, so
    // unchanged values after an allowed cycle are allowed too.
    function automatic bit status_change(logic valid, logic ready, logic [63:0] current_user,
                                         logic [63:0] release_user, logic [7:0] release_entry);
        bit            first_write;
        bit            changed;
        bit            moves;
        int            index;
        double_error_t found;

        first_write = release_user[1:0] === 2'd1 && release_user[4:2] === STATUS_LENGTH_ERROR
                      && release_user[27] === 1'b0;
        changed     = (current_user ^ release_user) === STATUS_FIELD && current_user[4:2] === STATUS_CTRL_ERROR;
        moves       = valid === 1'b1 && ready === 1'b1;
        index       = first_write ? find_double_error(release_user, release_entry) : -1;

        if (moves && index >= 0) begin
            found = double_errors[index];
            double_errors.delete(index);
            if (!changed) begin
                kept_status($sformatf("write-back of client %0d, tag %0d had both errors, but its completion is not release 1.0's with CTRL_ERROR (current status %0d)",
                                      found.client, found.tag, current_user[4:2]));
                held_change = 0;
                return 0;
            end
            status_changes++;
            $display("lockstep: status change in cycle %0d, subchannel %0d, client %0d, tag %0d, page %0d, entry %0d, acknowledged in cycle %0d: release 1.0 %0d, current %0d",
                     cycles, found.subchannel, found.client, found.tag, found.page, found.entry, found.cycle,
                     release_user[4:2], current_user[4:2]);
            held_change  = 1;
            held_current = current_user;
            held_release = release_user;
            return 1;
        end

        if (changed && first_write && !moves
            && (index >= 0 || (held_change && current_user === held_current && release_user === held_release))) begin
            held_change  = 1;
            held_current = current_user;
            held_release = release_user;
            return 1;
        end

        held_change = 0;
        return 0;
    endfunction

    // Called from the comparison below, so that every cycle number agrees.
    function automatic void note_double_errors();
        // A reset empties both copies, so write-backs that wait for their
        // completion are dropped with it.
        if ($sampled(u_release.u_sc0_port.reset) !== 1'b0 || $sampled(u_release.u_sc1_port.reset) !== 1'b0
            || $sampled(u_release.u_egress.reset) !== 1'b0) begin
            dropped_double_errors += double_errors.size();
            double_errors.delete();
        end
        note_command(0, $sampled(release_sc0_cmd_valid), $sampled(release_sc0_cmd_write),
                     $sampled(release_sc0_cmd_tag), $sampled(release_sc0_cmd_page));
        note_command(1, $sampled(release_sc1_cmd_valid), $sampled(release_sc1_cmd_write),
                     $sampled(release_sc1_cmd_tag), $sampled(release_sc1_cmd_page));
        note_acknowledgement(0, $sampled(u_release.u_sc0_port.response_push),
                             $sampled(u_release.u_sc0_port.lookup_write),
                             $sampled(u_release.u_sc0_port.lookup_length_error),
                             $sampled(u_release.u_sc0_port.response_error),
                             $sampled(u_release.u_sc0_port.lookup_client),
                             $sampled(u_release.u_sc0_port.lookup_request_tag),
                             $sampled(u_release.u_sc0_port.response_tag));
        note_acknowledgement(1, $sampled(u_release.u_sc1_port.response_push),
                             $sampled(u_release.u_sc1_port.lookup_write),
                             $sampled(u_release.u_sc1_port.lookup_length_error),
                             $sampled(u_release.u_sc1_port.response_error),
                             $sampled(u_release.u_sc1_port.lookup_client),
                             $sampled(u_release.u_sc1_port.lookup_request_tag),
                             $sampled(u_release.u_sc1_port.response_tag));
    endfunction

    // Values are taken as sampled before the edge, so the outputs of either
    // copy that change on this edge, also through its gated clocks, do not
    // race with the comparison. The cycle number counts edges from the start,
    // as the bench's own cycle count does.
    always @(posedge clk) begin
        if (status_change_allowed)
            note_double_errors();
        compare("ing_tready",     1,   $sampled(ing_tready),     $sampled(release_ing_tready));
        compare("egr_tvalid",     1,   $sampled(egr_tvalid),     $sampled(release_egr_tvalid));
        if (!idle_payload_free || $sampled(egr_tvalid) || $sampled(release_egr_tvalid)) begin
            compare("egr_tdata",      256, $sampled(egr_tdata),      $sampled(release_egr_tdata));
            if (!status_change_allowed || !status_change($sampled(release_egr_tvalid), $sampled(egr_tready),
                                                         $sampled(egr_tuser), $sampled(release_egr_tuser),
                                                         $sampled(u_release.u_egress.output_entry)))
                compare("egr_tuser",  64,  $sampled(egr_tuser),      $sampled(release_egr_tuser));
            compare("egr_tlast",      1,   $sampled(egr_tlast),      $sampled(release_egr_tlast));
        end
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
        if (status_change_allowed)
            $display("lockstep: status changes %0d, kept %0d, dropped by reset %0d, pending %0d",
                     status_changes, kept_statuses, dropped_double_errors, double_errors.size());
    end

endmodule
