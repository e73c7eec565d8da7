// ============================================================================
// mte_conflict_table.sv
// Same-page conflict table and completion context
// ============================================================================

module mte_conflict_table #(
    parameter  int DEPTH      = 96,
    localparam int ENTRY_BITS = $clog2(DEPTH)
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // match and allocate
    input  logic [27:0]           match_page,
    output logic                  entry_available,
    output logic [ENTRY_BITS-1:0] alloc_entry,
    output logic                  match_any,
    output logic                  match_write_valid,
    output logic [ENTRY_BITS-1:0] match_write_entry,
    input  logic                  alloc_claim,
    input  logic                  alloc_valid,
    input  logic                  alloc_write,
    input  logic                  alloc_held,
    input  logic [5:0]            alloc_client,
    input  logic [15:0]           alloc_tag,

    // write-back length error
    input  logic                  length_error_valid,
    input  logic [ENTRY_BITS-1:0] length_error_entry,

    // finish at the controllers
    input  logic                  finish0_valid,
    input  logic [7:0]            finish0_tag,
    input  logic                  finish1_valid,
    input  logic [7:0]            finish1_tag,

    // completion context, subchannel 0
    input  logic [7:0]            lookup0_tag,
    output logic [5:0]            lookup0_client,
    output logic [15:0]           lookup0_request_tag,
    output logic                  lookup0_write,
    output logic                  lookup0_length_error,

    // completion context, subchannel 1
    input  logic [7:0]            lookup1_tag,
    output logic [5:0]            lookup1_client,
    output logic [15:0]           lookup1_request_tag,
    output logic                  lookup1_write,
    output logic                  lookup1_length_error,

    // completion header sent
    input  logic                  header_taken_valid,
    input  logic [7:0]            header_taken_tag,

    // entry freed
    output logic                  free_valid,
    output logic [5:0]            free_client,

    // held write-back released
    output logic                  release_valid,
    output logic                  release_subchannel
);

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_finished;
    logic [DEPTH-1:0] entry_header_taken;
    logic [DEPTH-1:0] entry_last_write;
    logic [DEPTH-1:0] entry_length_error;
    logic [DEPTH-1:0] entry_write;
    logic [27:0]      entry_page   [DEPTH];
    logic [5:0]       entry_client [DEPTH];
    logic [15:0]      entry_tag    [DEPTH];

    logic [DEPTH-1:0] alloc_grant;
    logic [DEPTH-1:0] alloc_here;
    logic [DEPTH-1:0] finishing;
    logic [DEPTH-1:0] taken;
    logic [DEPTH-1:0] length_error_here;
    logic [DEPTH-1:0] page_equal;
    logic [DEPTH-1:0] hit;
    logic [DEPTH-1:0] write_hit;
    logic [DEPTH-1:0] free_select;
    logic [DEPTH-1:0] done;
    logic [DEPTH-1:0] done_grant;

    function automatic logic [DEPTH-1:0] decode(input logic valid, input logic [7:0] tag);
        logic [DEPTH-1:0] result;
        for (int i = 0; i < DEPTH; i++)
            result[i] = valid && (tag == 8'(i));
        return result;
    endfunction

    // event decoders
    assign finishing         = decode(finish0_valid, finish0_tag) | decode(finish1_valid, finish1_tag);
    assign taken             = decode(header_taken_valid, header_taken_tag);
    assign length_error_here = decode(length_error_valid, 8'(length_error_entry));

    // ------------------------------------------------------------------------
    // Page match
    // ------------------------------------------------------------------------

    // An entry that finishes in this cycle is left out of the match, because
    // the new request must not wait for it.
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            page_equal[i] = entry_page[i] == match_page;
            hit[i]        = entry_valid[i] & ~entry_finished[i] & ~finishing[i] & page_equal[i];
        end
    end

    assign write_hit         = hit & entry_write & entry_last_write;
    assign match_any         = |hit;
    assign match_write_valid = |write_hit;

    always_comb begin
        match_write_entry = '0;
        for (int i = 0; i < DEPTH; i++)
            match_write_entry = match_write_entry | (ENTRY_BITS'(i) & {ENTRY_BITS{write_hit[i]}});
    end

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    mte_lowest_set #(
        .WIDTH (DEPTH)
    ) u_alloc_pick (
        .request (~entry_valid),
        .grant   (alloc_grant),
        .index   (alloc_entry),
        .found   (entry_available)
    );

    assign alloc_here = alloc_grant & {DEPTH{alloc_valid}};

    // The fields of the lowest free entry are written on every claim, also
    // for a write-back that the held rule then retries. That entry stays free
    // and its fields unread, and the match is kept out of the gate enables.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        fields_clk;
        logic        write_q;
        logic [27:0] page_q;
        logic [5:0]  client_q;
        logic [15:0] tag_q;

        mte_clock_gate u_fields_gate (
            .clk         (clk),
            .enable      (alloc_grant[i] & alloc_claim),
            .test_enable (scan_en),
            .gated_clk   (fields_clk)
        );

        always_ff @(posedge fields_clk) begin
            write_q  <= alloc_write;
            page_q   <= match_page;
            client_q <= alloc_client;
            tag_q    <= alloc_tag;
        end

        assign entry_write[i]  = write_q;
        assign entry_page[i]   = page_q;
        assign entry_client[i] = client_q;
        assign entry_tag[i]    = tag_q;
    end

    // entry state
    always_ff @(posedge clk) begin
        if (reset)
            entry_valid <= '0;
        else
            entry_valid <= (entry_valid & ~free_select) | alloc_here;
    end

    // Only the latest write-back of a page keeps last_write. A read then finds
    // the write-back it waits for without a search by age.
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (alloc_here[i]) begin
                entry_finished[i]     <= 1'b0;
                entry_header_taken[i] <= 1'b0;
                entry_length_error[i] <= 1'b0;
                entry_last_write[i]   <= alloc_write;
            end else begin
                if (finishing[i])
                    entry_finished[i] <= 1'b1;
                if (taken[i])
                    entry_header_taken[i] <= 1'b1;
                if (length_error_here[i])
                    entry_length_error[i] <= 1'b1;
                if (alloc_valid & alloc_write & page_equal[i])
                    entry_last_write[i] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Free, one entry a cycle
    // ------------------------------------------------------------------------

    assign done = entry_valid & entry_finished & entry_header_taken & ~free_select;

    mte_lowest_set #(
        .WIDTH (DEPTH)
    ) u_free_pick (
        .request (done),
        .grant   (done_grant),
        .index   (),
        .found   ()
    );

    always_ff @(posedge clk) begin
        if (reset)
            free_select <= '0;
        else
            free_select <= done_grant;
    end

    logic [5:0] freeing_client;

    always_comb begin
        freeing_client = '0;
        for (int i = 0; i < DEPTH; i++)
            freeing_client = freeing_client | (entry_client[i] & {6{free_select[i]}});
    end

    always_ff @(posedge clk) begin
        if (reset)
            free_valid <= 1'b0;
        else
            free_valid <= |free_select;
        free_client <= freeing_client;
    end

    // ------------------------------------------------------------------------
    // Held write-back
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] held_wait;
    logic             held_active;
    logic             held_clear;

    assign held_clear = held_active & ~|held_wait;

    always_ff @(posedge clk) begin
        if (alloc_valid & alloc_held)
            held_wait <= hit;
        else
            held_wait <= held_wait & ~finishing;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            held_active   <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            held_active   <= (held_active & ~held_clear) | (alloc_valid & alloc_held);
            release_valid <= held_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_valid & alloc_held)
            release_subchannel <= match_page[0];
    end

    // ------------------------------------------------------------------------
    // Completion context lookup
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] lookup0_select;
    logic [DEPTH-1:0] lookup1_select;

    assign lookup0_select = decode(1'b1, lookup0_tag);
    assign lookup1_select = decode(1'b1, lookup1_tag);

    always_comb begin
        lookup0_client       = '0;
        lookup0_request_tag  = '0;
        lookup0_write        = 1'b0;
        lookup0_length_error = 1'b0;
        lookup1_client       = '0;
        lookup1_request_tag  = '0;
        lookup1_write        = 1'b0;
        lookup1_length_error = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            lookup0_client       = lookup0_client | (entry_client[i] & {6{lookup0_select[i]}});
            lookup0_request_tag  = lookup0_request_tag | (entry_tag[i] & {16{lookup0_select[i]}});
            lookup0_write        = lookup0_write | (entry_write[i] & lookup0_select[i]);
            lookup0_length_error = lookup0_length_error | (entry_length_error[i] & lookup0_select[i]);
            lookup1_client       = lookup1_client | (entry_client[i] & {6{lookup1_select[i]}});
            lookup1_request_tag  = lookup1_request_tag | (entry_tag[i] & {16{lookup1_select[i]}});
            lookup1_write        = lookup1_write | (entry_write[i] & lookup1_select[i]);
            lookup1_length_error = lookup1_length_error | (entry_length_error[i] & lookup1_select[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) $onehot0(write_hit));
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) alloc_valid |-> entry_available & alloc_claim);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) alloc_held |-> (alloc_valid & alloc_write & match_any & ~held_active));

endmodule
