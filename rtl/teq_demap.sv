// Max-log demapper for one 16APSK or 32APSK symbol per cycle. The sample is folded into
// the first octant, where a sector test on each ring and a ring test against the middle
// radius pick four candidate points from the slot's point table. The squared distances to
// them give the nearest point and, for every label bit, the closest candidate with a one
// minus the closest candidate with a zero.
module teq_demap #(
    parameter int SIDE_WIDTH = 8,
    parameter bit NEAREST = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [11:0]           in_i,
    input  logic [11:0]           in_q,
    input  logic                  in_tag,
    input  logic [SIDE_WIDTH-1:0] in_side,
    input  logic [1:0]            slot_mod,
    input  logic [1:0][10:0]      a45,
    input  logic [1:0][10:0]      b_c15,
    input  logic [1:0][10:0]      b_s15,
    input  logic [1:0][10:0]      b_c45,
    input  logic [1:0][10:0]      c_r,
    input  logic [1:0][10:0]      c_c22,
    input  logic [1:0][10:0]      c_s22,
    input  logic [1:0][10:0]      c_c45,
    input  logic [1:0][21:0]      r2_squared,
    output logic                  out_valid,
    output logic [4:0][25:0]      out_llr,
    output logic [11:0]           out_near_i,
    output logic [11:0]           out_near_q,
    output logic [24:0]           out_error,
    output logic                  out_mod,
    output logic                  out_tag,
    output logic [SIDE_WIDTH-1:0] out_side
);

    localparam int LATENCY = 20;
    localparam int STAGES = 11;
    localparam int DELAY = LATENCY - STAGES;

    // tan(15) and tan(22.5) with 12 fraction bits
    localparam logic [10:0] TAN15 = 11'd1098;
    localparam logic [10:0] TAN22 = 11'd1697;

    localparam logic [25:0] LLR_MAX = 26'h1FFFFFF;
    localparam logic [25:0] LLR_MIN = 26'h2000001;

    // candidate points of the folded frame
    localparam logic [2:0] A_PLUS45 = 3'd0;
    localparam logic [2:0] A_MINUS45 = 3'd1;
    localparam logic [2:0] B_MINUS15 = 3'd2;
    localparam logic [2:0] B_PLUS15 = 3'd3;
    localparam logic [2:0] B_PLUS45 = 3'd4;
    localparam logic [2:0] C_ZERO = 3'd5;
    localparam logic [2:0] C_PLUS22 = 3'd6;
    localparam logic [2:0] C_PLUS45 = 3'd7;

    // Labels by ring, indexed by the unfolded angle divided by the ring's step.
    // Ring A sits at 6 + 12k, ring B at 2 + 4k and ring C at 3k, in 7.5-degree units.
    localparam logic [3:0] LABEL_A16 [4] = '{4'd12, 4'd14, 4'd15, 4'd13};
    localparam logic [3:0] LABEL_B16 [12] = '{
        4'd4, 4'd0, 4'd8, 4'd10, 4'd2, 4'd6, 4'd7, 4'd3, 4'd11, 4'd9, 4'd1, 4'd5
    };
    localparam logic [4:0] LABEL_A32 [4] = '{5'd17, 5'd21, 5'd23, 5'd19};
    localparam logic [4:0] LABEL_B32 [12] = '{
        5'd16, 5'd0, 5'd1, 5'd5, 5'd4, 5'd20, 5'd22, 5'd6, 5'd7, 5'd3, 5'd2, 5'd18
    };
    localparam logic [4:0] LABEL_C32 [16] = '{
        5'd24, 5'd8, 5'd25, 5'd9, 5'd13, 5'd29, 5'd12, 5'd28,
        5'd30, 5'd14, 5'd31, 5'd15, 5'd11, 5'd27, 5'd10, 5'd26
    };

    // Inner rings A and B, or rings B and C above the middle radius, two points of each.
    function automatic logic [2:0] candidate(
        input logic [1:0] index,
        input logic       upper,
        input logic       low_b,
        input logic       low_c
    );
        if (!upper && !index[1]) begin
            candidate = index[0] ? A_MINUS45 : A_PLUS45;
        end else if (upper && index[1]) begin
            if (index[0]) begin
                candidate = low_c ? C_PLUS22 : C_PLUS45;
            end else begin
                candidate = low_c ? C_ZERO : C_PLUS22;
            end
        end else if (index[0]) begin
            candidate = low_b ? B_PLUS15 : B_PLUS45;
        end else begin
            candidate = low_b ? B_MINUS15 : B_PLUS15;
        end
    endfunction

    // Label of a candidate, left-aligned so that label bit k is always bit 4 - k.
    function automatic logic [4:0] label(
        input logic [2:0] name,
        input logic       mod32,
        input logic       swap,
        input logic       negative_i,
        input logic       negative_q
    );
        logic signed [6:0] angle;
        logic [5:0] step;
        case (name)
            A_PLUS45: angle = 7'sd6;
            A_MINUS45: angle = -7'sd6;
            B_MINUS15: angle = -7'sd2;
            B_PLUS15: angle = 7'sd2;
            B_PLUS45: angle = 7'sd6;
            C_ZERO: angle = 7'sd0;
            C_PLUS22: angle = 7'sd3;
            default: angle = 7'sd6;
        endcase
        if (swap) begin
            angle = 7'sd12 - angle;
        end
        if (negative_i) begin
            angle = 7'sd24 - angle;
        end
        if (negative_q) begin
            angle = -angle;
        end
        if (angle < 0) begin
            angle = angle + 7'sd48;
        end
        step = angle[5:0];
        if (name <= A_MINUS45) begin
            label = mod32 ? LABEL_A32[2'(step / 12)] : {LABEL_A16[2'(step / 12)], 1'b0};
        end else if (name <= B_PLUS45) begin
            label = mod32 ? LABEL_B32[4'(step / 4)] : {LABEL_B16[4'(step / 4)], 1'b0};
        end else begin
            label = LABEL_C32[4'(step / 3)];
        end
    endfunction

    // One-hot index of the smallest distance in a set, ties to the lowest index.
    function automatic logic [3:0] closest(input logic [3:0] members, input logic [3:0][3:0] prefer);
        for (int j = 0; j < 4; j++) begin
            closest[j] = members[j];
            for (int m = 0; m < 4; m++) begin
                if (m != j && members[m] && !prefer[j][m]) begin
                    closest[j] = 1'b0;
                end
            end
        end
    endfunction

    // side band, tag and valid
    logic                  valid_pipe [1:LATENCY];
    logic                  tag_pipe [1:LATENCY];
    logic [SIDE_WIDTH-1:0] side_pipe [1:LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= LATENCY; k++) begin
                valid_pipe[k] <= 1'b0;
            end
        end else begin
            valid_pipe[1] <= in_valid;
            for (int k = 2; k <= LATENCY; k++) begin
                valid_pipe[k] <= valid_pipe[k - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        tag_pipe[1] <= in_tag;
        side_pipe[1] <= in_side;
        for (int k = 2; k <= LATENCY; k++) begin
            tag_pipe[k] <= tag_pipe[k - 1];
            side_pipe[k] <= side_pipe[k - 1];
        end
    end

    assign out_valid = valid_pipe[LATENCY];
    assign out_tag = tag_pipe[LATENCY];
    assign out_side = side_pipe[LATENCY];

    // The sample waits at the input, where it is narrowest, for the cycles that the
    // arithmetic below does not need.
    logic [11:0] delay_i [1:DELAY];
    logic [11:0] delay_q [1:DELAY];

    always_ff @(posedge clk) begin
        delay_i[1] <= in_i;
        delay_q[1] <= in_q;
        for (int k = 2; k <= DELAY; k++) begin
            delay_i[k] <= delay_i[k - 1];
            delay_q[k] <= delay_q[k - 1];
        end
    end

    // Stage registers are named s1_ to s11_ after the arithmetic stage that writes them.
    // The tag of the symbol in stage n is tag_pipe[DELAY + n].

    // magnitudes
    logic [11:0] s1_mag_i;
    logic [11:0] s1_mag_q;
    logic        s1_negative_i;
    logic        s1_negative_q;

    always_ff @(posedge clk) begin
        s1_mag_i <= delay_i[DELAY][11] ? -delay_i[DELAY] : delay_i[DELAY];
        s1_mag_q <= delay_q[DELAY][11] ? -delay_q[DELAY] : delay_q[DELAY];
        s1_negative_i <= delay_i[DELAY][11];
        s1_negative_q <= delay_q[DELAY][11];
    end

    // fold into the first octant
    logic [11:0] s2_u;
    logic [11:0] s2_v;
    logic        s2_swap;
    logic        s2_negative_i;
    logic        s2_negative_q;

    always_ff @(posedge clk) begin
        s2_swap <= s1_mag_q > s1_mag_i;
        s2_u <= (s1_mag_q > s1_mag_i) ? s1_mag_q : s1_mag_i;
        s2_v <= (s1_mag_q > s1_mag_i) ? s1_mag_i : s1_mag_q;
        s2_negative_i <= s1_negative_i;
        s2_negative_q <= s1_negative_q;
    end

    // sector products and half-word products of u*u and v*v
    logic [21:0] s3_sector_b;
    logic [21:0] s3_sector_c;
    logic [11:0] s3_u_high;
    logic [11:0] s3_u_cross;
    logic [11:0] s3_u_low;
    logic [11:0] s3_v_high;
    logic [11:0] s3_v_cross;
    logic [11:0] s3_v_low;
    logic [11:0] s3_u;
    logic [11:0] s3_v;
    logic [2:0]  s3_fold;

    always_ff @(posedge clk) begin
        s3_sector_b <= s2_u * TAN15;
        s3_sector_c <= s2_u * TAN22;
        s3_u_high <= s2_u[11:6] * s2_u[11:6];
        s3_u_cross <= s2_u[11:6] * s2_u[5:0];
        s3_u_low <= s2_u[5:0] * s2_u[5:0];
        s3_v_high <= s2_v[11:6] * s2_v[11:6];
        s3_v_cross <= s2_v[11:6] * s2_v[5:0];
        s3_v_low <= s2_v[5:0] * s2_v[5:0];
        s3_u <= s2_u;
        s3_v <= s2_v;
        s3_fold <= {s2_swap, s2_negative_i, s2_negative_q};
    end

    // sector tests and squares
    logic        s4_low_b;
    logic        s4_low_c;
    logic [23:0] s4_u_square;
    logic [23:0] s4_v_square;
    logic [11:0] s4_u;
    logic [11:0] s4_v;
    logic [2:0]  s4_fold;

    always_ff @(posedge clk) begin
        s4_low_b <= {s3_v, 12'd0} < {2'd0, s3_sector_b};
        s4_low_c <= {s3_v, 12'd0} < {2'd0, s3_sector_c};
        s4_u_square <= {s3_u_high, 12'd0} + {5'd0, s3_u_cross, 7'd0} + {12'd0, s3_u_low};
        s4_v_square <= {s3_v_high, 12'd0} + {5'd0, s3_v_cross, 7'd0} + {12'd0, s3_v_low};
        s4_u <= s3_u;
        s4_v <= s3_v;
        s4_fold <= s3_fold;
    end

    // power, at most 2 * 2048^2
    logic [23:0] s5_power;
    logic [11:0] s5_u;
    logic [11:0] s5_v;
    logic [2:0]  s5_fold;
    logic [1:0]  s5_sector;

    always_ff @(posedge clk) begin
        s5_power <= s4_u_square + s4_v_square;
        s5_u <= s4_u;
        s5_v <= s4_v;
        s5_fold <= s4_fold;
        s5_sector <= {s4_low_b, s4_low_c};
    end

    // ring test, 32APSK only
    logic        s6_upper;
    logic        s6_mod32;
    logic [11:0] s6_u;
    logic [11:0] s6_v;
    logic [2:0]  s6_fold;
    logic [1:0]  s6_sector;

    always_ff @(posedge clk) begin
        s6_mod32 <= slot_mod[tag_pipe[DELAY + 5]];
        s6_upper <= slot_mod[tag_pipe[DELAY + 5]] && s5_power >= {2'd0, r2_squared[tag_pipe[DELAY + 5]]};
        s6_u <= s5_u;
        s6_v <= s5_v;
        s6_fold <= s5_fold;
        s6_sector <= s5_sector;
    end

    // Point table of the symbol's slot by candidate name. Every x is positive, and y is
    // kept as a magnitude and a sign.
    localparam logic [7:0] NEGATIVE_Y = (8'd1 << A_MINUS45) | (8'd1 << B_MINUS15);

    logic [10:0] table_x [8];
    logic [10:0] table_y [8];
    logic [2:0]  s6_name [4];

    always_comb begin
        table_x[A_PLUS45] = a45[tag_pipe[DELAY + 6]];
        table_x[A_MINUS45] = a45[tag_pipe[DELAY + 6]];
        table_x[B_MINUS15] = b_c15[tag_pipe[DELAY + 6]];
        table_x[B_PLUS15] = b_c15[tag_pipe[DELAY + 6]];
        table_x[B_PLUS45] = b_c45[tag_pipe[DELAY + 6]];
        table_x[C_ZERO] = c_r[tag_pipe[DELAY + 6]];
        table_x[C_PLUS22] = c_c22[tag_pipe[DELAY + 6]];
        table_x[C_PLUS45] = c_c45[tag_pipe[DELAY + 6]];
        table_y[A_PLUS45] = a45[tag_pipe[DELAY + 6]];
        table_y[A_MINUS45] = a45[tag_pipe[DELAY + 6]];
        table_y[B_MINUS15] = b_s15[tag_pipe[DELAY + 6]];
        table_y[B_PLUS15] = b_s15[tag_pipe[DELAY + 6]];
        table_y[B_PLUS45] = b_c45[tag_pipe[DELAY + 6]];
        table_y[C_ZERO] = 11'd0;
        table_y[C_PLUS22] = c_s22[tag_pipe[DELAY + 6]];
        table_y[C_PLUS45] = c_c45[tag_pipe[DELAY + 6]];
        for (int j = 0; j < 4; j++) begin
            s6_name[j] = candidate(2'(j), s6_upper, s6_sector[1], s6_sector[0]);
        end
    end

    // offsets to the candidates
    logic signed [12:0] s7_offset_x [4];
    logic signed [12:0] s7_offset_y [4];
    logic [2:0]         s7_fold;
    logic [2:0]         s7_choice;
    logic               s7_mod32;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            s7_offset_x[j] <= {1'b0, s6_u} - {2'd0, table_x[s6_name[j]]};
            if (NEGATIVE_Y[s6_name[j]]) begin
                s7_offset_y[j] <= {1'b0, s6_v} + {2'd0, table_y[s6_name[j]]};
            end else begin
                s7_offset_y[j] <= {1'b0, s6_v} - {2'd0, table_y[s6_name[j]]};
            end
        end
        s7_fold <= s6_fold;
        s7_choice <= {s6_upper, s6_sector};
        s7_mod32 <= s6_mod32;
    end

    // Half-word products of the offset squares. The offsets stay signed, so the upper
    // half is signed and the cross product may be negative, but every square is positive.
    logic signed [6:0]  top [8];
    logic [5:0]         bottom [8];
    logic [11:0]        s8_high [8];
    logic signed [12:0] s8_cross [8];
    logic [11:0]        s8_low [8];
    logic [2:0]         s8_fold;
    logic [2:0]         s8_choice;
    logic               s8_mod32;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            top[2 * j] = s7_offset_x[j][12:6];
            top[2 * j + 1] = s7_offset_y[j][12:6];
            bottom[2 * j] = s7_offset_x[j][5:0];
            bottom[2 * j + 1] = s7_offset_y[j][5:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 8; n++) begin
            s8_high[n] <= top[n] * top[n];
            s8_cross[n] <= top[n] * $signed({1'b0, bottom[n]});
            s8_low[n] <= bottom[n] * bottom[n];
        end
        s8_fold <= s7_fold;
        s8_choice <= s7_choice;
        s8_mod32 <= s7_mod32;
    end

    // squared distances
    logic [24:0] s9_distance [4];
    logic [2:0]  s9_fold;
    logic [2:0]  s9_choice;
    logic        s9_mod32;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            s9_distance[j] <= {1'b0, s8_high[2 * j], 12'd0}
                + {{5{s8_cross[2 * j][12]}}, s8_cross[2 * j], 7'd0}
                + {13'd0, s8_low[2 * j]}
                + {1'b0, s8_high[2 * j + 1], 12'd0}
                + {{5{s8_cross[2 * j + 1][12]}}, s8_cross[2 * j + 1], 7'd0}
                + {13'd0, s8_low[2 * j + 1]};
        end
        s9_fold <= s8_fold;
        s9_choice <= s8_choice;
        s9_mod32 <= s8_mod32;
    end

    // Distance order and labels. prefer[j][m] is set when candidate j wins against m,
    // which is the lower index on equal distances.
    logic [3:0][3:0] prefer;
    logic [4:0]      code [4];
    logic [2:0]      name_of [4];
    logic [3:0]      nearest;
    logic [2:0]      nearest_name;

    always_comb begin
        prefer = '0;
        for (int j = 0; j < 4; j++) begin
            for (int m = j + 1; m < 4; m++) begin
                prefer[j][m] = s9_distance[j] <= s9_distance[m];
                prefer[m][j] = !(s9_distance[j] <= s9_distance[m]);
            end
        end
        for (int j = 0; j < 4; j++) begin
            name_of[j] = candidate(2'(j), s9_choice[2], s9_choice[1], s9_choice[0]);
            code[j] = label(name_of[j], s9_mod32, s9_fold[2], s9_fold[1], s9_fold[0]);
        end
        nearest = closest(4'b1111, prefer);
        nearest_name = '0;
        for (int j = 0; j < 4; j++) begin
            nearest_name = nearest_name | (name_of[j] & {3{nearest[j]}});
        end
    end

    // closest candidate with a one and with a zero in each label bit
    logic [3:0]  s10_one [5];
    logic [3:0]  s10_zero [5];
    logic [24:0] s10_distance [4];
    logic [2:0]  s10_fold;
    logic        s10_mod32;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 5; k++) begin
            logic [3:0] ones;
            for (int j = 0; j < 4; j++) begin
                ones[j] = code[j][4 - k];
            end
            s10_one[k] <= closest(ones, prefer);
            s10_zero[k] <= closest(~ones, prefer);
        end
        s10_distance <= s9_distance;
        s10_fold <= s9_fold;
        s10_mod32 <= s9_mod32;
    end

    // LLRs
    logic [24:0] best_one [5];
    logic [24:0] best_zero [5];

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            best_one[k] = '0;
            best_zero[k] = '0;
            for (int j = 0; j < 4; j++) begin
                best_one[k] = best_one[k] | (s10_distance[j] & {25{s10_one[k][j]}});
                best_zero[k] = best_zero[k] | (s10_distance[j] & {25{s10_zero[k][j]}});
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 5; k++) begin
            if (k == 4 && !s10_mod32) begin
                out_llr[k] <= '0;
            end else if (s10_one[k] == '0) begin
                out_llr[k] <= LLR_MAX;
            end else if (s10_zero[k] == '0) begin
                out_llr[k] <= LLR_MIN;
            end else begin
                out_llr[k] <= {1'b0, best_one[k]} - {1'b0, best_zero[k]};
            end
        end
        out_mod <= s10_mod32;
    end

    // nearest point in the sample frame and its squared distance
    if (NEAREST) begin : g_nearest
        logic [3:0] s10_nearest;
        logic [2:0] s10_nearest_name;

        always_ff @(posedge clk) begin
            s10_nearest <= nearest;
            s10_nearest_name <= nearest_name;
        end

        logic [10:0] x_magnitude;
        logic [10:0] y_magnitude;
        logic        y_negative;
        logic [10:0] i_magnitude;
        logic [10:0] q_magnitude;
        logic        i_negative;
        logic        q_negative;
        logic [24:0] nearest_distance;

        // The slot's table is read again here, because it holds still while the symbol
        // is in flight. A-45 is never nearest, since A+45 wins every tie, so it shares
        // its case item.
        always_comb begin
            case (s10_nearest_name)
                A_PLUS45, A_MINUS45: x_magnitude = a45[tag_pipe[DELAY + 10]];
                B_MINUS15, B_PLUS15: x_magnitude = b_c15[tag_pipe[DELAY + 10]];
                B_PLUS45: x_magnitude = b_c45[tag_pipe[DELAY + 10]];
                C_ZERO: x_magnitude = c_r[tag_pipe[DELAY + 10]];
                C_PLUS22: x_magnitude = c_c22[tag_pipe[DELAY + 10]];
                default: x_magnitude = c_c45[tag_pipe[DELAY + 10]];
            endcase
            case (s10_nearest_name)
                A_PLUS45, A_MINUS45: y_magnitude = a45[tag_pipe[DELAY + 10]];
                B_MINUS15, B_PLUS15: y_magnitude = b_s15[tag_pipe[DELAY + 10]];
                B_PLUS45: y_magnitude = b_c45[tag_pipe[DELAY + 10]];
                C_ZERO: y_magnitude = 11'd0;
                C_PLUS22: y_magnitude = c_s22[tag_pipe[DELAY + 10]];
                default: y_magnitude = c_c45[tag_pipe[DELAY + 10]];
            endcase
            y_negative = NEGATIVE_Y[s10_nearest_name];
            i_magnitude = s10_fold[2] ? y_magnitude : x_magnitude;
            q_magnitude = s10_fold[2] ? x_magnitude : y_magnitude;
            i_negative = (s10_fold[2] && y_negative) != s10_fold[1];
            q_negative = (!s10_fold[2] && y_negative) != s10_fold[0];
            nearest_distance = '0;
            for (int j = 0; j < 4; j++) begin
                nearest_distance = nearest_distance | (s10_distance[j] & {25{s10_nearest[j]}});
            end
        end

        always_ff @(posedge clk) begin
            out_near_i <= i_negative ? -{1'b0, i_magnitude} : {1'b0, i_magnitude};
            out_near_q <= q_negative ? -{1'b0, q_magnitude} : {1'b0, q_magnitude};
            out_error <= nearest_distance;
        end
    end else begin : g_no_nearest
        assign out_near_i = '0;
        assign out_near_q = '0;
        assign out_error = '0;
    end

endmodule
