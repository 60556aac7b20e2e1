// Cubic term |x|^2 x of one soft symbol, formed once per symbol for the regenerator.
// The first stage sums the two squares into the power and the second multiplies it by each part,
// rounding by 11 bits with ties away from zero. The input symbol leaves beside its cube.
module teq_cubic #(
    parameter int SIDE_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic signed [7:0]     in_x_i,
    input  logic signed [7:0]     in_x_q,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic signed [7:0]     out_x_i,
    output logic signed [7:0]     out_x_q,
    output logic signed [11:0]    out_c_i,
    output logic signed [11:0]    out_c_q,
    output logic [SIDE_WIDTH-1:0] out_side
);

    localparam int LATENCY = 2;

    // valid and side band
    logic [LATENCY-1:0]    valid_pipe;
    logic [SIDE_WIDTH-1:0] side_pipe [LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        side_pipe[0] <= in_side;
        for (int stage = 1; stage < LATENCY; stage++) begin
            side_pipe[stage] <= side_pipe[stage-1];
        end
    end

    assign out_valid = valid_pipe[LATENCY-1];
    assign out_side = side_pipe[LATENCY-1];

    // power
    logic signed [15:0] square_i;
    logic signed [15:0] square_q;
    logic [15:0]        power;
    logic [15:0]        power_1;
    logic signed [7:0]  x_i_1;
    logic signed [7:0]  x_q_1;

    assign square_i = in_x_i * in_x_i;
    assign square_q = in_x_q * in_x_q;
    assign power = square_i + square_q;

    always_ff @(posedge clk) begin
        power_1 <= power;
        x_i_1 <= in_x_i;
        x_q_1 <= in_x_q;
    end

    // product and rounding
    // A product is negative exactly when its part is, because the power is then at least 1, so
    // the rounding constant (half, less one for a negative product) is known ahead of the sum.
    // The rounded cube lies in -2048 to 2016 for every symbol, so no saturation is built.
    logic signed [23:0] half_i;
    logic signed [23:0] half_q;
    logic signed [23:0] product_i;
    logic signed [23:0] product_q;

    assign half_i = x_i_1[7] ? 24'sd1023 : 24'sd1024;
    assign half_q = x_q_1[7] ? 24'sd1023 : 24'sd1024;
    assign product_i = signed'({1'b0, power_1}) * x_i_1 + half_i;
    assign product_q = signed'({1'b0, power_1}) * x_q_1 + half_q;

    always_ff @(posedge clk) begin
        out_x_i <= x_i_1;
        out_x_q <= x_q_1;
        out_c_i <= 12'(product_i >>> 11);
        out_c_q <= 12'(product_q >>> 11);
    end

endmodule
