// Noise reciprocal of a block from the decision errors of pass 1. The squared errors of
// every lane are summed over the block, and when its last pair has passed a restoring
// divider forms n * 2^28 / sum, with n the block's symbol count, one quotient bit per
// cycle, limited to 16383. A block that closes while the previous division runs waits for
// it. The result waits in a register of the block's parity and moves to the scaler's
// register of that parity when the block's first pair enters the pass-2 demapper.
module teq_noise_est #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   in_valid,
    input  logic [LANES-1:0][24:0] in_error,
    input  logic                   in_first,
    input  logic                   in_last,
    input  logic                   in_parity,
    input  logic [8:0]             in_count,
    input  logic                   apply_valid,
    input  logic                   apply_first,
    input  logic                   apply_parity,
    output logic [1:0][13:0]       recip,
    output logic                   out_done,
    output logic [13:0]            stat_recip,
    output logic                   stat_saturated
);

    localparam logic [13:0] RECIP_MAX = 14'd16383;
    localparam logic [3:0] LAST_STEP = 4'd14;

    // A pair's errors and a block's sum, at most 256 pairs of LANES errors below 2^25.
    localparam int PAIR_WIDTH = 25 + $clog2(LANES);
    localparam int TOTAL_WIDTH = PAIR_WIDTH + 8;

    // pair sum
    logic                  pair_valid;
    logic                  pair_first;
    logic                  pair_last;
    logic                  pair_parity;
    logic [8:0]            pair_count;
    logic [PAIR_WIDTH-1:0] pair_error;
    logic [PAIR_WIDTH-1:0] lane_sum;

    always_comb begin
        lane_sum = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_sum = lane_sum + PAIR_WIDTH'(in_error[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        pair_first <= in_first;
        pair_last <= in_last;
        pair_parity <= in_parity;
        pair_count <= in_count;
        pair_error <= lane_sum;
    end

    // Block sum. The count and parity are kept from the first pair, and closing marks the
    // cycle in which the sum is complete.
    logic [TOTAL_WIDTH-1:0] total;
    logic                   block_clk;
    logic [8:0]             block_count;
    logic                   block_parity;
    logic                   closing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
        end else begin
            closing <= pair_valid && pair_last;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            total <= (pair_first ? '0 : total) + TOTAL_WIDTH'(pair_error);
        end
    end

    teq_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (pair_valid && pair_first),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
        block_count <= pair_count;
        block_parity <= pair_parity;
    end

    // Restoring division. Step 0 checks whether the quotient reaches 2^14, which is also
    // the case for a zero sum. Steps 1 to 14 give quotient bits 13 down to 0, starting from
    // n * 2^14 since the lower 14 bits of the dividend are zero. At two lanes n * 2^28 is
    // count * 2^29. The divider is clocked only from the close of the sum to its last step.
    //
    // Two closes can be a single cycle apart (a full block followed by a one-pair block), so
    // a close during a division is kept as pending and divided next. The sum, count and
    // parity of the waiting block hold until pass 1 of the block after it begins, at least
    // 200 cycles later.
    logic                   divider_clk;
    logic                   dividing;
    logic                   pending;
    logic                   start;
    logic [3:0]             step;
    logic                   parity;
    logic [TOTAL_WIDTH-1:0] divisor;
    logic [TOTAL_WIDTH:0]   remainder;
    logic [12:0]            quotient;
    logic [TOTAL_WIDTH:0]   trial;
    logic                   fits;
    logic                   finish;
    logic [13:0]            result;
    logic [9:0]             block_symbols;

    assign block_symbols = 10'(block_count) * 10'(LANES);

    assign start = (closing || pending) && !dividing;

    always_comb begin
        trial = (step == 4'd0) ? remainder : {remainder[TOTAL_WIDTH-1:0], 1'b0};
        fits = trial >= {1'b0, divisor};
        finish = dividing && (step == LAST_STEP || (step == 4'd0 && fits));
        result = (step == 4'd0) ? RECIP_MAX : {quotient, fits};
    end

    teq_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (start || dividing),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    always_ff @(posedge divider_clk or negedge rst_n) begin
        if (!rst_n) begin
            dividing <= 1'b0;
            step <= 4'd0;
        end else if (start) begin
            dividing <= 1'b1;
            step <= 4'd0;
        end else begin
            dividing <= !finish;
            step <= step + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= (closing || pending) && dividing;
        end
    end

    always_ff @(posedge divider_clk) begin
        if (start) begin
            parity <= block_parity;
            divisor <= total;
            remainder <= (TOTAL_WIDTH+1)'({block_symbols, 14'd0});
            quotient <= '0;
        end else begin
            if (step != 4'd0 && fits) begin
                remainder <= trial - {1'b0, divisor};
            end else if (step != 4'd0) begin
                remainder <= trial;
            end
            quotient <= {quotient[11:0], fits};
        end
    end

    // results, status and the scaler's reciprocals
    logic [1:0][13:0] result_q;
    logic             result_clk;
    logic             apply;
    logic             recip_clk;

    assign apply = apply_valid && apply_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_done <= 1'b0;
            stat_saturated <= 1'b0;
        end else begin
            out_done <= finish;
            stat_saturated <= finish && step == 4'd0;
        end
    end

    teq_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_q <= '0;
            stat_recip <= '0;
        end else begin
            result_q[parity] <= result;
            stat_recip <= result;
        end
    end

    // A block's scaling ends before the next block of its parity reaches the demapper, so
    // each scaler register holds one block's reciprocal for the whole of its pass 2.
    teq_clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (apply),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
    );

    always_ff @(posedge recip_clk or negedge rst_n) begin
        if (!rst_n) begin
            recip <= '0;
        end else begin
            recip[apply_parity] <= result_q[apply_parity];
        end
    end

    // Closes are at least 257 cycles apart over three blocks, so one close waits at most,
    // and a block's division ends before its first pair reaches the demapper. The checks use
    // case equality so that they stay quiet before reset.
    assert property (@(posedge clk) !(closing === 1'b1 && pending === 1'b1))
    else $error("teq_noise_est: a block closed while another waited for the divider");

    assert property (@(posedge clk) !(apply === 1'b1
                                      && ((dividing === 1'b1 && parity === apply_parity)
                                          || (pending === 1'b1 && block_parity === apply_parity))))
    else $error("teq_noise_est: a block reached the demapper before its division ended");

endmodule
