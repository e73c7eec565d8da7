// ============================================================================
// mte_reset_tree.sv
// Pipelined synchronous reset distribution
// ============================================================================

module mte_reset_tree #(
    parameter int UNITS = 9
) (
    input  logic             clk,
    input  logic             rst_n,
    output logic [3:0]       port_reset,
    output logic [UNITS-1:0] unit_reset
);

    logic       root_reset;
    logic [2:0] branch_reset;
    logic [3:0] port_copy;
    logic [3:0] port_delay1;
    logic [3:0] port_delay2;

    // port stage
    // The four port copies hold the output valids, ready and credits low from
    // the first cycle of reset. They are stretched over the depth of the tree,
    // because a one-cycle pulse would otherwise release the ports before the
    // units below have been reset.
    always_ff @(posedge clk) begin
        port_copy   <= {4{~rst_n}};
        port_delay1 <= port_copy;
        port_delay2 <= port_delay1;
        root_reset  <= ~rst_n;
    end

    assign port_reset = port_copy | port_delay1 | port_delay2;

    // branch stage
    always_ff @(posedge clk) begin
        branch_reset <= {3{root_reset}};
    end

    // unit leaves
    always_ff @(posedge clk) begin
        for (int i = 0; i < UNITS; i++)
            unit_reset[i] <= branch_reset[i % 3];
    end

endmodule
