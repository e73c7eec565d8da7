// ============================================================================
// mte_egress.sv
// Completion merge and egress output stage
// ============================================================================

module mte_egress (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_reset,
    input  logic         scan_en,

    // subchannel 0 responses
    input  logic         sc0_valid,
    input  logic [255:0] sc0_data,
    input  logic         sc0_poison,
    input  logic         sc0_last,
    input  logic         sc0_write,
    input  logic [26:0]  sc0_header,
    input  logic [7:0]   sc0_entry,
    output logic         sc0_pop,

    // subchannel 1 responses
    input  logic         sc1_valid,
    input  logic [255:0] sc1_data,
    input  logic         sc1_poison,
    input  logic         sc1_last,
    input  logic         sc1_write,
    input  logic [26:0]  sc1_header,
    input  logic [7:0]   sc1_entry,
    output logic         sc1_pop,

    // local completions
    input  logic         local_valid,
    input  logic [26:0]  local_header,
    output logic         local_pop,

    // completion header sent
    output logic         header_taken_valid,
    output logic [7:0]   header_taken_entry,

    // egress stream
    output logic         egr_tvalid,
    input  logic         egr_tready,
    output logic [255:0] egr_tdata,
    output logic [63:0]  egr_tuser,
    output logic         egr_tlast
);

    localparam logic [1:0] SOURCE_SC0   = 2'd0;
    localparam logic [1:0] SOURCE_SC1   = 2'd1;
    localparam logic [1:0] SOURCE_LOCAL = 2'd2;

    // ------------------------------------------------------------------------
    // Packet round-robin
    // ------------------------------------------------------------------------

    logic       in_packet;
    logic [1:0] current_source;
    logic [1:0] last_source;
    logic [1:0] picked_source;
    logic [1:0] source;
    logic       source_valid;
    logic       merge_valid;
    logic       merge_ready;
    logic       take;
    logic       skid_valid;

    // next source after the last one served
    always_comb begin
        case (last_source)
            SOURCE_SC0:   picked_source = sc1_valid ? SOURCE_SC1 : (local_valid ? SOURCE_LOCAL : SOURCE_SC0);
            SOURCE_SC1:   picked_source = local_valid ? SOURCE_LOCAL : (sc0_valid ? SOURCE_SC0 : SOURCE_SC1);
            default:      picked_source = sc0_valid ? SOURCE_SC0 : (sc1_valid ? SOURCE_SC1 : SOURCE_LOCAL);
        endcase
    end

    assign source = in_packet ? current_source : picked_source;

    always_comb begin
        case (source)
            SOURCE_SC0: source_valid = sc0_valid;
            SOURCE_SC1: source_valid = sc1_valid;
            default:    source_valid = local_valid;
        endcase
    end

    assign merge_ready = ~merge_valid | ~skid_valid;
    assign take        = merge_ready & source_valid;
    assign sc0_pop     = take & (source == SOURCE_SC0);
    assign sc1_pop     = take & (source == SOURCE_SC1);
    assign local_pop   = take & (source == SOURCE_LOCAL);

    // ------------------------------------------------------------------------
    // Beat formation
    // ------------------------------------------------------------------------

    logic         beat_first;
    logic [255:0] beat_data;
    logic         beat_poison;
    logic         beat_last;
    logic [26:0]  beat_header;
    logic [63:0]  beat_user;

    assign beat_first = ~in_packet;

    // A write acknowledgement becomes a one-beat completion with zero data.
    always_comb begin
        case (source)
            SOURCE_SC0: begin
                beat_data   = sc0_write ? '0 : sc0_data;
                beat_poison = ~sc0_write & sc0_poison;
                beat_last   = sc0_write | sc0_last;
                beat_header = sc0_header;
            end
            SOURCE_SC1: begin
                beat_data   = sc1_write ? '0 : sc1_data;
                beat_poison = ~sc1_write & sc1_poison;
                beat_last   = sc1_write | sc1_last;
                beat_header = sc1_header;
            end
            default: begin
                beat_data   = '0;
                beat_poison = 1'b0;
                beat_last   = 1'b1;
                beat_header = local_header;
            end
        endcase
    end

    assign beat_user = {36'd0, beat_poison, beat_first ? beat_header : 27'd0};

    always_ff @(posedge clk) begin
        if (reset) begin
            in_packet   <= 1'b0;
            last_source <= SOURCE_LOCAL;
        end else if (take) begin
            in_packet <= ~beat_last;
            if (beat_last)
                last_source <= source;
        end
        if (take & beat_first)
            current_source <= source;
    end

    // first beat of a subchannel completion, tracked to the port
    logic       beat_opens;
    logic [7:0] beat_entry;

    assign beat_opens  = beat_first & (source != SOURCE_LOCAL);
    assign beat_entry  = (source == SOURCE_SC1) ? sc1_entry : sc0_entry;

    // ------------------------------------------------------------------------
    // Merge register
    // ------------------------------------------------------------------------

    logic         merge_clk;
    logic [255:0] merge_data;
    logic [63:0]  merge_user;
    logic         merge_last;
    logic         merge_header;
    logic [7:0]   merge_entry;

    mte_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_data   <= beat_data;
        merge_user   <= beat_user;
        merge_last   <= beat_last;
        merge_header <= beat_opens;
        merge_entry  <= beat_entry;
    end

    always_ff @(posedge clk) begin
        if (reset)
            merge_valid <= 1'b0;
        else
            merge_valid <= take | (merge_valid & skid_valid);
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    // egr_tready drives the output register's clock gate in the cycle it is
    // sampled, as AXI4-Stream requires. Upstream stages see only the
    // registered skid state, which keeps the pin off every other path.
    logic         output_take;
    logic         merge_move;
    logic         output_clk;
    logic         skid_clk;
    logic [255:0] skid_data;
    logic [63:0]  skid_user;
    logic         skid_last;
    logic         skid_header;
    logic [7:0]   skid_entry;
    logic         output_header;
    logic [7:0]   output_entry;

    assign output_take = egr_tready | ~egr_tvalid;
    assign merge_move  = merge_valid & ~skid_valid;

    mte_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_take & (skid_valid | merge_valid)),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        egr_tdata     <= skid_valid ? skid_data : merge_data;
        egr_tuser     <= skid_valid ? skid_user : merge_user;
        egr_tlast     <= skid_valid ? skid_last : merge_last;
        output_header <= skid_valid ? skid_header : merge_header;
        output_entry  <= skid_valid ? skid_entry : merge_entry;
    end

    always_ff @(posedge clk) begin
        if (port_reset | reset)
            egr_tvalid <= 1'b0;
        else if (output_take)
            egr_tvalid <= skid_valid | merge_valid;
    end

    mte_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (merge_move & ~output_take),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data   <= merge_data;
        skid_user   <= merge_user;
        skid_last   <= merge_last;
        skid_header <= merge_header;
        skid_entry  <= merge_entry;
    end

    // The entry is freed only after its header has moved on the port, so a
    // tag is never reused while its completion still waits at egress.
    always_ff @(posedge clk) begin
        if (reset)
            header_taken_valid <= 1'b0;
        else
            header_taken_valid <= egr_tvalid & egr_tready & output_header;
        header_taken_entry <= output_entry;
    end

    always_ff @(posedge clk) begin
        if (reset)
            skid_valid <= 1'b0;
        else if (output_take)
            skid_valid <= 1'b0;
        else if (merge_move)
            skid_valid <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (($sampled(reset) !== 1'b0) || ($sampled(port_reset) !== 1'b0)) (egr_tvalid & ~egr_tready) |=> egr_tvalid & $stable(egr_tdata) & $stable(egr_tuser) & $stable(egr_tlast));

endmodule
