// ============================================================================
// mte_desc_queues.sv
// Descriptor store and per-client read queues
// ============================================================================

module mte_desc_queues #(
    parameter  int DEPTH      = 96,
    localparam int ENTRY_BITS = $clog2(DEPTH)
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // new descriptors from admission
    input  logic                  enqueue_valid,
    input  logic                  enqueue_write,
    input  logic [5:0]            enqueue_client,
    input  logic [27:0]           enqueue_page,
    input  logic [ENTRY_BITS-1:0] enqueue_entry,
    input  logic [1:0]            enqueue_slot,
    input  logic                  enqueue_held,
    input  logic [ENTRY_BITS-1:0] enqueue_wait,

    // finish broadcasts
    input  logic                  finish0_valid,
    input  logic [7:0]            finish0_tag,
    input  logic                  finish1_valid,
    input  logic [7:0]            finish1_tag,

    // queue heads ready to issue, index {subchannel, client}
    output logic [127:0]          read_ready,

    // scheduler of subchannel 0
    input  logic                  pop0_valid,
    input  logic                  pop0_write,
    input  logic [5:0]            pop0_client,
    input  logic [6:0]            pop0_descriptor,
    output logic                  pop0_grant,

    // scheduler of subchannel 1
    input  logic                  pop1_valid,
    input  logic                  pop1_write,
    input  logic [5:0]            pop1_client,
    input  logic [6:0]            pop1_descriptor,
    output logic                  pop1_grant,

    // descriptor read
    output logic [63:0]           read_data,
    output logic                  read0_valid,
    output logic                  read1_valid
);

    // A descriptor word is addressed by the entry of its request. The entry
    // is held longer than the word, so a word is always free at admission.
    if (DEPTH > 128) begin : g_depth_check
        $error("mte_desc_queues: DEPTH %0d exceeds the 128 descriptor words", DEPTH);
    end

    function automatic logic finished_now(input logic                  valid0,
                                          input logic [7:0]            tag0,
                                          input logic                  valid1,
                                          input logic [7:0]            tag1,
                                          input logic [ENTRY_BITS-1:0] wait_entry);
        return (valid0 && (tag0 == 8'(wait_entry))) || (valid1 && (tag1 == 8'(wait_entry)));
    endfunction

    // ------------------------------------------------------------------------
    // Descriptor write
    // ------------------------------------------------------------------------

    logic        write_clk;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    mte_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (enqueue_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // descriptor word: slot, write flag, entry, page
    always_ff @(posedge write_clk) begin
        write_address <= 7'(enqueue_entry);
        write_data    <= {25'd0, enqueue_slot, enqueue_write, 8'(enqueue_entry), enqueue_page};
    end

    always_ff @(posedge clk) begin
        if (reset)
            write_enable <= 1'b0;
        else
            write_enable <= enqueue_valid;
    end

    // ------------------------------------------------------------------------
    // Link request
    // ------------------------------------------------------------------------

    logic                  link_clk;
    logic                  link_valid;
    logic [6:0]            link_queue;
    logic [ENTRY_BITS-1:0] link_descriptor;
    logic                  link_held;
    logic [ENTRY_BITS-1:0] link_wait;
    logic                  link_held_now;
    logic                  link_nonempty;
    logic [ENTRY_BITS-1:0] link_tail;

    mte_clock_gate u_link_gate (
        .clk         (clk),
        .enable      (enqueue_valid & ~enqueue_write),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
        link_queue      <= {enqueue_page[0], enqueue_client};
        link_descriptor <= enqueue_entry;
        link_held       <= enqueue_held;
        link_wait       <= enqueue_wait;
    end

    always_ff @(posedge clk) begin
        if (reset)
            link_valid <= 1'b0;
        else
            link_valid <= enqueue_valid & ~enqueue_write;
    end

    assign link_held_now = link_held & ~finished_now(finish0_valid, finish0_tag, finish1_valid, finish1_tag, link_wait);

    // ------------------------------------------------------------------------
    // Queue and descriptor arrays
    // ------------------------------------------------------------------------

    logic [127:0]          queue_nonempty;
    logic [127:0]          queue_held;
    logic [ENTRY_BITS-1:0] queue_head [128];
    logic [ENTRY_BITS-1:0] queue_tail [128];
    logic [ENTRY_BITS-1:0] next_pointer [DEPTH];
    logic [DEPTH-1:0]      has_next;
    logic [DEPTH-1:0]      descriptor_held;
    logic [ENTRY_BITS-1:0] descriptor_wait [DEPTH];

    assign link_nonempty = queue_nonempty[link_queue];
    assign link_tail     = queue_tail[link_queue];
    assign read_ready    = queue_nonempty & ~queue_held;

    // ------------------------------------------------------------------------
    // Pop arbitration
    // ------------------------------------------------------------------------

    // A read pop waits while its queue is being linked or refreshed, to avoid
    // two updates of one queue's head and tail in the same cycle.
    logic                  refresh_clk;
    logic                  refresh_valid;
    logic [6:0]            refresh_queue;
    logic [ENTRY_BITS-1:0] refresh_descriptor;
    logic                  refresh_held;
    logic [ENTRY_BITS-1:0] refresh_wait;
    logic [6:0]            pop0_queue;
    logic [6:0]            pop1_queue;
    logic                  pop0_request;
    logic                  pop1_request;
    logic                  pop_priority;
    logic                  pop_any;
    logic                  pop_subchannel;
    logic                  pop_write;
    logic                  pop_read;
    logic [6:0]            pop_queue;
    logic [ENTRY_BITS-1:0] pop0_head;
    logic [ENTRY_BITS-1:0] pop1_head;
    logic [ENTRY_BITS-1:0] pop_head;
    logic [6:0]            pop_descriptor;
    logic [ENTRY_BITS-1:0] pop_next;
    logic                  pop_has_next;

    assign pop0_queue = {1'b0, pop0_client};
    assign pop1_queue = {1'b1, pop1_client};

    assign pop0_request = pop0_valid & (pop0_write | ~((link_valid & (link_queue == pop0_queue)) | (refresh_valid & (refresh_queue == pop0_queue))));
    assign pop1_request = pop1_valid & (pop1_write | ~((link_valid & (link_queue == pop1_queue)) | (refresh_valid & (refresh_queue == pop1_queue))));

    assign pop0_grant = pop0_request & (~pop1_request | ~pop_priority);
    assign pop1_grant = pop1_request & (~pop0_request | pop_priority);

    always_ff @(posedge clk) begin
        if (reset)
            pop_priority <= 1'b0;
        else if (pop0_request & pop1_request)
            pop_priority <= ~pop_priority;
    end

    assign pop_any        = pop0_grant | pop1_grant;
    assign pop_subchannel = pop1_grant;
    assign pop_write      = pop_subchannel ? pop1_write : pop0_write;
    assign pop_read       = pop_any & ~pop_write;
    assign pop_queue      = pop_subchannel ? pop1_queue : pop0_queue;
    assign pop0_head      = queue_head[pop0_queue];
    assign pop1_head      = queue_head[pop1_queue];
    assign pop_head       = pop_subchannel ? pop1_head : pop0_head;
    assign pop_descriptor = pop_write ? (pop_subchannel ? pop1_descriptor : pop0_descriptor) : 7'(pop_head);
    assign pop_next       = (pop_head < ENTRY_BITS'(DEPTH)) ? next_pointer[pop_head] : '0;
    assign pop_has_next   = (pop_head < ENTRY_BITS'(DEPTH)) ? has_next[pop_head] : 1'b0;

    // ------------------------------------------------------------------------
    // Head refresh after a pop
    // ------------------------------------------------------------------------

    mte_clock_gate u_refresh_gate (
        .clk         (clk),
        .enable      (pop_read),
        .test_enable (scan_en),
        .gated_clk   (refresh_clk)
    );

    always_ff @(posedge refresh_clk) begin
        refresh_queue      <= pop_queue;
        refresh_descriptor <= pop_next;
    end

    always_ff @(posedge clk) begin
        if (reset)
            refresh_valid <= 1'b0;
        else
            refresh_valid <= pop_read & pop_has_next;
    end

    assign refresh_wait = (refresh_descriptor < ENTRY_BITS'(DEPTH)) ? descriptor_wait[refresh_descriptor] : '0;
    assign refresh_held = ((refresh_descriptor < ENTRY_BITS'(DEPTH)) ? descriptor_held[refresh_descriptor] : 1'b0) & ~finished_now(finish0_valid, finish0_tag, finish1_valid, finish1_tag, refresh_wait);

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    // Each field has its own clock gate, so that no flop needs a hold
    // multiplexer. The head moves on in the refresh cycle, which keeps the
    // next-pointer lookup off the head registers. Nothing reads the old head
    // in that cycle, because a pop of a queue waits while it is refreshed.
    // A head waits only for a write-back on its own subchannel, so it compares
    // that subchannel's finish alone.
    for (genvar q = 0; q < 128; q++) begin : g_queue
        logic                  link_here;
        logic                  link_first;
        logic                  pop_here;
        logic                  refresh_here;
        logic                  finish_valid;
        logic [7:0]            finish_tag;
        logic                  wait_done;
        logic                  head_clk;
        logic                  tail_clk;
        logic                  wait_clk;
        logic [ENTRY_BITS-1:0] head_q;
        logic [ENTRY_BITS-1:0] tail_q;
        logic [ENTRY_BITS-1:0] wait_q;

        assign link_here    = link_valid & (link_queue == 7'(q));
        assign link_first   = link_here & ~queue_nonempty[q];
        assign pop_here     = pop_read & (pop_queue == 7'(q));
        assign refresh_here = refresh_valid & (refresh_queue == 7'(q));

        assign finish_valid = (q < 64) ? finish0_valid : finish1_valid;
        assign finish_tag   = (q < 64) ? finish0_tag : finish1_tag;
        assign wait_done    = finish_valid & (finish_tag == 8'(wait_q));

        mte_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (link_first | refresh_here),
            .test_enable (scan_en),
            .gated_clk   (head_clk)
        );

        mte_clock_gate u_tail_gate (
            .clk         (clk),
            .enable      (link_here),
            .test_enable (scan_en),
            .gated_clk   (tail_clk)
        );

        mte_clock_gate u_wait_gate (
            .clk         (clk),
            .enable      (link_first | refresh_here),
            .test_enable (scan_en),
            .gated_clk   (wait_clk)
        );

        always_ff @(posedge head_clk)
            head_q <= refresh_here ? refresh_descriptor : link_descriptor;

        always_ff @(posedge tail_clk)
            tail_q <= link_descriptor;

        always_ff @(posedge wait_clk)
            wait_q <= refresh_here ? refresh_wait : link_wait;

        // The head reads as held between a pop and its refresh, because the
        // old head must not be seen twice.
        always_ff @(posedge clk) begin
            if (reset)
                queue_nonempty[q] <= 1'b0;
            else if (link_here)
                queue_nonempty[q] <= 1'b1;
            else if (pop_here & ~pop_has_next)
                queue_nonempty[q] <= 1'b0;

            if (link_first)
                queue_held[q] <= link_held_now;
            else if (pop_here)
                queue_held[q] <= 1'b1;
            else if (refresh_here)
                queue_held[q] <= refresh_held;
            else if (wait_done)
                queue_held[q] <= 1'b0;
        end

        assign queue_head[q] = head_q;
        assign queue_tail[q] = tail_q;
    end

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------

    for (genvar d = 0; d < DEPTH; d++) begin : g_descriptor
        logic                  new_here;
        logic                  behind_here;
        logic                  next_clk;
        logic                  wait_clk;
        logic [ENTRY_BITS-1:0] next_q;
        logic [ENTRY_BITS-1:0] wait_q;

        assign new_here    = link_valid & (link_descriptor == ENTRY_BITS'(d));
        assign behind_here = link_valid & link_nonempty & (link_tail == ENTRY_BITS'(d));

        mte_clock_gate u_next_gate (
            .clk         (clk),
            .enable      (behind_here),
            .test_enable (scan_en),
            .gated_clk   (next_clk)
        );

        mte_clock_gate u_wait_gate (
            .clk         (clk),
            .enable      (new_here),
            .test_enable (scan_en),
            .gated_clk   (wait_clk)
        );

        always_ff @(posedge next_clk)
            next_q <= link_descriptor;

        always_ff @(posedge wait_clk)
            wait_q <= link_wait;

        always_ff @(posedge clk) begin
            if (new_here)
                has_next[d] <= 1'b0;
            else if (behind_here)
                has_next[d] <= 1'b1;

            if (new_here)
                descriptor_held[d] <= link_held_now;
            else if (finished_now(finish0_valid, finish0_tag, finish1_valid, finish1_tag, wait_q))
                descriptor_held[d] <= 1'b0;
        end

        assign next_pointer[d]    = next_q;
        assign descriptor_wait[d] = wait_q;
    end

    // ------------------------------------------------------------------------
    // Descriptor read
    // ------------------------------------------------------------------------

    logic       read_enable;
    logic [6:0] read_address;
    logic       read_subchannel;
    logic       read_pending;
    logic       read_pending_subchannel;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_enable  <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            read_enable  <= pop_any;
            read_pending <= read_enable;
        end
        read_address            <= pop_descriptor;
        read_subchannel         <= pop_subchannel;
        read_pending_subchannel <= read_subchannel;
    end

    assign read0_valid = read_pending & ~read_pending_subchannel;
    assign read1_valid = read_pending & read_pending_subchannel;

    mte_sram_128x64_1r1w u_store (
        .clk           (clk),
        .write         (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read          (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) pop_read |-> queue_nonempty[pop_queue]);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) link_valid & link_nonempty |-> ~has_next[link_tail]);

endmodule
