// Block scheduler. A block opens with the first pair after the previous block closed and closes
// 256 cycles later, whatever the input pattern. Pass 1 reads the block back from the cycle after the
// close, and pass 2 starts 284 cycles after pass 1, reading each pair and then one pseudo pair that
// brings in the first symbol of the next block. Every read carries the block's set tag and parity.

module teq_sched (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // sample stream
    input  logic        sample_valid,

    // coefficient sets
    output logic        block_open,
    output logic        block_active,
    input  logic        open_tag,

    // sample writes
    output logic        write_valid,
    output logic [1:0]  write_bank,
    output logic [7:0]  write_addr,

    // pass 1
    output logic        pass1_read,
    output logic [1:0]  pass1_bank,
    output logic [7:0]  pass1_addr,
    output logic        pass1_tag,
    output logic        pass1_parity,
    output logic        pass1_first,
    output logic        pass1_last,
    output logic [1:0]  pass1_soft_bank,
    output logic [8:0]  pass1_count,

    // pass 2 soft reads, pseudo pair last
    output logic        pass2_read,
    output logic        pass2_pseudo,
    output logic        pass2_follow,
    output logic [1:0]  pass2_soft_bank,
    output logic [7:0]  pass2_addr,
    output logic        pass2_tag,
    output logic        pass2_parity,
    output logic        pass2_first,
    output logic        pass2_last,

    // pass 2 sample reads
    output logic        pass2_sample_read,
    output logic [1:0]  pass2_sample_bank,
    output logic [7:0]  pass2_sample_addr,

    // FIFO accept
    output logic        pass2_start,
    output logic        pass2_start_parity,
    output logic [8:0]  pass2_start_count,

    // clock gates
    output logic        pass1_clock_enable,
    output logic        pass2_clock_enable,

    // status
    input  logic        recip_saturated,
    output logic [15:0] stat_blocks,
    output logic        stat_saturated
);

    // Pass 2 starts this many cycles after the close, so its first soft read comes 284 cycles after
    // pass 1's first sample read.
    localparam logic [8:0] PASS2_WAIT = 9'd284;

    // Clock gates stay open this long after a pass's last read, until its pipeline has drained.
    localparam logic [5:0] PASS1_DRAIN = 6'd28;
    localparam logic [5:0] PASS2_DRAIN = 6'd37;

    localparam logic [8:0] GAP_MAX = 9'd511;

    // block window
    logic       open_q;
    logic [7:0] age_q;
    logic [8:0] fill_q;
    logic [1:0] bank_q;
    logic [1:0] soft_bank_q;
    logic       tag_q;
    logic       opening;
    logic       closing;
    logic [8:0] close_count;
    logic [1:0] next_bank;
    logic [1:0] next_soft_bank;
    logic       parity;

    assign opening        = sample_valid && !open_q;
    assign closing        = open_q && (age_q == 8'd255);
    assign close_count    = fill_q + 9'(sample_valid);
    assign next_bank      = bank_q + 2'd1;
    assign next_soft_bank = (soft_bank_q == 2'd2) ? 2'd0 : soft_bank_q + 2'd1;
    assign parity         = bank_q[0];

    // The bank counters reset to the numbers before block 0, so the first block takes banks 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q      <= 1'b0;
            age_q       <= 8'd0;
            fill_q      <= 9'd0;
            bank_q      <= 2'd3;
            soft_bank_q <= 2'd2;
            tag_q       <= 1'b0;
        end else if (opening) begin
            open_q      <= 1'b1;
            age_q       <= 8'd1;
            fill_q      <= 9'd1;
            bank_q      <= next_bank;
            soft_bank_q <= next_soft_bank;
            tag_q       <= open_tag;
        end else if (open_q) begin
            age_q  <= age_q + 8'd1;
            fill_q <= close_count;
            if (closing) begin
                open_q <= 1'b0;
            end
        end
    end

    assign block_open   = opening;
    assign block_active = open_q;

    // sample writes
    // Every valid pair is taken, either into the open block or as the first pair of a new one.
    logic       write_valid_q;
    logic [1:0] write_bank_q;
    logic [7:0] write_addr_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            write_bank_q  <= 2'd0;
            write_addr_q  <= 8'd0;
        end else begin
            write_valid_q <= sample_valid;
            write_bank_q  <= opening ? next_bank : bank_q;
            write_addr_q  <= opening ? 8'd0 : fill_q[7:0];
        end
    end

    assign write_valid = write_valid_q;
    assign write_bank  = write_bank_q;
    assign write_addr  = write_addr_q;

    // next-symbol rule
    // The gap counts cycles from the close of the last block. A block that opens within that block's
    // pair count marks it, so its pass 2 takes the new block's first symbol as the last neighbour.
    logic [8:0] gap_q;
    logic       close_clk;
    logic [8:0] last_count_q;
    logic       follows;

    assign follows = opening && (gap_q <= last_count_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_q <= GAP_MAX;
        end else if (closing) begin
            gap_q <= 9'd0;
        end else if (gap_q != GAP_MAX) begin
            gap_q <= gap_q + 9'd1;
        end
    end

    teq_clock_gate u_close_gate (
        .clk         (clk),
        .enable      (closing),
        .test_enable (scan_en),
        .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_count_q <= 9'd0;
        end else begin
            last_count_q <= close_count;
        end
    end

    // closed blocks, by parity
    // A block waits here from its close to its pass-2 start, 285 cycles, so at most two are held.
    // Each parity's half of these is clocked by gates of its own, at the close and while it waits.
    /* verilator lint_off MULTIDRIVEN */
    logic [1:0][8:0] ctx_count_q;
    logic [1:0]      ctx_tag_q;
    logic [1:0][1:0] ctx_bank_q;
    logic [1:0][1:0] ctx_soft_bank_q;
    logic [1:0][8:0] ctx_wait_q;
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]      ctx_follow_q;
    logic [1:0]      ctx_pending_q;
    logic [1:0]      fire;

    for (genvar slot = 0; slot < 2; slot++) begin : g_ctx
        logic stores;
        logic counts;
        logic store_clk;
        logic wait_clk;

        assign stores     = closing && (parity == 1'(slot));
        assign counts     = ctx_pending_q[slot] && !fire[slot];
        assign fire[slot] = ctx_pending_q[slot] && (ctx_wait_q[slot] == 9'd0);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ctx_follow_q[slot]  <= 1'b0;
                ctx_pending_q[slot] <= 1'b0;
            end else if (stores) begin
                ctx_follow_q[slot]  <= 1'b0;
                ctx_pending_q[slot] <= 1'b1;
            end else begin
                if (follows && (parity == 1'(slot))) begin
                    ctx_follow_q[slot] <= 1'b1;
                end
                if (fire[slot]) begin
                    ctx_pending_q[slot] <= 1'b0;
                end
            end
        end

        teq_clock_gate u_store_gate (
            .clk         (clk),
            .enable      (stores),
            .test_enable (scan_en),
            .gated_clk   (store_clk)
        );

        always_ff @(posedge store_clk or negedge rst_n) begin
            if (!rst_n) begin
                ctx_count_q[slot]     <= 9'd0;
                ctx_tag_q[slot]       <= 1'b0;
                ctx_bank_q[slot]      <= 2'd0;
                ctx_soft_bank_q[slot] <= 2'd0;
            end else begin
                ctx_count_q[slot]     <= close_count;
                ctx_tag_q[slot]       <= tag_q;
                ctx_bank_q[slot]      <= bank_q;
                ctx_soft_bank_q[slot] <= soft_bank_q;
            end
        end

        teq_clock_gate u_wait_gate (
            .clk         (clk),
            .enable      (stores || counts),
            .test_enable (scan_en),
            .gated_clk   (wait_clk)
        );

        always_ff @(posedge wait_clk or negedge rst_n) begin
            if (!rst_n) begin
                ctx_wait_q[slot] <= 9'd0;
            end else if (stores) begin
                ctx_wait_q[slot] <= PASS2_WAIT;
            end else begin
                ctx_wait_q[slot] <= ctx_wait_q[slot] - 9'd1;
            end
        end
    end

    // pass 1
    logic       pass1_start_q;
    logic       pass1_start_parity_q;
    logic       p1_read_q;
    logic [7:0] p1_addr_q;
    logic [8:0] p1_count_q;
    logic       p1_tag_q;
    logic       p1_parity_q;
    logic [1:0] p1_bank_q;
    logic [1:0] p1_soft_bank_q;
    logic       p1_last;

    assign p1_last = {1'b0, p1_addr_q} == (p1_count_q - 9'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass1_start_q        <= 1'b0;
            pass1_start_parity_q <= 1'b0;
        end else begin
            pass1_start_q        <= closing;
            pass1_start_parity_q <= parity;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_read_q <= 1'b0;
            p1_addr_q <= 8'd0;
        end else if (pass1_start_q) begin
            p1_read_q <= 1'b1;
            p1_addr_q <= 8'd0;
        end else if (p1_read_q) begin
            p1_addr_q <= p1_addr_q + 8'd1;
            if (p1_last) begin
                p1_read_q <= 1'b0;
            end
        end
    end

    // block context of pass 1, clocked at its start
    logic p1_clk;

    teq_clock_gate u_p1_gate (
        .clk         (clk),
        .enable      (pass1_start_q),
        .test_enable (scan_en),
        .gated_clk   (p1_clk)
    );

    always_ff @(posedge p1_clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_count_q     <= 9'd0;
            p1_tag_q       <= 1'b0;
            p1_parity_q    <= 1'b0;
            p1_bank_q      <= 2'd0;
            p1_soft_bank_q <= 2'd0;
        end else begin
            p1_count_q     <= ctx_count_q[pass1_start_parity_q];
            p1_tag_q       <= ctx_tag_q[pass1_start_parity_q];
            p1_parity_q    <= pass1_start_parity_q;
            p1_bank_q      <= ctx_bank_q[pass1_start_parity_q];
            p1_soft_bank_q <= ctx_soft_bank_q[pass1_start_parity_q];
        end
    end

    assign pass1_read      = p1_read_q;
    assign pass1_bank      = p1_bank_q;
    assign pass1_addr      = p1_addr_q;
    assign pass1_tag       = p1_tag_q;
    assign pass1_parity    = p1_parity_q;
    assign pass1_first     = p1_addr_q == 8'd0;
    assign pass1_last      = p1_last;
    assign pass1_soft_bank = p1_soft_bank_q;
    assign pass1_count     = p1_count_q;

    // pass 2
    // A block of 256 pairs whose successor opened in the cycle it closed has its pseudo pair in the
    // cycle of the successor's first read. The start wins there: that first read brings the same
    // symbol that the pseudo pair would have carried.
    logic       fire_parity;
    logic       p2_read_q;
    logic [8:0] p2_addr_q;
    logic [8:0] p2_count_q;
    logic       p2_tag_q;
    logic       p2_parity_q;
    logic [1:0] p2_bank_q;
    logic [1:0] p2_soft_bank_q;
    logic       p2_follow_q;
    logic       p2_pseudo;

    assign fire_parity = fire[1];
    assign p2_pseudo   = p2_addr_q == p2_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_read_q <= 1'b0;
            p2_addr_q <= 9'd0;
        end else if (fire != 2'b00) begin
            p2_read_q <= 1'b1;
            p2_addr_q <= 9'd0;
        end else if (p2_read_q) begin
            p2_addr_q <= p2_addr_q + 9'd1;
            if (p2_pseudo) begin
                p2_read_q <= 1'b0;
            end
        end
    end

    // block context of pass 2, clocked at its start
    logic p2_clk;

    teq_clock_gate u_p2_gate (
        .clk         (clk),
        .enable      (fire != 2'b00),
        .test_enable (scan_en),
        .gated_clk   (p2_clk)
    );

    always_ff @(posedge p2_clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_count_q     <= 9'd0;
            p2_tag_q       <= 1'b0;
            p2_parity_q    <= 1'b0;
            p2_bank_q      <= 2'd0;
            p2_soft_bank_q <= 2'd0;
            p2_follow_q    <= 1'b0;
        end else begin
            p2_count_q     <= ctx_count_q[fire_parity];
            p2_tag_q       <= ctx_tag_q[fire_parity];
            p2_parity_q    <= fire_parity;
            p2_bank_q      <= ctx_bank_q[fire_parity];
            p2_soft_bank_q <= ctx_soft_bank_q[fire_parity];
            p2_follow_q    <= ctx_follow_q[fire_parity];
        end
    end

    assign pass2_read      = p2_read_q;
    assign pass2_pseudo    = p2_pseudo;
    assign pass2_follow    = p2_follow_q;
    assign pass2_soft_bank = p2_soft_bank_q;
    assign pass2_addr      = p2_addr_q[7:0];
    assign pass2_tag       = p2_tag_q;
    assign pass2_parity    = p2_parity_q;
    assign pass2_first     = p2_addr_q == 9'd0;
    assign pass2_last      = p2_addr_q == (p2_count_q - 9'd1);

    assign pass2_start        = p2_read_q && (p2_addr_q == 9'd0);
    assign pass2_start_parity = p2_parity_q;
    assign pass2_start_count  = p2_count_q;

    // pass 2 sample reads
    // Samples are read three cycles after the soft symbols, so they reach the regenerator together
    // with the window, which waits one slot for the next symbol.
    logic [2:0]      sample_read_q;
    logic [2:0][1:0] sample_bank_q;
    logic [2:0][7:0] sample_addr_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_read_q <= 3'd0;
            sample_bank_q <= '0;
            sample_addr_q <= '0;
        end else begin
            sample_read_q <= {sample_read_q[1:0], p2_read_q && !p2_pseudo};
            sample_bank_q <= {sample_bank_q[1:0], p2_bank_q};
            sample_addr_q <= {sample_addr_q[1:0], p2_addr_q[7:0]};
        end
    end

    assign pass2_sample_read = sample_read_q[2];
    assign pass2_sample_bank = sample_bank_q[2];
    assign pass2_sample_addr = sample_addr_q[2];

    // clock gate enables
    logic [5:0] pass1_drain_q;
    logic [5:0] pass2_drain_q;
    logic       pass1_enable_q;
    logic       pass2_enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass1_drain_q  <= 6'd0;
            pass2_drain_q  <= 6'd0;
            pass1_enable_q <= 1'b0;
            pass2_enable_q <= 1'b0;
        end else begin
            if (p1_read_q) begin
                pass1_drain_q <= PASS1_DRAIN;
            end else if (pass1_drain_q != 6'd0) begin
                pass1_drain_q <= pass1_drain_q - 6'd1;
            end
            if (p2_read_q) begin
                pass2_drain_q <= PASS2_DRAIN;
            end else if (pass2_drain_q != 6'd0) begin
                pass2_drain_q <= pass2_drain_q - 6'd1;
            end
            pass1_enable_q <= p1_read_q || (pass1_drain_q != 6'd0);
            pass2_enable_q <= p2_read_q || (pass2_drain_q != 6'd0);
        end
    end

    assign pass1_clock_enable = pass1_enable_q;
    assign pass2_clock_enable = pass2_enable_q;

    // status
    logic        opened_q;
    logic        blocks_clk;
    logic [15:0] blocks_q;
    logic        saturated_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            opened_q    <= 1'b0;
            saturated_q <= 1'b0;
        end else begin
            opened_q <= opening;
            if (recip_saturated) begin
                saturated_q <= 1'b1;
            end
        end
    end

    teq_clock_gate u_blocks_gate (
        .clk         (clk),
        .enable      (opened_q),
        .test_enable (scan_en),
        .gated_clk   (blocks_clk)
    );

    always_ff @(posedge blocks_clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks_q <= 16'd0;
        end else begin
            blocks_q <= blocks_q + 16'd1;
        end
    end

    assign stat_blocks    = blocks_q;
    assign stat_saturated = saturated_q;

endmodule
