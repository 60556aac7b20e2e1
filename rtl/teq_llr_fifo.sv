// LLR FIFO: two memories of 256 LLR words (30 bits a lane) form one 512-word FIFO, word i in bank
// i mod 2. A word waits in a staging register for the next and both are written in one cycle, each
// bank at its own address; a word left alone at the end of a block is written by itself in the
// next cycle. A read fetches the next
// one or two words from whichever banks no write takes in that cycle, each bank at its own address,
// and fills a six-word skid buffer toward the port registers. A block is accepted at its pass-2 start
// only when the words stored and reserved leave room for 256 more; otherwise all of it is dropped.
// The same test, taken in every cycle, gives the high-water level for the status.

module teq_llr_fifo #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic                scan_en,

    // block accept at pass-2 start
    input  logic                start,
    input  logic                start_parity,
    input  logic [8:0]          start_count,

    // words from pass 2
    input  logic                in_valid,
    input  logic                in_parity,
    input  logic [30*LANES-1:0] in_data,

    // skid buffer to the port registers
    output logic                out_valid,
    output logic [30*LANES-1:0] out_data,
    input  logic                out_take,

    // status
    output logic [15:0]         stat_drops,
    output logic                stat_drop_error,
    output logic                high_water
);

    localparam int         WORD = 30 * LANES;
    localparam int         QUEUE_DEPTH = 6;
    localparam logic [9:0] ACCEPT_LIMIT = 10'd256;

    // block accept
    // The claim counts every word of the accepted blocks, and the total is the claim less the words
    // fetched so far: words stored in the memories plus words that accepted blocks have still to
    // write. Counting the unwritten words keeps a stall that begins during a pass 2 from overflowing
    // the memories. Start and total are registered first, so the decision is taken in the cycle after
    // pass 2's start, on a total that a fetch leaves one cycle after its read reached the memory.
    logic        start_q;
    logic        start_parity_q;
    logic [8:0]  start_count_q;
    logic [1:0]  accept_q;
    logic [9:0]  claim_q;
    logic [9:0]  total_q;
    logic        drop_q;
    logic [15:0] drops_q;
    logic        drop_error_q;
    logic        room;
    logic        accept_now;
    logic [9:0]  read_ptr_q;

    // One comparison serves the accept decision and the high-water level.
    assign room       = total_q <= ACCEPT_LIMIT;
    assign accept_now = start_q && room;
    assign high_water = !room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q        <= 1'b0;
            start_parity_q <= 1'b0;
            start_count_q  <= 9'd0;
        end else begin
            start_q        <= start;
            start_parity_q <= start_parity;
            start_count_q  <= start_count;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_q <= 10'd0;
            drop_q  <= 1'b0;
        end else begin
            total_q <= claim_q - read_ptr_q;
            drop_q  <= start_q && !accept_now;
        end
    end

    // accept decision, clocked in the cycle after a pass-2 start
    logic accept_clk;

    teq_clock_gate u_accept_gate (
        .clk         (clk),
        .enable      (start_q),
        .test_enable (scan_en),
        .gated_clk   (accept_clk)
    );

    always_ff @(posedge accept_clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_q <= 2'b00;
            claim_q  <= 10'd0;
        end else begin
            if (accept_now) begin
                claim_q <= claim_q + 10'(start_count_q);
            end
            accept_q[start_parity_q] <= accept_now;
        end
    end

    // drop count
    logic drop_clk;

    teq_clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (drop_q),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
    );

    always_ff @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            drops_q      <= 16'd0;
            drop_error_q <= 1'b0;
        end else begin
            drops_q      <= drops_q + 16'd1;
            drop_error_q <= 1'b1;
        end
    end

    assign stat_drops      = drops_q;
    assign stat_drop_error = drop_error_q;

    // write staging
    logic [9:0]      write_ptr_q;
    logic [9:0]      written_q;
    logic            stage_valid_q;
    logic [WORD-1:0] stage_data_q;
    logic            word;
    logic            pair_write;
    logic            flush;

    assign word       = in_valid && accept_q[in_parity];
    assign pair_write = word && stage_valid_q;
    assign flush      = stage_valid_q && !word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q   <= 10'd0;
            written_q     <= 10'd0;
            stage_valid_q <= 1'b0;
        end else begin
            if (word) begin
                write_ptr_q <= write_ptr_q + 10'd1;
            end
            if (pair_write) begin
                written_q <= write_ptr_q + 10'd1;
            end else if (flush) begin
                written_q <= write_ptr_q;
            end
            stage_valid_q <= word && !stage_valid_q;
        end
    end

    logic stage_clk;

    teq_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (word && !stage_valid_q),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_data_q <= in_data;
    end

    // read fetch
    // On a continuous carrier the writes leave the banks exactly the cycles that the reads need, so
    // a fetch takes every bank that is free and every word the skid buffer has room for: a word
    // whose bank is written in that cycle waits, and the next word is fetched from the other bank
    // when it is free. The room is kept as a register, so llr_ready reaches no further than its
    // update. The pointer sums are formed ahead of the decision, which then only selects one.
    logic [9:0] read_next_q;
    logic [9:0] read_plus2;
    logic [9:0] read_plus3;
    logic [1:0] request_words_q;
    logic [1:0] dout_words_q;
    logic [1:0] capture_words_q;
    logic [2:0] request_odd_q;
    logic [2:0] room_q;
    logic       empty;
    logic       single;
    logic [1:0] write_select;
    logic       first_bank;
    logic       fetch_first;
    logic       fetch_second;
    logic [1:0] fetch_words;

    assign empty        = written_q == read_ptr_q;
    assign single       = written_q == read_next_q;
    assign first_bank   = read_ptr_q[0];
    assign fetch_first  = !empty && !write_select[first_bank] && room_q != 3'd0;
    assign fetch_second = fetch_first && !single && !write_select[!first_bank] && room_q >= 3'd2;
    assign fetch_words  = fetch_second ? 2'd2 : fetch_first ? 2'd1 : 2'd0;
    assign read_plus2   = read_ptr_q + 10'd2;
    assign read_plus3   = read_next_q + 10'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr_q      <= 10'd0;
            read_next_q     <= 10'd1;
            request_words_q <= 2'd0;
            dout_words_q    <= 2'd0;
            capture_words_q <= 2'd0;
            request_odd_q   <= 3'd0;
            room_q          <= 3'(QUEUE_DEPTH);
        end else begin
            if (fetch_words == 2'd1) begin
                read_ptr_q  <= read_next_q;
                read_next_q <= read_plus2;
            end else if (fetch_words == 2'd2) begin
                read_ptr_q  <= read_plus2;
                read_next_q <= read_plus3;
            end
            request_words_q <= fetch_words;
            dout_words_q    <= request_words_q;
            capture_words_q <= dout_words_q;
            request_odd_q   <= {request_odd_q[1:0], read_ptr_q[0]};
            room_q          <= room_q - 3'(fetch_words) + 3'(out_take);
        end
    end

    // banks
    logic [1:0]           bank_read_q;
    logic [1:0]           bank_write_q;
    logic [1:0][7:0]      bank_addr_q;
    logic [1:0][WORD-1:0] bank_din_q;
    logic [1:0][WORD-1:0] bank_dout;
    logic [1:0][WORD-1:0] capture_q;
    logic [1:0]           read_select;
    logic [1:0][7:0]      read_addr;
    logic                 stage_bank;
    logic [1:0][7:0]      write_addr;

    // The staged word is the one before the write pointer, so an odd staged word sits one
    // address below the word that joins it.
    assign stage_bank      = !write_ptr_q[0];
    assign write_select[0] = pair_write || (flush && !stage_bank);
    assign write_select[1] = pair_write || (flush && stage_bank);
    assign write_addr[0]   = write_ptr_q[8:1];
    assign write_addr[1]   = write_ptr_q[0] ? write_ptr_q[8:1] : write_ptr_q[8:1] - 8'd1;

    // The first word's bank reads at the read pointer, the other bank at the next word.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (first_bank == 1'(bank)) begin
                read_select[bank] = fetch_first;
                read_addr[bank]   = read_ptr_q[8:1];
            end else begin
                read_select[bank] = fetch_second;
                read_addr[bank]   = read_next_q[8:1];
            end
        end
    end

    always_ff @(posedge clk) begin
        bank_din_q[0] <= stage_bank ? in_data : stage_data_q;
        bank_din_q[1] <= stage_bank ? stage_data_q : in_data;
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_read_q[bank]  <= 1'b0;
                bank_write_q[bank] <= 1'b0;
                bank_addr_q[bank]  <= 8'd0;
            end else begin
                bank_read_q[bank]  <= read_select[bank];
                bank_write_q[bank] <= write_select[bank];
                if (write_select[bank]) begin
                    bank_addr_q[bank] <= write_addr[bank];
                end else if (read_select[bank]) begin
                    bank_addr_q[bank] <= read_addr[bank];
                end
            end
        end

        teq_sram #(
            .WIDTH (WORD)
        ) u_sram (
            .clk        (clk),
            .test_mode  (test_mode),
            .read       (bank_read_q[bank]),
            .write      (bank_write_q[bank]),
            .addr       (bank_addr_q[bank]),
            .write_data (bank_din_q[bank]),
            .read_data  (bank_dout[bank])
        );

        // No logic between the memory output and its capture flop: the read uses most of the period.
        always_ff @(posedge clk) begin
            capture_q[bank] <= bank_dout[bank];
        end
    end

    // skid buffer
    /* verilator lint_off MULTIDRIVEN */
    logic [QUEUE_DEPTH-1:0][WORD-1:0] queue_q;
    /* verilator lint_on MULTIDRIVEN */
    logic [2:0]                       queue_write_q;
    logic [2:0]                       queue_read_q;
    logic [3:0]                       queue_count_q;
    logic [2:0]                       queue_write_next;
    logic [WORD-1:0]                  push_first;
    logic [WORD-1:0]                  push_second;
    logic [1:0]                       push_words;

    assign push_words       = capture_words_q;
    assign push_first       = request_odd_q[2] ? capture_q[1] : capture_q[0];
    assign push_second      = request_odd_q[2] ? capture_q[0] : capture_q[1];
    assign queue_write_next = (queue_write_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write_q + 3'd1;

    // one clock gate per entry
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
        logic takes_first;
        logic takes_second;
        logic entry_clk;

        assign takes_first  = (push_words != 2'd0) && (queue_write_q == 3'(entry));
        assign takes_second = (push_words == 2'd2) && (queue_write_next == 3'(entry));

        teq_clock_gate u_gate (
            .clk         (clk),
            .enable      (takes_first || takes_second),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            queue_q[entry] <= takes_second ? push_second : push_first;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_q <= 3'd0;
            queue_read_q  <= 3'd0;
            queue_count_q <= 4'd0;
        end else begin
            if (push_words == 2'd1) begin
                queue_write_q <= queue_write_next;
            end else if (push_words == 2'd2) begin
                queue_write_q <= (queue_write_next == 3'(QUEUE_DEPTH - 1)) ? 3'd0
                                 : queue_write_next + 3'd1;
            end
            if (out_take) begin
                queue_read_q <= (queue_read_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read_q + 3'd1;
            end
            queue_count_q <= queue_count_q + 4'(push_words) - 4'(out_take);
        end
    end

    always_comb begin
        out_data = '0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (queue_read_q == 3'(entry)) begin
                out_data = queue_q[entry];
            end
        end
    end

    assign out_valid = queue_count_q != 4'd0;

    // The memories never hold more than 512 words, and the skid buffer never overflows.
    always @(posedge clk) begin
        assert (((write_ptr_q - read_ptr_q) > 10'd512) !== 1'b1)
            else $error("teq_llr_fifo: more than 512 words stored");
        assert ((queue_count_q > 4'(QUEUE_DEPTH)) !== 1'b1)
            else $error("teq_llr_fifo: skid buffer overflow");
    end

endmodule
