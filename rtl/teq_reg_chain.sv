// Register chain of one copy, with port registers at the west and east edges.
// A request with hop 0 goes to the register file through the local port and stops here. Any other
// request leaves east with its hop count reduced by one. Responses from the east pass back west, and
// the local response takes the west output register only in a cycle without a forwarded response.

module teq_reg_chain (
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    // west edge
    input  logic        cmd_in_req,
    input  logic        cmd_in_write,
    input  logic [1:0]  cmd_in_hop,
    input  logic [7:0]  cmd_in_addr,
    input  logic [15:0] cmd_in_wdata,
    output logic        rsp_out_ack,
    output logic        rsp_out_error,
    output logic [15:0] rsp_out_rdata,

    // east edge
    output logic        cmd_out_req,
    output logic        cmd_out_write,
    output logic [1:0]  cmd_out_hop,
    output logic [7:0]  cmd_out_addr,
    output logic [15:0] cmd_out_wdata,
    input  logic        rsp_in_ack,
    input  logic        rsp_in_error,
    input  logic [15:0] rsp_in_rdata,

    // register file
    output logic        local_req,
    output logic        local_write,
    output logic [7:0]  local_addr,
    output logic [11:0] local_wdata,
    input  logic        local_ack,
    input  logic        local_error,
    input  logic [15:0] local_rdata
);

    // west request registers
    logic        west_cmd_req_q;
    logic        west_cmd_write_q;
    logic [1:0]  west_cmd_hop_q;
    logic [7:0]  west_cmd_addr_q;
    logic [15:0] west_cmd_wdata_q;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            west_cmd_req_q   <= 1'b0;
            west_cmd_write_q <= 1'b0;
            west_cmd_hop_q   <= 2'd0;
            west_cmd_addr_q  <= 8'd0;
            west_cmd_wdata_q <= 16'd0;
        end else begin
            west_cmd_req_q   <= cmd_in_req;
            west_cmd_write_q <= cmd_in_write;
            west_cmd_hop_q   <= cmd_in_hop;
            west_cmd_addr_q  <= cmd_in_addr;
            west_cmd_wdata_q <= cmd_in_wdata;
        end
    end

    // serve or forward
    logic forward;

    assign forward = west_cmd_req_q && (west_cmd_hop_q != 2'd0);

    assign local_req   = west_cmd_req_q && (west_cmd_hop_q == 2'd0);
    assign local_write = west_cmd_write_q;
    assign local_addr  = west_cmd_addr_q;
    assign local_wdata = west_cmd_wdata_q[11:0];

    // east request registers
    // Fields are zero whenever no request is forwarded, so an idle chain does not toggle downstream copies.
    logic        east_cmd_req_q;
    logic        east_cmd_write_q;
    logic [1:0]  east_cmd_hop_q;
    logic [7:0]  east_cmd_addr_q;
    logic [15:0] east_cmd_wdata_q;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            east_cmd_req_q   <= 1'b0;
            east_cmd_write_q <= 1'b0;
            east_cmd_hop_q   <= 2'd0;
            east_cmd_addr_q  <= 8'd0;
            east_cmd_wdata_q <= 16'd0;
        end else if (forward) begin
            east_cmd_req_q   <= 1'b1;
            east_cmd_write_q <= west_cmd_write_q;
            east_cmd_hop_q   <= west_cmd_hop_q - 2'd1;
            east_cmd_addr_q  <= west_cmd_addr_q;
            east_cmd_wdata_q <= west_cmd_wdata_q;
        end else begin
            east_cmd_req_q   <= 1'b0;
            east_cmd_write_q <= 1'b0;
            east_cmd_hop_q   <= 2'd0;
            east_cmd_addr_q  <= 8'd0;
            east_cmd_wdata_q <= 16'd0;
        end
    end

    assign cmd_out_req   = east_cmd_req_q;
    assign cmd_out_write = east_cmd_write_q;
    assign cmd_out_hop   = east_cmd_hop_q;
    assign cmd_out_addr  = east_cmd_addr_q;
    assign cmd_out_wdata = east_cmd_wdata_q;

    // east response registers
    logic        east_rsp_ack_q;
    logic        east_rsp_error_q;
    logic [15:0] east_rsp_rdata_q;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            east_rsp_ack_q   <= 1'b0;
            east_rsp_error_q <= 1'b0;
            east_rsp_rdata_q <= 16'd0;
        end else begin
            east_rsp_ack_q   <= rsp_in_ack;
            east_rsp_error_q <= rsp_in_error;
            east_rsp_rdata_q <= rsp_in_rdata;
        end
    end

    // west response registers
    // A forwarded response wins over the local one in the same cycle, and the local one is lost.
    logic        west_rsp_ack_q;
    logic        west_rsp_error_q;
    logic [15:0] west_rsp_rdata_q;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            west_rsp_ack_q   <= 1'b0;
            west_rsp_error_q <= 1'b0;
            west_rsp_rdata_q <= 16'd0;
        end else if (east_rsp_ack_q) begin
            west_rsp_ack_q   <= 1'b1;
            west_rsp_error_q <= east_rsp_error_q;
            west_rsp_rdata_q <= east_rsp_rdata_q;
        end else if (local_ack) begin
            west_rsp_ack_q   <= 1'b1;
            west_rsp_error_q <= local_error;
            west_rsp_rdata_q <= local_rdata;
        end else begin
            west_rsp_ack_q   <= 1'b0;
            west_rsp_error_q <= 1'b0;
            west_rsp_rdata_q <= 16'd0;
        end
    end

    assign rsp_out_ack   = west_rsp_ack_q;
    assign rsp_out_error = west_rsp_error_q;
    assign rsp_out_rdata = west_rsp_rdata_q;

endmodule
