// ============================================================================
// mte_staging.sv
// Write-back staging buffer, fill and drain
// ============================================================================

module mte_staging (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // slot allocation
    input  logic         alloc_valid,
    input  logic [1:0]   alloc_slot,
    input  logic         alloc_held,
    output logic [3:0]   slot_free,

    // fill from ingress
    input  logic         fill_valid,
    input  logic [1:0]   fill_slot,
    input  logic [6:0]   fill_beat,
    input  logic [255:0] fill_data,
    input  logic         fill_complete,
    input  logic         fill_poison,

    // write commands sent, in link order
    input  logic         issue0_valid,
    input  logic [1:0]   issue0_slot,
    input  logic         issue1_valid,
    input  logic [1:0]   issue1_slot,

    // write-data credits
    input  logic         credit0_available,
    input  logic         credit1_available,
    output logic         data_spend0,
    output logic         data_spend1,

    // drain to the subchannel ports
    output logic         drain0_valid,
    output logic         drain1_valid,
    output logic [255:0] drain_data,
    output logic         drain_last,
    output logic         drain_poison,

    // last beat of the held page at the port
    output logic         held_sent
);

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    logic [3:0] slot_busy;
    logic [3:0] slot_complete;
    logic [3:0] slot_poison;
    logic [3:0] slot_held;
    logic       drain_done;
    logic [1:0] drain_slot;

    // A slot is free again in the cycle its last beat is read.
    always_comb begin
        for (int s = 0; s < 4; s++)
            slot_free[s] = ~slot_busy[s] | (drain_done & (drain_slot == 2'(s)));
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_busy     <= '0;
            slot_complete <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (alloc_valid & (alloc_slot == 2'(s))) begin
                    slot_busy[s]     <= 1'b1;
                    slot_complete[s] <= 1'b0;
                end else if (drain_done & (drain_slot == 2'(s))) begin
                    slot_busy[s]     <= 1'b0;
                    slot_complete[s] <= 1'b0;
                end else if (fill_complete & (fill_slot == 2'(s))) begin
                    slot_complete[s] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (fill_complete & (fill_slot == 2'(s)))
                slot_poison[s] <= fill_poison;
            if (alloc_valid & (alloc_slot == 2'(s)))
                slot_held[s] <= alloc_held;
        end
    end

    // ------------------------------------------------------------------------
    // Drain order
    // ------------------------------------------------------------------------

    logic [1:0] order_write_pointer;
    logic [1:0] order_read_pointer;
    logic [2:0] order_count;
    logic [2:0] order_entries [4];
    logic       order_push;
    logic [2:0] order_new;
    logic       order_pop;
    logic [1:0] order_slot;
    logic       order_subchannel;
    logic       order_valid;

    assign order_push = issue0_valid | issue1_valid;
    assign order_new  = issue1_valid ? {1'b1, issue1_slot} : {1'b0, issue0_slot};

    always_ff @(posedge clk) begin
        if (order_push)
            order_entries[order_write_pointer] <= order_new;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            order_write_pointer <= '0;
            order_read_pointer  <= '0;
            order_count         <= '0;
        end else begin
            order_count <= order_count + 3'(order_push) - 3'(order_pop);
            if (order_push)
                order_write_pointer <= order_write_pointer + 2'd1;
            if (order_pop)
                order_read_pointer <= order_read_pointer + 2'd1;
        end
    end

    assign order_valid      = order_count != 3'd0;
    assign order_slot       = order_entries[order_read_pointer][1:0];
    assign order_subchannel = order_entries[order_read_pointer][2];

    // ------------------------------------------------------------------------
    // Drain engine
    // ------------------------------------------------------------------------

    logic       drain_active;
    logic       drain_subchannel;
    logic [6:0] drain_beat;
    logic       drain_credit;
    logic       drain_conflict;
    logic       drain_issue;
    logic       order_ready;

    // Start a page in the cycle after its last fill beat by taking the fill's
    // complete flag directly. Back-to-back write-backs leave the drain no
    // spare cycle before the fill returns to its bank.
    assign order_ready = order_valid & (slot_complete[order_slot] | (fill_complete & (fill_slot == order_slot)));

    assign drain_credit   = drain_subchannel ? credit1_available : credit0_available;
    assign drain_conflict = fill_valid & (fill_slot[1] == drain_slot[1]);
    assign drain_issue    = drain_active & drain_credit & ~drain_conflict;
    assign drain_done     = drain_issue & (drain_beat == 7'd127);
    assign order_pop      = order_ready & (~drain_active | drain_done);

    assign data_spend0 = drain_issue & ~drain_subchannel;
    assign data_spend1 = drain_issue & drain_subchannel;

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_active <= 1'b0;
        end else if (order_pop) begin
            drain_active <= 1'b1;
        end else if (drain_done) begin
            drain_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (order_pop) begin
            drain_slot       <= order_slot;
            drain_subchannel <= order_subchannel;
            drain_beat       <= 7'd0;
        end else if (drain_issue) begin
            drain_beat <= drain_beat + 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    // Bank 0 holds slots 0 and 1, bank 1 slots 2 and 3. Fill wins a bank
    // over the drain, which waits a cycle.
    logic [255:0] bank_read_data [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic       fill_here;
        logic       drain_here;
        logic       enable;
        logic [7:0] address;

        assign fill_here  = fill_valid & (fill_slot[1] == 1'(b));
        assign drain_here = drain_issue & (drain_slot[1] == 1'(b));
        assign enable     = fill_here | drain_here;
        assign address    = fill_here ? {fill_slot[0], fill_beat} : {drain_slot[0], drain_beat};

        for (genvar m = 0; m < 4; m++) begin : g_macro
            mte_sram_256x64 u_sram (
                .clk        (clk),
                .enable     (enable),
                .write      (fill_here),
                .address    (address),
                .write_data (fill_data[m*64 +: 64]),
                .read_data  (bank_read_data[b][m*64 +: 64])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic         read_valid;
    logic         read_held;
    logic         capture_held;
    logic         read_bank;
    logic         read_subchannel;
    logic         read_last;
    logic         read_poison;
    logic         capture_valid;
    logic         capture_bank;
    logic         capture_subchannel;
    logic         capture_last;
    logic         capture_poison;
    logic [255:0] capture_data [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid    <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_valid    <= drain_issue;
            capture_valid <= read_valid;
        end
        read_held          <= slot_held[drain_slot];
        capture_held       <= read_held;
        read_bank          <= drain_slot[1];
        read_subchannel    <= drain_subchannel;
        read_last          <= drain_beat == 7'd127;
        read_poison        <= slot_poison[drain_slot];
        capture_bank       <= read_bank;
        capture_subchannel <= read_subchannel;
        capture_last       <= read_last;
        capture_poison     <= read_poison;
    end

    // macro read data registered before any logic
    for (genvar b = 0; b < 2; b++) begin : g_read_register
        logic capture_clk;

        mte_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_valid & (read_bank == 1'(b))),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        logic [255:0] data_q;

        always_ff @(posedge capture_clk) begin
            data_q <= bank_read_data[b];
        end

        assign capture_data[b] = data_q;
    end

    // Poisoned beats leave as zeros, to avoid sending unwritten words.
    assign drain0_valid = capture_valid & ~capture_subchannel;
    assign drain1_valid = capture_valid & capture_subchannel;
    assign drain_data   = ({256{~capture_poison & ~capture_bank}} & capture_data[0]) | ({256{~capture_poison & capture_bank}} & capture_data[1]);
    assign drain_last   = capture_last;
    assign drain_poison = capture_poison;

    // The held flag travels with the page, not the slot number. A slot can be
    // taken again while its old last beat is still in this pipeline, and a
    // report by slot would then release the new page.
    always_ff @(posedge clk) begin
        if (reset)
            held_sent <= 1'b0;
        else
            held_sent <= capture_valid & capture_last & capture_held;
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) ~(issue0_valid & issue1_valid));
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) order_push |-> (order_count != 3'd4));
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) alloc_valid |-> slot_free[alloc_slot]);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) fill_valid |-> slot_busy[fill_slot]);

endmodule
