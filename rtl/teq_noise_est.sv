// Noise reciprocal of a block from the decision errors of pass 1. The squared errors of
// both lanes are summed over the block, and when its last pair has passed a restoring
// divider forms count * 2^29 / sum, one quotient bit per cycle, limited to 16383. The
// result is held in the register of the block's parity until the next block of that
// parity is done, so the scaler of the block in pass 2 can still read it.
module teq_noise_est (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [24:0]      in_error0,
    input  logic [24:0]      in_error1,
    input  logic             in_first,
    input  logic             in_last,
    input  logic             in_parity,
    input  logic [8:0]       in_count,
    output logic [1:0][13:0] recip,
    output logic             out_done,
    output logic [13:0]      stat_recip,
    output logic             stat_saturated
);

    localparam logic [13:0] RECIP_MAX = 14'd16383;
    localparam logic [3:0] LAST_STEP = 4'd14;

    // pair sum
    logic        pair_valid;
    logic        pair_first;
    logic        pair_last;
    logic        pair_parity;
    logic [8:0]  pair_count;
    logic [25:0] pair_error;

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
        pair_error <= {1'b0, in_error0} + {1'b0, in_error1};
    end

    // Block sum, at most 512 errors below 2^25. The count and parity are kept from the
    // first pair, and closing marks the cycle in which the sum is complete.
    logic [33:0] total;
    logic        block_clk;
    logic [8:0]  block_count;
    logic        block_parity;
    logic        closing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
        end else begin
            closing <= pair_valid && pair_last;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            total <= (pair_first ? 34'd0 : total) + {8'd0, pair_error};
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
    // count * 2^15 since the lower 14 bits of the dividend are zero. The divider is clocked
    // only from the close of the sum to its last step.
    logic        divider_clk;
    logic        dividing;
    logic [3:0]  step;
    logic        parity;
    logic [33:0] divisor;
    logic [34:0] remainder;
    logic [12:0] quotient;
    logic [34:0] trial;
    logic        fits;
    logic        finish;
    logic [13:0] result;

    always_comb begin
        trial = (step == 4'd0) ? remainder : {remainder[33:0], 1'b0};
        fits = trial >= {1'b0, divisor};
        finish = dividing && (step == LAST_STEP || (step == 4'd0 && fits));
        result = (step == 4'd0) ? RECIP_MAX : {quotient, fits};
    end

    teq_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (closing || dividing),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    always_ff @(posedge divider_clk or negedge rst_n) begin
        if (!rst_n) begin
            dividing <= 1'b0;
            step <= 4'd0;
        end else if (closing) begin
            dividing <= 1'b1;
            step <= 4'd0;
        end else begin
            dividing <= !finish;
            step <= step + 4'd1;
        end
    end

    always_ff @(posedge divider_clk) begin
        if (closing) begin
            parity <= block_parity;
            divisor <= total;
            remainder <= {11'd0, block_count, 15'd0};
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

    // reciprocals and status
    logic recip_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_done <= 1'b0;
            stat_saturated <= 1'b0;
        end else begin
            out_done <= finish;
            stat_saturated <= finish && step == 4'd0;
        end
    end

    teq_clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
    );

    always_ff @(posedge recip_clk or negedge rst_n) begin
        if (!rst_n) begin
            recip <= '0;
            stat_recip <= '0;
        end else begin
            recip[parity] <= result;
            stat_recip <= result;
        end
    end

    // One divider serves every block, because blocks close at least 256 cycles apart.
    // The check is written with case equality so that it stays quiet before reset.
    assert property (@(posedge clk) !(closing === 1'b1 && dividing === 1'b1))
    else $error("teq_noise_est: a block closed while the previous division ran");

endmodule
