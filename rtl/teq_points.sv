// Point tables of the two live slots, the folded-frame coordinates that the demappers
// compare against. A slot_load pulse queues its slot, and one shared multiplier then forms
// the slot's seven rounded products of a radius and a cosine or sine, one per cycle, while a
// small squarer forms r2 squared. A load of the slot being computed starts it over, and the
// slot that has waited longer goes first, so each slot is valid 16 cycles after its last load.
// The sequencer's step, the multiplier stage and the tables are clocked only while a slot is
// being computed.
module teq_points (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [1:0]       slot_load,
    input  logic [1:0][10:0] slot_radius1,
    input  logic [1:0][10:0] slot_radius2,
    input  logic [1:0][10:0] slot_radius3,
    output logic [1:0][10:0] a45,
    output logic [1:0][10:0] b_c15,
    output logic [1:0][10:0] b_s15,
    output logic [1:0][10:0] b_c45,
    output logic [1:0][10:0] c_r,
    output logic [1:0][10:0] c_c22,
    output logic [1:0][10:0] c_s22,
    output logic [1:0][10:0] c_c45,
    output logic [1:0][21:0] r2_squared
);

    localparam logic [2:0] LAST_STEP = 3'd6;

    // cosines and sines with 12 fraction bits
    localparam logic [11:0] COS45 = 12'd2896;
    localparam logic [11:0] COS15 = 12'd3956;
    localparam logic [11:0] SIN15 = 12'd1060;
    localparam logic [11:0] COS22 = 12'd3784;
    localparam logic [11:0] SIN22 = 12'd1567;

    // sequencer
    logic [1:0] pending;
    logic       older;
    logic       busy;
    logic       slot;
    logic [2:0] step;
    logic       issue;
    logic       issue_slot;
    logic [2:0] issue_step;

    always_comb begin
        issue = busy || pending != 2'b00;
        if (busy) begin
            issue_slot = slot;
        end else if (pending == 2'b11) begin
            issue_slot = older;
        end else begin
            issue_slot = pending[1];
        end
        issue_step = busy ? step : 3'd0;
    end

    // older names the slot that has waited longer when both are pending, slot 0 on a tie.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'b00;
            older <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (slot_load[s]) begin
                    pending[s] <= 1'b1;
                end else if (!busy && issue && issue_slot == 1'(s)) begin
                    pending[s] <= 1'b0;
                end
            end
            if (slot_load == 2'b01) begin
                older <= 1'b1;
            end else if (slot_load != 2'b00) begin
                older <= 1'b0;
            end
        end
    end

    // The step counter and the multiplier stage below are clocked only while a step issues.
    logic issue_clk;

    teq_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            slot <= 1'b0;
            step <= 3'd0;
        end else begin
            busy <= issue_step != LAST_STEP && !slot_load[issue_slot];
            slot <= issue_slot;
            step <= issue_step + 3'd1;
        end
    end

    // operands
    logic [10:0] radius;
    logic [11:0] factor;

    always_comb begin
        case (issue_step)
            3'd0: radius = slot_radius1[issue_slot];
            3'd1, 3'd2, 3'd3: radius = slot_radius2[issue_slot];
            default: radius = slot_radius3[issue_slot];
        endcase
        case (issue_step)
            3'd0: factor = COS45;
            3'd1: factor = COS15;
            3'd2: factor = SIN15;
            3'd3: factor = COS45;
            3'd4: factor = COS22;
            3'd5: factor = SIN22;
            default: factor = COS45;
        endcase
    end

    // half-word products
    // The stage holds the last step's products between computations. The tables take it only
    // under product_valid, so nothing reads the held values.
    logic        product_valid;
    logic        product_slot;
    logic [2:0]  product_step;
    logic [16:0] product_high;
    logic [16:0] product_low;
    logic [9:0]  square_high;
    logic [10:0] square_cross;
    logic [11:0] square_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= issue;
        end
    end

    always_ff @(posedge issue_clk) begin
        product_slot <= issue_slot;
        product_step <= issue_step;
        product_high <= radius * factor[11:6];
        product_low <= radius * factor[5:0];
        square_high <= slot_radius2[issue_slot][10:6] * slot_radius2[issue_slot][10:6];
        square_cross <= slot_radius2[issue_slot][10:6] * slot_radius2[issue_slot][5:0];
        square_low <= slot_radius2[issue_slot][5:0] * slot_radius2[issue_slot][5:0];
    end

    // rounded products, r2 squared and r3 with the first step
    logic [10:0] rounded;
    logic [21:0] square;

    always_comb begin
        rounded = 11'(({product_high, 6'd0} + {6'd0, product_low} + 23'd2048) >> 12);
        square = {square_high, 12'd0} + {4'd0, square_cross, 7'd0} + {10'd0, square_low};
    end

    // tables
    logic table_clk;

    teq_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            a45 <= '0;
            b_c15 <= '0;
            b_s15 <= '0;
            b_c45 <= '0;
            c_r <= '0;
            c_c22 <= '0;
            c_s22 <= '0;
            c_c45 <= '0;
            r2_squared <= '0;
        end else begin
            case (product_step)
                3'd0: begin
                    a45[product_slot] <= rounded;
                    r2_squared[product_slot] <= square;
                    c_r[product_slot] <= slot_radius3[product_slot];
                end
                3'd1: b_c15[product_slot] <= rounded;
                3'd2: b_s15[product_slot] <= rounded;
                3'd3: b_c45[product_slot] <= rounded;
                3'd4: c_c22[product_slot] <= rounded;
                3'd5: c_s22[product_slot] <= rounded;
                default: c_c45[product_slot] <= rounded;
            endcase
        end
    end

endmodule
