// ============================================================================
// boxfish_mte.sv
// Remote-memory target engine, top level
// ============================================================================

module boxfish_mte #(
    parameter int DEPTH = 96
) (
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

    // scan, stitched after synthesis
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int ENTRY_BITS = $clog2(DEPTH);

    // ------------------------------------------------------------------------
    // Reset distribution
    // ------------------------------------------------------------------------

    logic [3:0] port_reset;
    logic [8:0] unit_reset;

    mte_reset_tree #(
        .UNITS (9)
    ) u_reset_tree (
        .clk        (clk),
        .rst_n      (rst_n),
        .port_reset (port_reset),
        .unit_reset (unit_reset)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // admission and match
    logic [27:0]           match_page;
    logic                  entry_available;
    logic [ENTRY_BITS-1:0] alloc_entry;
    logic                  match_any;
    logic                  match_write_valid;
    logic [ENTRY_BITS-1:0] match_write_entry;
    logic                  alloc_claim;
    logic                  alloc_valid;
    logic                  alloc_write;
    logic                  alloc_held;
    logic [5:0]            alloc_client;
    logic [15:0]           alloc_tag;
    logic                  length_error_valid;
    logic [ENTRY_BITS-1:0] length_error_entry;
    logic                  free_valid;
    logic [5:0]            free_client;
    logic                  release_valid;
    logic                  release_subchannel;

    // descriptors
    logic                  enqueue_valid;
    logic                  enqueue_write;
    logic [5:0]            enqueue_client;
    logic [27:0]           enqueue_page;
    logic [ENTRY_BITS-1:0] enqueue_entry;
    logic [1:0]            enqueue_slot;
    logic                  enqueue_held;
    logic [ENTRY_BITS-1:0] enqueue_wait;
    logic [127:0]          read_ready;
    logic [63:0]           descriptor_data;
    logic                  descriptor0_valid;
    logic                  descriptor1_valid;

    // schedulers
    logic [511:0]          weights;
    logic                  pop0_valid;
    logic                  pop0_write;
    logic [5:0]            pop0_client;
    logic [6:0]            pop0_descriptor;
    logic                  pop0_grant;
    logic                  pop1_valid;
    logic                  pop1_write;
    logic [5:0]            pop1_client;
    logic [6:0]            pop1_descriptor;
    logic                  pop1_grant;
    logic                  command0_spend;
    logic                  command1_spend;
    logic [3:0]            command0_credits;
    logic [3:0]            command1_credits;

    // staging
    logic [3:0]            slot_free;
    logic                  slot_alloc_valid;
    logic [1:0]            slot_alloc;
    logic                  slot_alloc_held;
    logic                  fill_valid;
    logic [1:0]            fill_slot;
    logic [6:0]            fill_beat;
    logic [255:0]          fill_data;
    logic                  fill_complete;
    logic                  fill_poison;
    logic                  held_sent;
    logic                  issue0_valid;
    logic [1:0]            issue0_slot;
    logic                  issue1_valid;
    logic [1:0]            issue1_slot;
    logic                  data0_available;
    logic                  data1_available;
    logic                  data0_spend;
    logic                  data1_spend;
    logic                  drain0_valid;
    logic                  drain1_valid;
    logic [255:0]          drain_data;
    logic                  drain_last;
    logic                  drain_poison;

    // responses and completions
    logic                  finish0_valid;
    logic [7:0]            finish0_tag;
    logic                  finish1_valid;
    logic [7:0]            finish1_tag;
    logic [5:0]            lookup0_client;
    logic [15:0]           lookup0_request_tag;
    logic                  lookup0_write;
    logic                  lookup0_length_error;
    logic [5:0]            lookup1_client;
    logic [15:0]           lookup1_request_tag;
    logic                  lookup1_write;
    logic                  lookup1_length_error;
    logic                  head0_valid;
    logic [255:0]          head0_data;
    logic                  head0_poison;
    logic                  head0_last;
    logic                  head0_write;
    logic [26:0]           head0_header;
    logic [7:0]            head0_entry;
    logic                  head0_pop;
    logic                  head1_valid;
    logic [255:0]          head1_data;
    logic                  head1_poison;
    logic                  head1_last;
    logic                  head1_write;
    logic [26:0]           head1_header;
    logic [7:0]            head1_entry;
    logic                  head1_pop;
    logic                  local_valid;
    logic [26:0]           local_header;
    logic                  local_pop;
    logic                  header_taken_valid;
    logic [7:0]            header_taken_entry;

    // ------------------------------------------------------------------------
    // Ingress parser
    // ------------------------------------------------------------------------

    mte_ingress #(
        .DEPTH (DEPTH)
    ) u_ingress (
        .clk                  (clk),
        .reset                (unit_reset[0]),
        .port_reset           (port_reset[0]),
        .scan_en              (scan_en),
        .ing_tvalid           (ing_tvalid),
        .ing_tready           (ing_tready),
        .ing_tdata            (ing_tdata),
        .ing_tuser            (ing_tuser),
        .ing_tlast            (ing_tlast),
        .match_page           (match_page),
        .entry_available      (entry_available),
        .alloc_entry          (alloc_entry),
        .match_any            (match_any),
        .match_write_valid    (match_write_valid),
        .match_write_entry    (match_write_entry),
        .alloc_claim          (alloc_claim),
        .alloc_valid          (alloc_valid),
        .alloc_write          (alloc_write),
        .alloc_held           (alloc_held),
        .alloc_client         (alloc_client),
        .alloc_tag            (alloc_tag),
        .length_error_valid   (length_error_valid),
        .length_error_entry   (length_error_entry),
        .free_valid           (free_valid),
        .free_client          (free_client),
        .enqueue_valid        (enqueue_valid),
        .enqueue_write        (enqueue_write),
        .enqueue_client       (enqueue_client),
        .enqueue_page         (enqueue_page),
        .enqueue_entry        (enqueue_entry),
        .enqueue_slot         (enqueue_slot),
        .enqueue_held         (enqueue_held),
        .enqueue_wait         (enqueue_wait),
        .slot_free            (slot_free),
        .held_sent            (held_sent),
        .slot_alloc_valid     (slot_alloc_valid),
        .slot_alloc           (slot_alloc),
        .slot_alloc_held      (slot_alloc_held),
        .fill_valid           (fill_valid),
        .fill_slot            (fill_slot),
        .fill_beat            (fill_beat),
        .fill_data            (fill_data),
        .fill_complete        (fill_complete),
        .fill_poison          (fill_poison),
        .weights              (weights),
        .local_valid          (local_valid),
        .local_header         (local_header),
        .local_pop            (local_pop)
    );

    // ------------------------------------------------------------------------
    // Conflict table
    // ------------------------------------------------------------------------

    mte_conflict_table #(
        .DEPTH (DEPTH)
    ) u_conflict_table (
        .clk                  (clk),
        .reset                (unit_reset[1]),
        .scan_en              (scan_en),
        .match_page           (match_page),
        .entry_available      (entry_available),
        .alloc_entry          (alloc_entry),
        .match_any            (match_any),
        .match_write_valid    (match_write_valid),
        .match_write_entry    (match_write_entry),
        .alloc_claim          (alloc_claim),
        .alloc_valid          (alloc_valid),
        .alloc_write          (alloc_write),
        .alloc_held           (alloc_held),
        .alloc_client         (alloc_client),
        .alloc_tag            (alloc_tag),
        .length_error_valid   (length_error_valid),
        .length_error_entry   (length_error_entry),
        .finish0_valid        (finish0_valid),
        .finish0_tag          (finish0_tag),
        .finish1_valid        (finish1_valid),
        .finish1_tag          (finish1_tag),
        .lookup0_tag          (finish0_tag),
        .lookup0_client       (lookup0_client),
        .lookup0_request_tag  (lookup0_request_tag),
        .lookup0_write        (lookup0_write),
        .lookup0_length_error (lookup0_length_error),
        .lookup1_tag          (finish1_tag),
        .lookup1_client       (lookup1_client),
        .lookup1_request_tag  (lookup1_request_tag),
        .lookup1_write        (lookup1_write),
        .lookup1_length_error (lookup1_length_error),
        .header_taken_valid   (header_taken_valid),
        .header_taken_tag     (header_taken_entry),
        .free_valid           (free_valid),
        .free_client          (free_client),
        .release_valid        (release_valid),
        .release_subchannel   (release_subchannel)
    );

    // ------------------------------------------------------------------------
    // Descriptor queues
    // ------------------------------------------------------------------------

    mte_desc_queues #(
        .DEPTH (DEPTH)
    ) u_desc_queues (
        .clk                  (clk),
        .reset                (unit_reset[2]),
        .scan_en              (scan_en),
        .enqueue_valid        (enqueue_valid),
        .enqueue_write        (enqueue_write),
        .enqueue_client       (enqueue_client),
        .enqueue_page         (enqueue_page),
        .enqueue_entry        (enqueue_entry),
        .enqueue_slot         (enqueue_slot),
        .enqueue_held         (enqueue_held),
        .enqueue_wait         (enqueue_wait),
        .finish0_valid        (finish0_valid),
        .finish0_tag          (finish0_tag),
        .finish1_valid        (finish1_valid),
        .finish1_tag          (finish1_tag),
        .read_ready           (read_ready),
        .pop0_valid           (pop0_valid),
        .pop0_write           (pop0_write),
        .pop0_client          (pop0_client),
        .pop0_descriptor      (pop0_descriptor),
        .pop0_grant           (pop0_grant),
        .pop1_valid           (pop1_valid),
        .pop1_write           (pop1_write),
        .pop1_client          (pop1_client),
        .pop1_descriptor      (pop1_descriptor),
        .pop1_grant           (pop1_grant),
        .read_data            (descriptor_data),
        .read0_valid          (descriptor0_valid),
        .read1_valid          (descriptor1_valid)
    );

    // ------------------------------------------------------------------------
    // Schedulers
    // ------------------------------------------------------------------------

    mte_dwrr u_dwrr0 (
        .clk               (clk),
        .reset             (unit_reset[3]),
        .read_ready        (read_ready[63:0]),
        .weights           (weights),
        .command_credits   (command0_credits),
        .insert_valid      (enqueue_valid & enqueue_write & ~enqueue_page[0]),
        .insert_descriptor (7'(enqueue_entry)),
        .insert_held       (enqueue_held),
        .release_valid     (release_valid & ~release_subchannel),
        .pop_valid         (pop0_valid),
        .pop_write         (pop0_write),
        .pop_client        (pop0_client),
        .pop_descriptor    (pop0_descriptor),
        .pop_grant         (pop0_grant),
        .command_spend     (command0_spend)
    );

    mte_dwrr u_dwrr1 (
        .clk               (clk),
        .reset             (unit_reset[4]),
        .read_ready        (read_ready[127:64]),
        .weights           (weights),
        .command_credits   (command1_credits),
        .insert_valid      (enqueue_valid & enqueue_write & enqueue_page[0]),
        .insert_descriptor (7'(enqueue_entry)),
        .insert_held       (enqueue_held),
        .release_valid     (release_valid & release_subchannel),
        .pop_valid         (pop1_valid),
        .pop_write         (pop1_write),
        .pop_client        (pop1_client),
        .pop_descriptor    (pop1_descriptor),
        .pop_grant         (pop1_grant),
        .command_spend     (command1_spend)
    );

    // ------------------------------------------------------------------------
    // Staging buffer
    // ------------------------------------------------------------------------

    mte_staging u_staging (
        .clk               (clk),
        .reset             (unit_reset[5]),
        .scan_en           (scan_en),
        .alloc_valid       (slot_alloc_valid),
        .alloc_slot        (slot_alloc),
        .alloc_held        (slot_alloc_held),
        .slot_free         (slot_free),
        .fill_valid        (fill_valid),
        .fill_slot         (fill_slot),
        .fill_beat         (fill_beat),
        .fill_data         (fill_data),
        .fill_complete     (fill_complete),
        .fill_poison       (fill_poison),
        .issue0_valid      (issue0_valid),
        .issue0_slot       (issue0_slot),
        .issue1_valid      (issue1_valid),
        .issue1_slot       (issue1_slot),
        .credit0_available (data0_available),
        .credit1_available (data1_available),
        .data_spend0       (data0_spend),
        .data_spend1       (data1_spend),
        .drain0_valid      (drain0_valid),
        .drain1_valid      (drain1_valid),
        .drain_data        (drain_data),
        .drain_last        (drain_last),
        .drain_poison      (drain_poison),
        .held_sent         (held_sent)
    );

    // ------------------------------------------------------------------------
    // Subchannel ports
    // ------------------------------------------------------------------------

    mte_sc_port u_sc0_port (
        .clk                   (clk),
        .reset                 (unit_reset[6]),
        .port_reset            (port_reset[2]),
        .scan_en               (scan_en),
        .cmd_valid             (sc0_cmd_valid),
        .cmd_write             (sc0_cmd_write),
        .cmd_page              (sc0_cmd_page),
        .cmd_tag               (sc0_cmd_tag),
        .cmd_credit            (sc0_cmd_credit),
        .wd_valid              (sc0_wd_valid),
        .wd_data               (sc0_wd_data),
        .wd_last               (sc0_wd_last),
        .wd_poison             (sc0_wd_poison),
        .wd_credit             (sc0_wd_credit),
        .rsp_valid             (sc0_rsp_valid),
        .rsp_data              (sc0_rsp_data),
        .rsp_tag               (sc0_rsp_tag),
        .rsp_last              (sc0_rsp_last),
        .rsp_write             (sc0_rsp_write),
        .rsp_error             (sc0_rsp_error),
        .rsp_credit            (sc0_rsp_credit),
        .descriptor_valid      (descriptor0_valid),
        .descriptor            (descriptor_data),
        .command_spend         (command0_spend),
        .command_credits       (command0_credits),
        .write_issue_valid     (issue0_valid),
        .write_issue_slot      (issue0_slot),
        .drain_valid           (drain0_valid),
        .drain_data            (drain_data),
        .drain_last            (drain_last),
        .drain_poison          (drain_poison),
        .data_spend            (data0_spend),
        .data_credit_available (data0_available),
        .finish_valid          (finish0_valid),
        .response_tag          (finish0_tag),
        .lookup_client         (lookup0_client),
        .lookup_request_tag    (lookup0_request_tag),
        .lookup_write          (lookup0_write),
        .lookup_length_error   (lookup0_length_error),
        .head_valid            (head0_valid),
        .head_data             (head0_data),
        .head_poison           (head0_poison),
        .head_last             (head0_last),
        .head_write            (head0_write),
        .head_header           (head0_header),
        .head_entry            (head0_entry),
        .head_pop              (head0_pop)
    );

    mte_sc_port u_sc1_port (
        .clk                   (clk),
        .reset                 (unit_reset[7]),
        .port_reset            (port_reset[3]),
        .scan_en               (scan_en),
        .cmd_valid             (sc1_cmd_valid),
        .cmd_write             (sc1_cmd_write),
        .cmd_page              (sc1_cmd_page),
        .cmd_tag               (sc1_cmd_tag),
        .cmd_credit            (sc1_cmd_credit),
        .wd_valid              (sc1_wd_valid),
        .wd_data               (sc1_wd_data),
        .wd_last               (sc1_wd_last),
        .wd_poison             (sc1_wd_poison),
        .wd_credit             (sc1_wd_credit),
        .rsp_valid             (sc1_rsp_valid),
        .rsp_data              (sc1_rsp_data),
        .rsp_tag               (sc1_rsp_tag),
        .rsp_last              (sc1_rsp_last),
        .rsp_write             (sc1_rsp_write),
        .rsp_error             (sc1_rsp_error),
        .rsp_credit            (sc1_rsp_credit),
        .descriptor_valid      (descriptor1_valid),
        .descriptor            (descriptor_data),
        .command_spend         (command1_spend),
        .command_credits       (command1_credits),
        .write_issue_valid     (issue1_valid),
        .write_issue_slot      (issue1_slot),
        .drain_valid           (drain1_valid),
        .drain_data            (drain_data),
        .drain_last            (drain_last),
        .drain_poison          (drain_poison),
        .data_spend            (data1_spend),
        .data_credit_available (data1_available),
        .finish_valid          (finish1_valid),
        .response_tag          (finish1_tag),
        .lookup_client         (lookup1_client),
        .lookup_request_tag    (lookup1_request_tag),
        .lookup_write          (lookup1_write),
        .lookup_length_error   (lookup1_length_error),
        .head_valid            (head1_valid),
        .head_data             (head1_data),
        .head_poison           (head1_poison),
        .head_last             (head1_last),
        .head_write            (head1_write),
        .head_header           (head1_header),
        .head_entry            (head1_entry),
        .head_pop              (head1_pop)
    );

    // ------------------------------------------------------------------------
    // Egress merge
    // ------------------------------------------------------------------------

    mte_egress u_egress (
        .clk                (clk),
        .reset              (unit_reset[8]),
        .port_reset         (port_reset[1]),
        .scan_en            (scan_en),
        .sc0_valid          (head0_valid),
        .sc0_data           (head0_data),
        .sc0_poison         (head0_poison),
        .sc0_last           (head0_last),
        .sc0_write          (head0_write),
        .sc0_header         (head0_header),
        .sc0_entry          (head0_entry),
        .sc0_pop            (head0_pop),
        .sc1_valid          (head1_valid),
        .sc1_data           (head1_data),
        .sc1_poison         (head1_poison),
        .sc1_last           (head1_last),
        .sc1_write          (head1_write),
        .sc1_header         (head1_header),
        .sc1_entry          (head1_entry),
        .sc1_pop            (head1_pop),
        .local_valid        (local_valid),
        .local_header       (local_header),
        .local_pop          (local_pop),
        .header_taken_valid (header_taken_valid),
        .header_taken_entry (header_taken_entry),
        .egr_tvalid         (egr_tvalid),
        .egr_tready         (egr_tready),
        .egr_tdata          (egr_tdata),
        .egr_tuser          (egr_tuser),
        .egr_tlast          (egr_tlast)
    );

    // scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
