// ============================================================================
// mte_sc_port.sv
// Subchannel link port, credits and read skid FIFO
// ============================================================================

module mte_sc_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_reset,
    input  logic         scan_en,

    // command channel
    output logic         cmd_valid,
    output logic         cmd_write,
    output logic [27:0]  cmd_page,
    output logic [7:0]   cmd_tag,
    input  logic         cmd_credit,

    // write-data channel
    output logic         wd_valid,
    output logic [255:0] wd_data,
    output logic         wd_last,
    output logic         wd_poison,
    input  logic         wd_credit,

    // response channel
    input  logic         rsp_valid,
    input  logic [255:0] rsp_data,
    input  logic [7:0]   rsp_tag,
    input  logic         rsp_last,
    input  logic         rsp_write,
    input  logic         rsp_error,
    output logic         rsp_credit,

    // descriptor read
    input  logic         descriptor_valid,
    input  logic [63:0]  descriptor,
    input  logic         command_spend,
    output logic [3:0]   command_credits,
    output logic         write_issue_valid,
    output logic [1:0]   write_issue_slot,

    // staging drain
    input  logic         drain_valid,
    input  logic [255:0] drain_data,
    input  logic         drain_last,
    input  logic         drain_poison,
    input  logic         data_spend,
    output logic         data_credit_available,

    // finish and completion context
    output logic         finish_valid,
    output logic [7:0]   response_tag,
    input  logic [5:0]   lookup_client,
    input  logic [15:0]  lookup_request_tag,
    input  logic         lookup_write,
    input  logic         lookup_length_error,

    // response head for the egress merge
    output logic         head_valid,
    output logic [255:0] head_data,
    output logic         head_poison,
    output logic         head_last,
    output logic         head_write,
    output logic [26:0]  head_header,
    output logic [7:0]   head_entry,
    input  logic         head_pop
);

    localparam logic [2:0] STATUS_OK           = 3'd0;
    localparam logic [2:0] STATUS_LENGTH_ERROR = 3'd1;
    localparam logic [2:0] STATUS_POISONED     = 3'd5;
    localparam logic [2:0] STATUS_CTRL_ERROR   = 3'd6;

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    logic       command_clk;
    logic [1:0] command_slot;

    mte_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (descriptor_valid),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    // macro read data goes straight into the port register
    always_ff @(posedge command_clk) begin
        cmd_page     <= descriptor[27:0];
        cmd_tag      <= descriptor[35:28];
        cmd_write    <= descriptor[36];
        command_slot <= descriptor[38:37];
    end

    always_ff @(posedge clk) begin
        if (port_reset | reset)
            cmd_valid <= 1'b0;
        else
            cmd_valid <= descriptor_valid;
    end

    assign write_issue_valid = cmd_valid & cmd_write;
    assign write_issue_slot  = command_slot;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    logic       command_return;
    logic       data_return;
    logic [8:0] data_credits;

    always_ff @(posedge clk) begin
        command_return <= cmd_credit;
        data_return    <= wd_credit;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            command_credits <= 4'd8;
            data_credits    <= 9'd256;
        end else begin
            command_credits <= command_credits + 4'(command_return) - 4'(command_spend);
            data_credits    <= data_credits + 9'(data_return) - 9'(data_spend);
        end
    end

    assign data_credit_available = data_credits != 9'd0;

    // ------------------------------------------------------------------------
    // Write-data register
    // ------------------------------------------------------------------------

    logic data_clk;

    mte_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (drain_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        wd_data   <= drain_data;
        wd_last   <= drain_last;
        wd_poison <= drain_poison;
    end

    always_ff @(posedge clk) begin
        if (port_reset | reset)
            wd_valid <= 1'b0;
        else
            wd_valid <= drain_valid;
    end

    // ------------------------------------------------------------------------
    // Response input register
    // ------------------------------------------------------------------------

    logic         response_valid;
    logic [255:0] response_data;
    logic         response_last;
    logic         response_write;
    logic         response_error;
    logic         response_push;
    logic [2:0]   response_status;
    logic [26:0]  response_header;

    always_ff @(posedge clk) begin
        response_valid <= rsp_valid;
        response_data  <= rsp_data;
        response_tag   <= rsp_tag;
        response_last  <= rsp_last;
        response_write <= rsp_write;
        response_error <= rsp_error;
    end

    assign response_push = response_valid & ~reset;
    assign finish_valid  = response_push & response_last;

    // The header is built on every beat, and the egress merge uses it only
    // on the first beat of a response.
    always_comb begin
        if (lookup_write)
            response_status = lookup_length_error ? STATUS_LENGTH_ERROR : (response_error ? STATUS_CTRL_ERROR : STATUS_OK);
        else
            response_status = response_error ? STATUS_POISONED : STATUS_OK;
    end

    assign response_header = {lookup_request_tag, lookup_client, response_status, 1'b0, lookup_write};

    // ------------------------------------------------------------------------
    // Read skid FIFO
    // ------------------------------------------------------------------------

    logic [3:0]   fifo_write_pointer;
    logic [3:0]   fifo_read_pointer;
    logic [4:0]   fifo_count;
    logic [255:0] fifo_data   [16];
    logic [29:0]  fifo_flags  [16];
    logic [7:0]   fifo_entry  [16];
    logic [29:0]  head_flags;

    for (genvar i = 0; i < 16; i++) begin : g_fifo
        logic         entry_clk;
        logic [255:0] data_q;
        logic [29:0]  flags_q;
        logic [7:0]   entry_q;

        mte_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (response_push & (fifo_write_pointer == 4'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q  <= response_data;
            flags_q <= {response_error, response_last, response_write, response_header};
            entry_q <= response_tag;
        end

        assign fifo_data[i]  = data_q;
        assign fifo_flags[i] = flags_q;
        assign fifo_entry[i] = entry_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fifo_write_pointer <= '0;
            fifo_read_pointer  <= '0;
            fifo_count         <= '0;
        end else begin
            fifo_count <= fifo_count + 5'(response_push) - 5'(head_pop);
            if (response_push)
                fifo_write_pointer <= fifo_write_pointer + 4'd1;
            if (head_pop)
                fifo_read_pointer <= fifo_read_pointer + 4'd1;
        end
    end

    assign head_valid  = fifo_count != 5'd0;
    assign head_data   = fifo_data[fifo_read_pointer];
    assign head_flags  = fifo_flags[fifo_read_pointer];
    assign head_entry  = fifo_entry[fifo_read_pointer];
    assign head_poison = head_flags[29];
    assign head_last   = head_flags[28];
    assign head_write  = head_flags[27];
    assign head_header = head_flags[26:0];

    // one credit back per beat leaving the FIFO
    always_ff @(posedge clk) begin
        if (port_reset | reset)
            rsp_credit <= 1'b0;
        else
            rsp_credit <= head_pop;
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) response_push |-> (fifo_count != 5'd16) | head_pop);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) head_pop |-> head_valid);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) command_spend |-> (command_credits != 4'd0));
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) data_spend |-> data_credit_available);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) command_credits <= 4'd8);

endmodule
