// Volterra regenerator of one lane in pass 2. It estimates the distortion on the centre symbol
// from three linear and three cubic (diagonal) terms over the window of previous, centre and next
// soft symbols, using the coefficients of the symbol's set, and subtracts the estimate from the
// buffered sample with saturation to 12 bits. Each complex product takes three real products,
// whose wider factor is split into halves that are multiplied in one stage and summed in the
// next. The sum of all six complex products is exact and is rounded once by 6 bits.
module teq_regen #(
    parameter int SIDE_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic                  in_tag,
    input  logic [2:0][7:0]       in_x_i,
    input  logic [2:0][7:0]       in_x_q,
    input  logic [2:0][11:0]      in_c_i,
    input  logic [2:0][11:0]      in_c_q,
    input  logic signed [11:0]    in_y_i,
    input  logic signed [11:0]    in_y_q,
    input  logic [1:0][2:0][11:0] slot_lin_i,
    input  logic [1:0][2:0][11:0] slot_lin_q,
    input  logic [1:0][2:0][11:0] slot_cub_i,
    input  logic [1:0][2:0][11:0] slot_cub_q,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic signed [11:0]    out_z_i,
    output logic signed [11:0]    out_z_q,
    output logic                  out_tag,
    output logic [SIDE_WIDTH-1:0] out_side
);

    localparam int LATENCY = 6;

    // valid, tag, side band and sample
    logic [LATENCY-1:0]    valid_pipe;
    logic [LATENCY-1:0]    tag_pipe;
    logic [SIDE_WIDTH-1:0] side_pipe [LATENCY];
    logic signed [11:0]    y_i_pipe [LATENCY-1];
    logic signed [11:0]    y_q_pipe [LATENCY-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_pipe <= {tag_pipe[LATENCY-2:0], in_tag};
        side_pipe[0] <= in_side;
        y_i_pipe[0] <= in_y_i;
        y_q_pipe[0] <= in_y_q;
        for (int stage = 1; stage < LATENCY; stage++) begin
            side_pipe[stage] <= side_pipe[stage-1];
        end
        for (int stage = 1; stage < LATENCY - 1; stage++) begin
            y_i_pipe[stage] <= y_i_pipe[stage-1];
            y_q_pipe[stage] <= y_q_pipe[stage-1];
        end
    end

    assign out_valid = valid_pipe[LATENCY-1];
    assign out_tag = tag_pipe[LATENCY-1];
    assign out_side = side_pipe[LATENCY-1];

    // Stage 1: coefficients of the symbol's set and the pre-sums
    // With h the coefficient and x the symbol (or its cube), the complex product is formed from
    // k1 = x_i (h_i + h_q), k2 = h_q (x_i + x_q) and k3 = h_i (x_q - x_i) as real part k1 - k2
    // and imaginary part k1 + k3.
    logic signed [7:0]  x_i [3];
    logic signed [7:0]  x_q [3];
    logic signed [11:0] c_i [3];
    logic signed [11:0] c_q [3];
    logic signed [11:0] lin_i [3];
    logic signed [11:0] lin_q [3];
    logic signed [11:0] cub_i [3];
    logic signed [11:0] cub_q [3];

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            x_i[m] = in_x_i[m];
            x_q[m] = in_x_q[m];
            c_i[m] = in_c_i[m];
            c_q[m] = in_c_q[m];
            lin_i[m] = slot_lin_i[in_tag][m];
            lin_q[m] = slot_lin_q[in_tag][m];
            cub_i[m] = slot_cub_i[in_tag][m];
            cub_q[m] = slot_cub_q[in_tag][m];
        end
    end

    logic signed [7:0]  x_i_1 [3];
    logic signed [8:0]  x_sum_1 [3];
    logic signed [8:0]  x_diff_1 [3];
    logic signed [11:0] c_i_1 [3];
    logic signed [12:0] c_sum_1 [3];
    logic signed [12:0] c_diff_1 [3];
    logic signed [11:0] lin_i_1 [3];
    logic signed [11:0] lin_q_1 [3];
    logic signed [12:0] lin_sum_1 [3];
    logic signed [11:0] cub_i_1 [3];
    logic signed [11:0] cub_q_1 [3];
    logic signed [12:0] cub_sum_1 [3];

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            x_i_1[m] <= x_i[m];
            x_sum_1[m] <= x_i[m] + x_q[m];
            x_diff_1[m] <= x_q[m] - x_i[m];
            c_i_1[m] <= c_i[m];
            c_sum_1[m] <= c_i[m] + c_q[m];
            c_diff_1[m] <= c_q[m] - c_i[m];
            lin_i_1[m] <= lin_i[m];
            lin_q_1[m] <= lin_q[m];
            lin_sum_1[m] <= lin_i[m] + lin_q[m];
            cub_i_1[m] <= cub_i[m];
            cub_q_1[m] <= cub_q[m];
            cub_sum_1[m] <= cub_i[m] + cub_q[m];
        end
    end

    // Stage 2: products of halves
    // The wider factor of each product is split into a low half without sign and a high half with
    // it: 7 and 6 bits of a 13-bit sum, 6 and 6 bits of a 12-bit coefficient.
    logic signed [7:0] lin_sum_low [3];
    logic signed [5:0] lin_sum_high [3];
    logic signed [6:0] lin_q_low [3];
    logic signed [5:0] lin_q_high [3];
    logic signed [6:0] lin_i_low [3];
    logic signed [5:0] lin_i_high [3];
    logic signed [7:0] cub_sum_low [3];
    logic signed [5:0] cub_sum_high [3];
    logic signed [7:0] c_sum_low [3];
    logic signed [5:0] c_sum_high [3];
    logic signed [7:0] c_diff_low [3];
    logic signed [5:0] c_diff_high [3];

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            lin_sum_low[m] = {1'b0, lin_sum_1[m][6:0]};
            lin_sum_high[m] = lin_sum_1[m][12:7];
            lin_q_low[m] = {1'b0, lin_q_1[m][5:0]};
            lin_q_high[m] = lin_q_1[m][11:6];
            lin_i_low[m] = {1'b0, lin_i_1[m][5:0]};
            lin_i_high[m] = lin_i_1[m][11:6];
            cub_sum_low[m] = {1'b0, cub_sum_1[m][6:0]};
            cub_sum_high[m] = cub_sum_1[m][12:7];
            c_sum_low[m] = {1'b0, c_sum_1[m][6:0]};
            c_sum_high[m] = c_sum_1[m][12:7];
            c_diff_low[m] = {1'b0, c_diff_1[m][6:0]};
            c_diff_high[m] = c_diff_1[m][12:7];
        end
    end

    logic signed [15:0] k1_lin_low_2 [3];
    logic signed [13:0] k1_lin_high_2 [3];
    logic signed [15:0] k2_lin_low_2 [3];
    logic signed [14:0] k2_lin_high_2 [3];
    logic signed [15:0] k3_lin_low_2 [3];
    logic signed [14:0] k3_lin_high_2 [3];
    logic signed [18:0] k1_cub_low_2 [3];
    logic signed [17:0] k1_cub_high_2 [3];
    logic signed [18:0] k2_cub_low_2 [3];
    logic signed [17:0] k2_cub_high_2 [3];
    logic signed [18:0] k3_cub_low_2 [3];
    logic signed [17:0] k3_cub_high_2 [3];

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            k1_lin_low_2[m] <= x_i_1[m] * lin_sum_low[m];
            k1_lin_high_2[m] <= x_i_1[m] * lin_sum_high[m];
            k2_lin_low_2[m] <= x_sum_1[m] * lin_q_low[m];
            k2_lin_high_2[m] <= x_sum_1[m] * lin_q_high[m];
            k3_lin_low_2[m] <= x_diff_1[m] * lin_i_low[m];
            k3_lin_high_2[m] <= x_diff_1[m] * lin_i_high[m];
            k1_cub_low_2[m] <= c_i_1[m] * cub_sum_low[m];
            k1_cub_high_2[m] <= c_i_1[m] * cub_sum_high[m];
            k2_cub_low_2[m] <= cub_q_1[m] * c_sum_low[m];
            k2_cub_high_2[m] <= cub_q_1[m] * c_sum_high[m];
            k3_cub_low_2[m] <= cub_i_1[m] * c_diff_low[m];
            k3_cub_high_2[m] <= cub_i_1[m] * c_diff_high[m];
        end
    end

    // Stage 3: real products summed over the window, linear and cubic apart
    // Full-scale symbols, cubes and coefficients need 22 bits for a linear sum and 26 for a cubic
    // one, and the estimate below also fits 26 bits.
    logic signed [21:0] k1_lin;
    logic signed [21:0] k2_lin;
    logic signed [21:0] k3_lin;
    logic signed [25:0] k1_cub;
    logic signed [25:0] k2_cub;
    logic signed [25:0] k3_cub;

    always_comb begin
        k1_lin = '0;
        k2_lin = '0;
        k3_lin = '0;
        k1_cub = '0;
        k2_cub = '0;
        k3_cub = '0;
        for (int m = 0; m < 3; m++) begin
            k1_lin += 22'(k1_lin_low_2[m]) + (22'(k1_lin_high_2[m]) <<< 7);
            k2_lin += 22'(k2_lin_low_2[m]) + (22'(k2_lin_high_2[m]) <<< 6);
            k3_lin += 22'(k3_lin_low_2[m]) + (22'(k3_lin_high_2[m]) <<< 6);
            k1_cub += 26'(k1_cub_low_2[m]) + (26'(k1_cub_high_2[m]) <<< 7);
            k2_cub += 26'(k2_cub_low_2[m]) + (26'(k2_cub_high_2[m]) <<< 7);
            k3_cub += 26'(k3_cub_low_2[m]) + (26'(k3_cub_high_2[m]) <<< 7);
        end
    end

    logic signed [21:0] k1_lin_3;
    logic signed [21:0] k2_lin_3;
    logic signed [21:0] k3_lin_3;
    logic signed [25:0] k1_cub_3;
    logic signed [25:0] k2_cub_3;
    logic signed [25:0] k3_cub_3;

    always_ff @(posedge clk) begin
        k1_lin_3 <= k1_lin;
        k2_lin_3 <= k2_lin;
        k3_lin_3 <= k3_lin;
        k1_cub_3 <= k1_cub;
        k2_cub_3 <= k2_cub;
        k3_cub_3 <= k3_cub;
    end

    // Stage 4: exact estimate
    logic signed [25:0] sum_i_4;
    logic signed [25:0] sum_q_4;

    always_ff @(posedge clk) begin
        sum_i_4 <= 26'(k1_lin_3) + k1_cub_3 - 26'(k2_lin_3) - k2_cub_3;
        sum_q_4 <= 26'(k1_lin_3) + k1_cub_3 + 26'(k3_lin_3) + k3_cub_3;
    end

    // Stage 5: rounding by 6 bits
    // Half is 32 for a positive sum and 31 for a negative one, for ties away from zero.
    logic signed [25:0] rounded_i;
    logic signed [25:0] rounded_q;
    logic signed [19:0] estimate_i_5;
    logic signed [19:0] estimate_q_5;

    assign rounded_i = sum_i_4 + (sum_i_4[25] ? 26'sd31 : 26'sd32);
    assign rounded_q = sum_q_4 + (sum_q_4[25] ? 26'sd31 : 26'sd32);

    always_ff @(posedge clk) begin
        estimate_i_5 <= 20'(rounded_i >>> 6);
        estimate_q_5 <= 20'(rounded_q >>> 6);
    end

    // Stage 6: cancellation with saturation
    logic signed [20:0] clean_i;
    logic signed [20:0] clean_q;

    assign clean_i = 21'(y_i_pipe[LATENCY-2]) - estimate_i_5;
    assign clean_q = 21'(y_q_pipe[LATENCY-2]) - estimate_q_5;

    always_ff @(posedge clk) begin
        if (clean_i > 21'sd2047) begin
            out_z_i <= 12'sd2047;
        end else if (clean_i < -21'sd2048) begin
            out_z_i <= -12'sd2048;
        end else begin
            out_z_i <= 12'(clean_i);
        end
        if (clean_q > 21'sd2047) begin
            out_z_q <= 12'sd2047;
        end else if (clean_q < -21'sd2048) begin
            out_z_q <= -12'sd2048;
        end else begin
            out_z_q <= 12'(clean_q);
        end
    end

endmodule
