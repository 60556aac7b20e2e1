// Soft symbol from the demapper's decision. The weakest LLR of the symbol's label bits,
// shifted down by 10 and limited to 255, weights the nearest point, and the product is
// rounded by 12 bits to signed 8-bit soft I and Q.
module teq_soft_map #(
    parameter int SIDE_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [4:0][25:0]      in_llr,
    input  logic [11:0]           in_near_i,
    input  logic [11:0]           in_near_q,
    input  logic                  in_mod,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [7:0]            out_soft_i,
    output logic [7:0]            out_soft_q,
    output logic [SIDE_WIDTH-1:0] out_side
);

    localparam int LATENCY = 2;

    // side band and valid
    logic                  valid_pipe [1:LATENCY];
    logic [SIDE_WIDTH-1:0] side_pipe [1:LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe[1] <= 1'b0;
            valid_pipe[2] <= 1'b0;
        end else begin
            valid_pipe[1] <= in_valid;
            valid_pipe[2] <= valid_pipe[1];
        end
    end

    always_ff @(posedge clk) begin
        side_pipe[1] <= in_side;
        side_pipe[2] <= side_pipe[1];
    end

    assign out_valid = valid_pipe[LATENCY];
    assign out_side = side_pipe[LATENCY];

    // LLR magnitudes in units of 1024, limited to 255; bit 4 is left out for 16APSK
    logic [25:0] magnitude [5];
    logic [7:0]  level [5];
    logic [7:0]  lower_01;
    logic [7:0]  lower_23;
    logic [7:0]  lower_0123;
    logic [7:0]  weakest;

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            magnitude[k] = in_llr[k][25] ? -in_llr[k] : in_llr[k];
            level[k] = (magnitude[k][25:18] != '0) ? 8'd255 : magnitude[k][17:10];
        end
        if (!in_mod) begin
            level[4] = 8'd255;
        end
        lower_01 = (level[1] < level[0]) ? level[1] : level[0];
        lower_23 = (level[3] < level[2]) ? level[3] : level[2];
        lower_0123 = (lower_23 < lower_01) ? lower_23 : lower_01;
        weakest = (level[4] < lower_0123) ? level[4] : lower_0123;
    end

    logic [7:0]         weight;
    logic signed [11:0] near_i;
    logic signed [11:0] near_q;

    always_ff @(posedge clk) begin
        weight <= weakest;
        near_i <= in_near_i;
        near_q <= in_near_q;
    end

    // Weighted point, rounded to nearest with ties away from zero. The product is at most
    // 2048 * 255 in magnitude, so the rounded value always fits 8 bits and needs no limit.
    logic signed [19:0] product_i;
    logic signed [19:0] product_q;

    always_comb begin
        product_i = near_i * $signed({1'b0, weight});
        product_q = near_q * $signed({1'b0, weight});
    end

    // Half is 2048 for a positive product and 2047 for a negative one.
    always_ff @(posedge clk) begin
        out_soft_i <= 8'((product_i + {8'd0, !product_i[19], {11{product_i[19]}}}) >> 12);
        out_soft_q <= 8'((product_q + {8'd0, !product_q[19], {11{product_q[19]}}}) >> 12);
    end

endmodule
