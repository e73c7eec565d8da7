// ============================================================================
// boxfish_mte.sv
// Remote-memory target engine, top level
// ============================================================================

module boxfish_mte #(
    parameter int DEPTH = 128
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

    assign scan_out = '0;

endmodule
