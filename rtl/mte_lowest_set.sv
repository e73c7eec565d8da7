// ============================================================================
// mte_lowest_set.sv
// Lowest set bit finder, one-hot and binary
// ============================================================================

module mte_lowest_set #(
    parameter  int WIDTH      = 128,
    localparam int INDEX_BITS = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0]      request,
    output logic [WIDTH-1:0]      grant,
    output logic [INDEX_BITS-1:0] index,
    output logic                  found
);

    logic [WIDTH-1:0] covered;

    // prefix OR, log depth
    always_comb begin
        covered = request;
        for (int span = 1; span < WIDTH; span = span * 2)
            covered = covered | (covered << span);
    end

    assign grant = request & ~(covered << 1);
    assign found = covered[WIDTH-1];

    // one-hot to binary
    always_comb begin
        index = '0;
        for (int i = 0; i < WIDTH; i++)
            index = index | (INDEX_BITS'(i) & {INDEX_BITS{grant[i]}});
    end

endmodule
