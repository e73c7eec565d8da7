// ============================================================================
// mte_dwrr.sv
// Subchannel command scheduler, write-backs then weighted reads
// ============================================================================

module mte_dwrr (
    input  logic         clk,
    input  logic         reset,

    // queue heads and weights
    input  logic [63:0]  read_ready,
    input  logic [511:0] weights,
    input  logic [3:0]   command_credits,

    // write-backs of this subchannel
    input  logic         insert_valid,
    input  logic [6:0]   insert_descriptor,
    input  logic         insert_held,
    input  logic         release_valid,

    // descriptor pop
    output logic         pop_valid,
    output logic         pop_write,
    output logic [5:0]   pop_client,
    output logic [6:0]   pop_descriptor,
    input  logic         pop_grant,
    output logic         command_spend
);

    // ------------------------------------------------------------------------
    // Write-back list, oldest first
    // ------------------------------------------------------------------------

    logic [3:0] list_valid;
    logic [3:0] list_held;
    logic [6:0] list_descriptor [4];
    logic [3:0] list_ready;
    logic [1:0] list_index;
    logic       write_found;

    assign list_ready = list_valid & ~list_held;

    mte_lowest_set #(
        .WIDTH (4)
    ) u_write_pick (
        .request (list_ready),
        .grant   (),
        .index   (list_index),
        .found   (write_found)
    );

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // The scheduler sits out one cycle after a grant, because a popped queue
    // head takes two cycles to settle.
    logic       settling;
    logic       decide;
    logic       write_go;
    logic       read_go;
    logic       credit_for_write;
    logic       credit_for_read;

    assign decide           = ~pop_valid & ~settling;
    assign credit_for_write = command_credits != 4'd0;
    assign credit_for_read  = command_credits >= 4'd3;
    assign write_go         = decide & write_found & credit_for_write;

    // round-robin search from the client after the current one
    logic [5:0]  current;
    logic        in_turn;
    logic [7:0]  deficit;
    logic        continue_turn;
    logic [63:0] above_current;
    logic [63:0] ready_above;
    logic [5:0]  index_above;
    logic [5:0]  index_any;
    logic        found_above;
    logic        found_any;
    logic [5:0]  next_client;
    logic [5:0]  issue_client;
    logic [7:0]  deficit_start;

    always_comb begin
        for (int i = 0; i < 64; i++)
            above_current[i] = 6'(i) > current;
    end

    assign ready_above = read_ready & above_current;

    mte_lowest_set #(
        .WIDTH (64)
    ) u_search_above (
        .request (ready_above),
        .grant   (),
        .index   (index_above),
        .found   (found_above)
    );

    mte_lowest_set #(
        .WIDTH (64)
    ) u_search_any (
        .request (read_ready),
        .grant   (),
        .index   (index_any),
        .found   (found_any)
    );

    assign continue_turn = in_turn & read_ready[current];
    assign next_client   = found_above ? index_above : index_any;
    assign issue_client  = continue_turn ? current : next_client;
    assign deficit_start = continue_turn ? deficit : weights[next_client*8 +: 8];
    assign read_go       = decide & ~write_found & credit_for_read & (continue_turn | found_any);
    assign command_spend = write_go | read_go;

    // ------------------------------------------------------------------------
    // Deficit round-robin state
    // ------------------------------------------------------------------------

    // A turn ends when the deficit is spent, or when the client is found
    // without a ready head; nothing is carried to the next turn.
    always_ff @(posedge clk) begin
        if (reset) begin
            current <= 6'd63;
            in_turn <= 1'b0;
            deficit <= 8'd0;
        end else if (read_go) begin
            current <= issue_client;
            in_turn <= deficit_start != 8'd1;
            deficit <= deficit_start - 8'd1;
        end else if (decide & in_turn & ~read_ready[current]) begin
            in_turn <= 1'b0;
            deficit <= 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Pop request
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            pop_valid <= 1'b0;
            settling  <= 1'b0;
        end else begin
            pop_valid <= command_spend | (pop_valid & ~pop_grant);
            settling  <= pop_valid & pop_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (command_spend) begin
            pop_write      <= write_go;
            pop_client     <= issue_client;
            pop_descriptor <= list_descriptor[list_index];
        end
    end

    // ------------------------------------------------------------------------
    // Write-back list update
    // ------------------------------------------------------------------------

    logic [3:0] kept_valid;
    logic [3:0] kept_held;
    logic [6:0] kept_descriptor [4];
    logic [3:0] insert_at;

    // remove the issued entry, shift the younger ones down
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (write_go & (i >= int'(list_index))) begin
                kept_valid[i]      = (i < 3) ? list_valid[(i + 1) % 4] : 1'b0;
                kept_held[i]       = (i < 3) ? list_held[(i + 1) % 4] : 1'b0;
                kept_descriptor[i] = list_descriptor[(i + 1) % 4];
            end else begin
                kept_valid[i]      = list_valid[i];
                kept_held[i]       = list_held[i];
                kept_descriptor[i] = list_descriptor[i];
            end
        end
    end

    // append behind the last valid entry
    always_comb begin
        for (int i = 0; i < 4; i++)
            insert_at[i] = insert_valid & ~kept_valid[i] & ((i == 0) || kept_valid[(i + 3) % 4]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            list_valid <= '0;
        end else begin
            list_valid <= kept_valid | insert_at;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (insert_at[i]) begin
                list_held[i]       <= insert_held;
                list_descriptor[i] <= insert_descriptor;
            end else begin
                list_held[i]       <= kept_held[i] & ~release_valid;
                list_descriptor[i] <= kept_descriptor[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) insert_valid |-> ~&kept_valid);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) $onehot0(list_held & list_valid));

endmodule
