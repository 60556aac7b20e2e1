// Menkar-TEQ at one lane: the core with one symbol per cycle, a macro of its own

module menkar_teq_one_lane #(
    parameter logic [3:0] METAL_REVISION = 4'd2
) (
    input  logic        clk,
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,

    // sample input
    input  logic        in_valid,
    input  logic [23:0] in_data,

    // LLR output
    output logic        llr_valid,
    output logic [29:0] llr_data,
    input  logic        llr_ready,

    // register chain, west to east
    input  logic        cmd_in_req,
    input  logic        cmd_in_write,
    input  logic [1:0]  cmd_in_hop,
    input  logic [7:0]  cmd_in_addr,
    input  logic [15:0] cmd_in_wdata,
    output logic        cmd_out_req,
    output logic        cmd_out_write,
    output logic [1:0]  cmd_out_hop,
    output logic [7:0]  cmd_out_addr,
    output logic [15:0] cmd_out_wdata,

    // register chain responses, east to west
    input  logic        rsp_in_ack,
    input  logic        rsp_in_error,
    input  logic [15:0] rsp_in_rdata,
    output logic        rsp_out_ack,
    output logic        rsp_out_error,
    output logic [15:0] rsp_out_rdata,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    menkar_teq #(
        .LANES          (1),
        .METAL_REVISION (METAL_REVISION)
    ) u_core (
        .clk           (clk),
        .reg_clk       (reg_clk),
        .rst_n         (rst_n),
        .reg_rst_n     (reg_rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .llr_valid     (llr_valid),
        .llr_data      (llr_data),
        .llr_ready     (llr_ready),
        .cmd_in_req    (cmd_in_req),
        .cmd_in_write  (cmd_in_write),
        .cmd_in_hop    (cmd_in_hop),
        .cmd_in_addr   (cmd_in_addr),
        .cmd_in_wdata  (cmd_in_wdata),
        .cmd_out_req   (cmd_out_req),
        .cmd_out_write (cmd_out_write),
        .cmd_out_hop   (cmd_out_hop),
        .cmd_out_addr  (cmd_out_addr),
        .cmd_out_wdata (cmd_out_wdata),
        .rsp_in_ack    (rsp_in_ack),
        .rsp_in_error  (rsp_in_error),
        .rsp_in_rdata  (rsp_in_rdata),
        .rsp_out_ack   (rsp_out_ack),
        .rsp_out_error (rsp_out_error),
        .rsp_out_rdata (rsp_out_rdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule
