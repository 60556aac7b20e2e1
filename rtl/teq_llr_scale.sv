// LLR scaling of one lane by the noise reciprocal of its block, chosen by the block parity.
// Each LLR is rounded by 10 bits and saturated to 14, multiplied by the reciprocal, rounded by 17
// bits and saturated to 6, with both roundings ties away from zero. The first stage finds the
// saturated factor without an adder and multiplies it by both halves of the reciprocal; the
// second sums the halves with the rounding carry and the rounding half.
module teq_llr_scale #(
    parameter int SIDE_WIDTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [4:0][25:0]      in_llr,
    input  logic                  in_parity,
    input  logic [1:0][13:0]      recip,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [4:0][5:0]       out_llr,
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

    // Stage 1: saturated factor and products of reciprocal halves
    // The LLR rounded by 10 bits is its upper 16 bits plus a carry, which is set when the lower
    // 10 bits reach one half (strictly more than one half for a negative LLR). The factor is the
    // upper bits or a limit, and the carry is added in stage 2 as one more copy of the reciprocal.
    logic [13:0]        scale;
    logic signed [15:0] whole [5];
    logic               round_up [5];
    logic               above [5];
    logic               below [5];
    logic signed [13:0] factor [5];
    logic               carry [5];

    assign scale = recip[in_parity];

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            whole[k] = in_llr[k][25:10];
            round_up[k] = in_llr[k][9] & (!in_llr[k][25] | (in_llr[k][8:0] != '0));
            above[k] = whole[k] > 16'sd8191 || (whole[k] == 16'sd8191 && round_up[k]);
            below[k] = whole[k] < -16'sd8192;
            if (above[k]) begin
                factor[k] = 14'sd8191;
                carry[k] = 1'b0;
            end else if (below[k]) begin
                factor[k] = -14'sd8192;
                carry[k] = 1'b0;
            end else begin
                factor[k] = 14'(whole[k]);
                carry[k] = round_up[k];
            end
        end
    end

    logic signed [20:0] low_1 [5];
    logic signed [20:0] high_1 [5];
    logic               carry_1 [5];
    logic               negative_1 [5];
    logic [13:0]        scale_1;

    always_ff @(posedge clk) begin
        scale_1 <= scale;
        for (int k = 0; k < 5; k++) begin
            low_1[k] <= factor[k] * signed'({1'b0, scale[6:0]});
            high_1[k] <= factor[k] * signed'({1'b0, scale[13:7]});
            carry_1[k] <= carry[k];
            negative_1[k] <= factor[k][13];
        end
    end

    // Stage 2: product, rounding by 17 bits and saturation to 6
    // The rounding half is one less for a negative factor. A factor of -1 with its carry set gives
    // a zero product rounded as a negative one, which is harmless because zero rounds to 0 either
    // way. The sum takes 29 bits and the scaled value 12, because the largest product plus its
    // rounding half passes 2^27.
    logic signed [28:0] product [5];
    logic signed [11:0] scaled [5];
    logic [4:0][5:0]    saturated;

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            product[k] = 29'(low_1[k]) + (29'(high_1[k]) <<< 7) + (carry_1[k] ? 29'(scale_1) : 29'sd0)
                   + (negative_1[k] ? 29'sd65535 : 29'sd65536);
            scaled[k] = 12'(product[k] >>> 17);
            if (scaled[k] > 12'sd31) begin
                saturated[k] = 6'sd31;
            end else if (scaled[k] < -12'sd32) begin
                saturated[k] = -6'sd32;
            end else begin
                saturated[k] = 6'(scaled[k]);
            end
        end
    end

    always_ff @(posedge clk) begin
        out_llr <= saturated;
    end

endmodule
