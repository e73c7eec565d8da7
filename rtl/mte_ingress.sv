// ============================================================================
// mte_ingress.sv
// Ingress parser, admission and staging fill
// ============================================================================

module mte_ingress #(
    parameter  int DEPTH      = 96,
    localparam int ENTRY_BITS = $clog2(DEPTH)
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  port_reset,
    input  logic                  scan_en,

    // ingress stream
    input  logic                  ing_tvalid,
    output logic                  ing_tready,
    input  logic [255:0]          ing_tdata,
    input  logic [63:0]           ing_tuser,
    input  logic                  ing_tlast,

    // conflict table
    output logic [27:0]           match_page,
    input  logic                  entry_available,
    input  logic [ENTRY_BITS-1:0] alloc_entry,
    input  logic                  match_any,
    input  logic                  match_write_valid,
    input  logic [ENTRY_BITS-1:0] match_write_entry,
    output logic                  alloc_claim,
    output logic                  alloc_valid,
    output logic                  alloc_write,
    output logic                  alloc_held,
    output logic [5:0]            alloc_client,
    output logic [15:0]           alloc_tag,
    output logic                  length_error_valid,
    output logic [ENTRY_BITS-1:0] length_error_entry,
    input  logic                  free_valid,
    input  logic [5:0]            free_client,

    // descriptor queues
    output logic                  enqueue_valid,
    output logic                  enqueue_write,
    output logic [5:0]            enqueue_client,
    output logic [27:0]           enqueue_page,
    output logic [ENTRY_BITS-1:0] enqueue_entry,
    output logic [1:0]            enqueue_slot,
    output logic                  enqueue_held,
    output logic [ENTRY_BITS-1:0] enqueue_wait,

    // staging buffer
    input  logic [3:0]            slot_free,
    input  logic                  held_sent,
    output logic                  slot_alloc_valid,
    output logic [1:0]            slot_alloc,
    output logic                  slot_alloc_held,
    output logic                  fill_valid,
    output logic [1:0]            fill_slot,
    output logic [6:0]            fill_beat,
    output logic [255:0]          fill_data,
    output logic                  fill_complete,
    output logic                  fill_poison,

    // client weights, 8 bits each
    output logic [511:0]          weights,

    // local completions
    output logic                  local_valid,
    output logic [26:0]           local_header,
    input  logic                  local_pop
);

    localparam int SHARED_LIMIT = DEPTH - 64;
    localparam int COUNT_BITS   = $clog2(DEPTH - 62);
    localparam int SHARED_BITS  = $clog2(DEPTH - 63);

    localparam logic [1:0] OP_READ   = 2'd0;
    localparam logic [1:0] OP_WRITE  = 2'd1;
    localparam logic [1:0] OP_CONFIG = 2'd2;
    localparam logic [1:0] OP_BAD    = 2'd3;

    localparam logic [2:0] STATUS_OK             = 3'd0;
    localparam logic [2:0] STATUS_LENGTH_ERROR   = 3'd1;
    localparam logic [2:0] STATUS_BAD_OPCODE     = 3'd2;
    localparam logic [2:0] STATUS_WEIGHT_REFUSED = 3'd3;
    localparam logic [2:0] STATUS_RETRY          = 3'd4;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic         port_valid;
    logic         port_ready;
    logic [255:0] port_data;
    logic [63:0]  port_user;
    logic         port_last;
    logic         port_beat;

    always_ff @(posedge clk) begin
        port_valid <= ing_tvalid;
        port_data  <= ing_tdata;
        port_user  <= ing_tuser;
        port_last  <= ing_tlast;
    end

    always_ff @(posedge clk) begin
        if (reset)
            port_ready <= 1'b0;
        else
            port_ready <= ing_tready;
    end

    assign port_beat = port_valid & port_ready;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic [1:0]   skid_write_pointer;
    logic [1:0]   skid_read_pointer;
    logic [2:0]   skid_count;
    logic [2:0]   skid_count_next;
    logic         skid_pop;
    logic         skid_in_packet;
    logic [255:0] skid_data [4];
    logic [59:0]  skid_user [4];
    logic [3:0]   skid_last;
    logic [255:0] head_data;
    logic [59:0]  head_user;
    logic         head_last;
    logic         m_advance;

    for (genvar i = 0; i < 4; i++) begin : g_skid
        logic         entry_clk;
        logic [255:0] data_q;
        logic [59:0]  user_q;
        logic         last_q;

        mte_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (port_beat & (skid_write_pointer == 2'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= port_data;
            user_q <= port_user[59:0];
            last_q <= port_last;
        end

        assign skid_data[i] = data_q;
        assign skid_user[i] = user_q;
        assign skid_last[i] = last_q;
    end

    assign head_data = skid_data[skid_read_pointer];
    assign head_user = skid_user[skid_read_pointer];
    assign head_last = skid_last[skid_read_pointer];

    assign skid_pop        = (skid_count != 3'd0) & m_advance;
    assign skid_count_next = skid_count + 3'(port_beat) - 3'(skid_pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_write_pointer <= '0;
            skid_read_pointer  <= '0;
            skid_count         <= '0;
            skid_in_packet     <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (port_beat)
                skid_write_pointer <= skid_write_pointer + 2'd1;
            if (skid_pop) begin
                skid_read_pointer <= skid_read_pointer + 2'd1;
                skid_in_packet    <= ~head_last;
            end
        end
    end

    // Ready is registered. It must leave room for the beat in the port
    // register and for one more beat accepted in the coming cycle.
    always_ff @(posedge clk) begin
        if (port_reset | reset)
            ing_tready <= 1'b0;
        else
            ing_tready <= (4'(skid_count_next) + 4'(ing_tready)) <= 4'd3;
    end

    // ------------------------------------------------------------------------
    // Header stage
    // ------------------------------------------------------------------------

    logic         m_clk;
    logic         m_valid;
    logic         m_header;
    logic         m_last;
    logic [255:0] m_data;
    logic [59:0]  m_user;
    logic         m_done;

    assign m_advance = ~m_valid | m_done;

    mte_clock_gate u_m_gate (
        .clk         (clk),
        .enable      (skid_pop),
        .test_enable (scan_en),
        .gated_clk   (m_clk)
    );

    always_ff @(posedge m_clk) begin
        m_header <= ~skid_in_packet;
        m_last   <= head_last;
        m_data   <= head_data;
        m_user   <= head_user;
    end

    always_ff @(posedge clk) begin
        if (reset)
            m_valid <= 1'b0;
        else
            m_valid <= skid_pop | (m_valid & ~m_done);
    end

    // header fields
    logic [1:0]  m_op;
    logic [5:0]  m_client;
    logic [15:0] m_tag;
    logic [27:0] m_page;
    logic [7:0]  m_weight;

    assign m_op       = m_user[1:0];
    assign m_client   = m_user[7:2];
    assign m_tag      = m_user[23:8];
    assign m_page     = m_user[51:24];
    assign m_weight   = m_user[59:52];
    assign match_page = m_page;

    // ------------------------------------------------------------------------
    // Admission state
    // ------------------------------------------------------------------------

    logic [COUNT_BITS-1:0]  client_count [64];
    logic [63:0]            client_busy;
    logic [63:0]            client_several;
    logic [SHARED_BITS-1:0] shared_count;
    logic [SHARED_BITS-1:0] shared_now;
    logic [2:0]             local_count;
    logic                   held_busy;
    logic [1:0]             last_slot;
    logic                   late_admit;
    logic [5:0]             late_client;
    logic                   late_shared;
    logic [63:0]            late_up;
    logic                   late_shared_up;

    // The counters take an admission one cycle late, to keep the match out of
    // their update. The busy and several flags add the pending admission
    // back, so every decision sees the same counts as without the delay.
    always_comb begin
        for (int c = 0; c < 64; c++) begin
            late_up[c]        = late_admit & (late_client == 6'(c));
            client_busy[c]    = (client_count[c] != '0) | late_up[c];
            client_several[c] = (client_count[c] > COUNT_BITS'(1)) | (late_up[c] & (client_count[c] != '0));
        end
    end

    assign late_shared_up = late_admit & late_shared;
    assign shared_now     = shared_count + SHARED_BITS'(late_shared_up);

    // ------------------------------------------------------------------------
    // Admission decision
    // ------------------------------------------------------------------------

    logic       is_read;
    logic       is_write;
    logic       is_config;
    logic       is_bad;
    logic       length_wrong;
    logic       shared_full;
    logic       share_retry;
    logic       hold_retry;
    logic       needs_resources;
    logic       resources_ok;
    logic       slot_ok;
    logic       local_full;
    logic       resolve_ok;
    logic       header_done;
    logic       read_admit;
    logic       write_admit;
    logic       admit;
    logic       local_push;
    logic [2:0] local_status;
    logic       weight_write;

    assign is_read      = m_op == OP_READ;
    assign is_write     = m_op == OP_WRITE;
    assign is_config    = m_op == OP_CONFIG;
    assign is_bad       = m_op == OP_BAD;
    assign length_wrong = (is_read | is_config) & ~m_last;
    assign shared_full  = shared_now == SHARED_BITS'(SHARED_LIMIT);
    assign share_retry  = (is_write | (is_read & m_last)) & client_busy[m_client] & shared_full;
    assign hold_retry   = is_write & match_any & held_busy;
    assign local_full   = local_count == 3'd4;

    // A write-back waits for every resource it could need, because the match
    // may still turn it into a RETRY in the cycle it is resolved.
    assign needs_resources = (is_write | (is_read & m_last)) & ~share_retry;
    assign resources_ok    = entry_available & (~is_write | slot_ok);
    assign resolve_ok      = ~local_full & (~needs_resources | resources_ok);

    assign m_done      = m_valid & (~m_header | resolve_ok);
    assign header_done = m_valid & m_header & resolve_ok;
    assign read_admit  = is_read & m_last & ~share_retry;
    assign write_admit = is_write & ~share_retry & ~hold_retry;
    assign admit       = header_done & (read_admit | write_admit);
    assign local_push  = header_done & ~(read_admit | write_admit);

    always_comb begin
        if (is_bad)
            local_status = STATUS_BAD_OPCODE;
        else if (length_wrong)
            local_status = STATUS_LENGTH_ERROR;
        else if (is_config & (m_weight == 8'd0))
            local_status = STATUS_WEIGHT_REFUSED;
        else if (is_config)
            local_status = STATUS_OK;
        else
            local_status = STATUS_RETRY;
    end

    assign weight_write = header_done & is_config & m_last & (m_weight != 8'd0);

    // ------------------------------------------------------------------------
    // Slot choice
    // ------------------------------------------------------------------------

    // While the last page allocated is still in its slot, the drain will need
    // that bank next, so the new page must wait for the other bank. Taking the
    // same bank would stop the drain for the whole fill.
    logic       last_bank;
    logic       other_bank;
    logic       last_busy;
    logic       other_free;
    logic       same_free;
    logic       chosen_bank;
    logic [1:0] chosen_slot;

    assign last_bank   = last_slot[1];
    assign other_bank  = ~last_bank;
    assign last_busy   = ~slot_free[last_slot];
    assign other_free  = slot_free[{other_bank, 1'b0}] | slot_free[{other_bank, 1'b1}];
    assign same_free   = slot_free[{last_bank, 1'b0}] | slot_free[{last_bank, 1'b1}];
    assign slot_ok     = other_free | (~last_busy & same_free);
    assign chosen_bank = other_free ? other_bank : last_bank;
    assign chosen_slot = {chosen_bank, ~slot_free[{chosen_bank, 1'b0}]};

    assign slot_alloc_valid = admit & is_write;
    assign slot_alloc       = chosen_slot;
    assign slot_alloc_held  = match_any;

    always_ff @(posedge clk) begin
        if (reset)
            last_slot <= 2'd2;
        else if (slot_alloc_valid)
            last_slot <= chosen_slot;
    end

    // held write-back, until its last beat is at the port
    always_ff @(posedge clk) begin
        if (reset)
            held_busy <= 1'b0;
        else if (slot_alloc_valid & match_any)
            held_busy <= 1'b1;
        else if (held_sent)
            held_busy <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Table and descriptor requests
    // ------------------------------------------------------------------------

    assign alloc_claim  = header_done & (read_admit | (is_write & ~share_retry));
    assign alloc_valid  = admit;
    assign alloc_write  = is_write;
    assign alloc_held   = admit & is_write & match_any;
    assign alloc_client = m_client;
    assign alloc_tag    = m_tag;

    assign enqueue_valid  = admit;
    assign enqueue_write  = is_write;
    assign enqueue_client = m_client;
    assign enqueue_page   = m_page;
    assign enqueue_entry  = alloc_entry;
    assign enqueue_slot   = chosen_slot;
    assign enqueue_held   = is_write ? match_any : match_write_valid;
    assign enqueue_wait   = match_write_entry;

    // ------------------------------------------------------------------------
    // Client share of the table
    // ------------------------------------------------------------------------

    // Shared entries in use are the sum over clients of max(0, count - 1). An
    // admission and a free of a client that holds one entry, in the same
    // cycle, leave that sum unchanged, so the admission is not counted.
    logic last_freed;
    logic shared_down;

    assign last_freed  = free_valid & (free_client == m_client) & ~client_several[free_client];
    assign shared_down = free_valid & client_several[free_client];

    always_ff @(posedge clk) begin
        if (reset)
            late_admit <= 1'b0;
        else
            late_admit <= admit;
        late_client <= m_client;
        late_shared <= client_busy[m_client] & ~last_freed;
    end

    always_ff @(posedge clk) begin
        if (reset)
            shared_count <= '0;
        else
            shared_count <= shared_count + SHARED_BITS'(late_shared_up) - SHARED_BITS'(shared_down);
    end

    for (genvar c = 0; c < 64; c++) begin : g_client
        logic                  count_up;
        logic                  count_down;
        logic                  count_clk;
        logic                  weight_clk;
        logic [COUNT_BITS-1:0] count_q;
        logic [7:0]            weight_q;

        assign count_up   = late_up[c];
        assign count_down = free_valid & (free_client == 6'(c));

        mte_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (reset | (count_up ^ count_down)),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (reset)
                count_q <= '0;
            else if (count_up)
                count_q <= count_q + COUNT_BITS'(1);
            else
                count_q <= count_q - COUNT_BITS'(1);
        end

        mte_clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (reset | (weight_write & (m_client == 6'(c)))),
            .test_enable (scan_en),
            .gated_clk   (weight_clk)
        );

        always_ff @(posedge weight_clk) begin
            if (reset)
                weight_q <= 8'd1;
            else
                weight_q <= m_weight;
        end

        assign client_count[c]   = count_q;
        assign weights[c*8 +: 8] = weight_q;
    end

    // ------------------------------------------------------------------------
    // Packet state for data beats
    // ------------------------------------------------------------------------

    logic                  packet_store;
    logic [1:0]            packet_slot;
    logic [6:0]            packet_beat;
    logic [ENTRY_BITS-1:0] packet_entry;
    logic                  store_header;
    logic                  store_data;
    logic                  data_final;

    assign store_header = admit & is_write;
    assign store_data   = m_valid & ~m_header & packet_store;
    assign data_final   = m_last | (packet_beat == 7'd127);

    always_ff @(posedge clk) begin
        if (reset)
            packet_store <= 1'b0;
        else if (header_done)
            packet_store <= store_header & ~m_last;
        else if (store_data & data_final)
            packet_store <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (header_done) begin
            packet_slot  <= chosen_slot;
            packet_entry <= alloc_entry;
            packet_beat  <= 7'd1;
        end else if (store_data) begin
            packet_beat <= packet_beat + 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Fill register
    // ------------------------------------------------------------------------

    logic fill_clk;
    logic fill_store;
    logic fill_final;
    logic fill_bad;

    assign fill_store = store_header | store_data;
    assign fill_final = store_header ? m_last : data_final;
    assign fill_bad   = store_header | ~(m_last & (packet_beat == 7'd127));

    mte_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_store),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        fill_slot          <= store_header ? chosen_slot : packet_slot;
        fill_beat          <= store_header ? 7'd0 : packet_beat;
        fill_data          <= m_data;
        fill_poison        <= fill_bad;
        length_error_entry <= store_header ? alloc_entry : packet_entry;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_valid         <= 1'b0;
            fill_complete      <= 1'b0;
            length_error_valid <= 1'b0;
        end else begin
            fill_valid         <= fill_store;
            fill_complete      <= fill_store & fill_final;
            length_error_valid <= fill_store & fill_final & fill_bad;
        end
    end

    // ------------------------------------------------------------------------
    // Local completion queue
    // ------------------------------------------------------------------------

    logic [1:0]  local_write_pointer;
    logic [1:0]  local_read_pointer;
    logic [26:0] local_entries [4];
    logic [26:0] local_new;

    assign local_new = {m_tag, m_client, local_status, m_op};

    for (genvar i = 0; i < 4; i++) begin : g_local
        logic        entry_clk;
        logic [26:0] header_q;

        mte_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (local_push & (local_write_pointer == 2'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            header_q <= local_new;
        end

        assign local_entries[i] = header_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            local_write_pointer <= '0;
            local_read_pointer  <= '0;
            local_count         <= '0;
        end else begin
            local_count <= local_count + 3'(local_push) - 3'(local_pop);
            if (local_push)
                local_write_pointer <= local_write_pointer + 2'd1;
            if (local_pop)
                local_read_pointer <= local_read_pointer + 2'd1;
        end
    end

    assign local_valid  = local_count != 3'd0;
    assign local_header = local_entries[local_read_pointer];

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) port_beat |-> (skid_count != 3'd4) | skid_pop);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) local_pop |-> local_valid);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) local_push |-> ~local_full);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) held_sent |-> held_busy);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) shared_now <= SHARED_BITS'(SHARED_LIMIT));

endmodule
