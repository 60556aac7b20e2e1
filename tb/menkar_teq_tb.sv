// Self-checking top-level testbench of menkar_teq, or of menkar_teq_one_lane with LANES defined as 1
`timescale 1ns / 1ps

`ifndef LANES
`define LANES 2
`endif

// The define picks a macro by its lane count, and the core's LANES is never overridden here,
// because a bench must leave the design's parameters as they are.
`define TEQ_MACRO_1 menkar_teq_one_lane
`define TEQ_MACRO_2 menkar_teq
`define TEQ_MACRO_PASTE(lanes) `TEQ_MACRO_``lanes
`define TEQ_MACRO(lanes) `TEQ_MACRO_PASTE(lanes)

module menkar_teq_tb;

    localparam int LANES = `LANES;
    localparam int IN_BITS = 24 * LANES;
    localparam int LLR_BITS = 30 * LANES;
    localparam string CASE_DIR = LANES == 1 ? "tests/cases/one_lane/" : "tests/cases/";

    localparam int MAX_CYCLES = 32768;
    localparam int MAX_OPS = 256;
    localparam int MAX_BLOCKS = 128;
    localparam int MAX_WORDS = 16384;
    localparam int INFO_WORDS = 16;
    localparam int SLIP_CYCLES = 8;
    localparam logic [31:0] MAGIC = {16'h4D54, 16'(LANES)};

    localparam int ACCESS = 1;
    localparam int NOWAIT = 2;
    localparam int POLL = 3;
    localparam int REG_RESET = 4;

    localparam int EXPECT_OK = 0;
    localparam int EXPECT_ERROR = 1;
    localparam int EXPECT_LOST = 2;
    localparam int EXPECT_DROPS = 3;
    localparam int EXPECT_READ = 4;
    localparam int EXPECT_EITHER = 5;
    localparam int EXPECT_REVISION = 6;
    localparam int EXPECT_HIGH_WATER = 7;

    localparam int ACCEPT_EDGE = 3;
    localparam int FIRST_WORD = 585;

    // Both resets are high for this long after power-up, a whole number of periods of the clocks
    // that the cases set (6.25, 25 and 100 ns), so that every later event keeps its phase against
    // both clocks; the 25.13 ns reg_clk of resets with +domain=reg drifts anyway.
    localparam real POWER_UP_NS = 200.0;

    localparam int REQUIRED = 1;
    localparam int DROPPABLE = 2;
    localparam int CUT = 4;

    // case data
    logic [55:0]  stim   [MAX_CYCLES];
    logic [127:0] ops    [MAX_OPS];
    logic [63:0]  blocks [MAX_BLOCKS];
    logic [83:0]  words  [MAX_WORDS];
    logic [31:0]  info   [INFO_WORDS];

    string test_name;
    string domain;
    string case_name;
    real   period_ns;
    int    n_cycles;
    int    n_ops;
    int    n_blocks;
    int    n_words;
    int    required_words;
    int    watchdog_cycles;
    int    latency_limit;
    int    throughput_first;
    int    throughput_last;
    int    drops_min;
    int    drops_max;
    bit    gapless;
    real   reg_period_ns;
    real   reg_phase_ns;
    bit    clk_hold = 1'b0;
    bit    reset_asserted = 1'b0;
    real   clk_hold_ns = 0.0;

    int errors = 0;
    int cycle = -1000;
    bit started = 1'b0;
    int segment = 0;
    int quiet_until = 0;
    int reg_edge = 0;
    int reg_release_edge = 0;
    int reg_issue_edge = -100;
    int max_errors = 20;
    bit dump_words = 1'b0;

    // The metal revision under test, 2 for release 1.6 unless +metal_revision= says otherwise. It
    // gives REVISION[3:0] and whether STAT_ERRORS bit 2 is the high-water flag or reads 0.
    int metal_revision = 2;

    // ports
    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        in_valid = 1'b0;
    logic [IN_BITS-1:0]  in_data = '0;
    logic                llr_valid;
    logic [LLR_BITS-1:0] llr_data;
    logic        llr_ready = 1'b0;
    logic        cmd_in_req = 1'b0;
    logic        cmd_in_write = 1'b0;
    logic [1:0]  cmd_in_hop = '0;
    logic [7:0]  cmd_in_addr = '0;
    logic [15:0] cmd_in_wdata = '0;
    logic        cmd_out_req;
    logic        cmd_out_write;
    logic [1:0]  cmd_out_hop;
    logic [7:0]  cmd_out_addr;
    logic [15:0] cmd_out_wdata;
    logic        rsp_in_ack = 1'b0;
    logic        rsp_in_error = 1'b0;
    logic [15:0] rsp_in_rdata = '0;
    logic        rsp_out_ack;
    logic        rsp_out_error;
    logic [15:0] rsp_out_rdata;
    logic [7:0]  scan_out;

    `TEQ_MACRO(`LANES) dut (
        .clk           (clk),
        .reg_clk       (reg_clk),
        .rst_n         (rst_n),
        .reg_rst_n     (reg_rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .llr_valid     (llr_valid),
        .llr_data      (llr_data),
        .llr_ready     (llr_ready),
        .cmd_in_req    (cmd_in_req),
        .cmd_in_write  (cmd_in_write),
        .cmd_in_hop    (cmd_in_hop),
        .cmd_in_addr   (cmd_in_addr),
        .cmd_in_wdata  (cmd_in_wdata),
        .cmd_out_req   (cmd_out_req),
        .cmd_out_write (cmd_out_write),
        .cmd_out_hop   (cmd_out_hop),
        .cmd_out_addr  (cmd_out_addr),
        .cmd_out_wdata (cmd_out_wdata),
        .rsp_in_ack    (rsp_in_ack),
        .rsp_in_error  (rsp_in_error),
        .rsp_in_rdata  (rsp_in_rdata),
        .rsp_out_ack   (rsp_out_ack),
        .rsp_out_error (rsp_out_error),
        .rsp_out_rdata (rsp_out_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    function automatic void fail(string message);
        errors++;
        $display("ERROR: %s (clk cycle %0d, %0t)", message, cycle, $time);
        if (errors >= max_errors) begin
            $display("BENCH FAIL: %0d errors, stopped", errors);
            $finish;
        end
    endfunction

    // case files

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test= given");
            $fatal(1, "no test");
        end
        case_name = test_name;
        if ($value$plusargs("domain=%s", domain))
            case_name = {test_name, "_", domain};
        dump_words = $test$plusargs("dump");
        void'($value$plusargs("max_errors=%d", max_errors));
        void'($value$plusargs("metal_revision=%d", metal_revision));
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.25;
        foreach (info[i])
            info[i] = '0;
        $readmemh({CASE_DIR, case_name, ".info.hex"}, info);
        if (info[0] !== MAGIC) begin
            $display("BENCH FAIL: case files of %s missing or stale", case_name);
            $fatal(1, "no case files");
        end
        n_cycles = int'(info[1]);
        n_ops = int'(info[2]);
        n_blocks = int'(info[3]);
        n_words = int'(info[4]);
        required_words = int'(info[5]);
        watchdog_cycles = int'(info[6]);
        latency_limit = int'(info[7]);
        throughput_first = int'(info[8]);
        throughput_last = int'(info[9]);
        drops_min = int'(info[10]);
        drops_max = int'(info[11]);
        reg_period_ns = real'(info[12]) / 1000.0;
        reg_phase_ns = real'(info[13]) / 1000.0;
        if (info[14] != 0)
            period_ns = real'(info[14]) / 1000.0;
        gapless = info[15][0];
        if (n_cycles > MAX_CYCLES || n_ops > MAX_OPS || n_blocks > MAX_BLOCKS
                || n_words > MAX_WORDS || required_words == 0) begin
            $display("BENCH FAIL: case %s does not fit the bench", case_name);
            $fatal(1, "case too large");
        end
        $readmemh({CASE_DIR, case_name, ".stim.hex"}, stim, 0, n_cycles - 1);
        if (n_ops > 0)
            $readmemh({CASE_DIR, case_name, ".ops.hex"}, ops, 0, n_ops - 1);
        $readmemh({CASE_DIR, case_name, ".blocks.hex"}, blocks, 0, n_blocks - 1);
        $readmemh({CASE_DIR, case_name, ".words.hex"}, words, 0, n_words - 1);
        $display("case %s: %0d cycles, %0d register operations, %0d blocks, %0d words",
                 case_name, n_cycles, n_ops, n_blocks, n_words);
    end

    // clocks

    // A stop holds clk low after its falling edge, so no edge is ever short.
    initial begin
        #1;
        forever begin
            #(period_ns / 2.0) clk = ~clk;
            if (!clk && clk_hold) begin
                #(clk_hold_ns);
                clk_hold = 1'b0;
            end
        end
    end

    initial begin
        #1;
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end

    // Both resets start high and fall together once each clock has risen twice, so that every
    // reset synchronizer shows 1 before its output falls. A register with an asynchronous reset
    // clears on the reset's level in silicon but only on its falling edge in a simulation, so a
    // reset net that starts low would leave registers whose clock is gated off during the reset
    // in their power-up state. Nothing is judged before the resets fall. Going low together
    // also clears the held buses, and the resets are released at falling edges so that the
    // accepting edge is exact.
    initial begin
        fork
            repeat (2) @(posedge clk);
            repeat (2) @(posedge reg_clk);
        join
        if ($realtime > POWER_UP_NS) begin
            $display("BENCH FAIL: clocks too slow for the power-up phase of %0.1f ns", POWER_UP_NS);
            $fatal(1, "power-up phase too short");
        end
        #(POWER_UP_NS - $realtime);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        reset_asserted = 1'b1;
        $display("power-up reset: rst_n and reg_rst_n asserted together at %0.1f ns", $realtime);
        #2;
        repeat (6) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_release_edge = reg_edge;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        cycle = -ACCEPT_EDGE;
        started = 1'b1;
    end

    // clk side: cycle count, rst_n, samples and llr_ready

    function automatic logic [55:0] stim_at(int index);
        if (index < 0 || index >= n_cycles)
            return {3'b000, 1'b0, 2'b00, 1'b1, 1'b0, 48'h0};
        return stim[index];
    endfunction

    always @(negedge clk) begin
        if (started) begin
            logic reset_next;
            reset_next = stim_at(cycle + 1)[52];
            if (reset_next && rst_n) begin
                segment++;
                drop_cut_blocks();
            end
            if (!reset_next && !rst_n)
                quiet_until = cycle + 1 + ACCEPT_EDGE - 1;
            rst_n <= !reset_next;
        end
    end

    always @(posedge clk) begin
        if (started) begin
            logic [55:0] next;
            cycle++;
            monitor_llr();
            if (stim_at(cycle)[53]) begin
                clk_hold = 1'b1;
                clk_hold_ns = real'(stim_at(cycle)[31:0]) / 1000.0;
            end
            next = stim_at(cycle + 1);
            in_valid <= next[48];
            in_data <= next[IN_BITS-1:0];
            llr_ready <= next[49];
        end
    end

    // LLR stream against the model

    int  block_index = 0;
    int  word_index = 0;
    int  compared = 0;
    int  required_done = 0;
    int  dropped = 0;
    int  latency_max = 0;
    int  throughput_start = -1;
    int  throughput_end = -1;
    int  throughput_words = 0;
    bit  held_valid = 1'b0;
    logic [LLR_BITS-1:0] held_data = '0;
    int  late_word = -1;

    function automatic int block_flags(int index);
        return int'(blocks[index][63:56]);
    endfunction

    function automatic int block_segment(int index);
        return int'(blocks[index][55:48]);
    endfunction

    function automatic int block_words(int index);
        return int'(blocks[index][47:32]);
    endfunction

    function automatic int block_first(int index);
        return int'(blocks[index][31:0]);
    endfunction

    function automatic void drop_cut_blocks();
        while (block_index < n_blocks && block_segment(block_index) < segment) begin
            if (block_flags(block_index) & REQUIRED)
                fail($sformatf("block %0d ended by rst_n after %0d of %0d words, it should have left before",
                               block_index, word_index, block_words(block_index)));
            block_index++;
            word_index = 0;
        end
    endfunction

    // A word is due at its entry cycle plus the latency without back-pressure, and a stall delays
    // every later word, so from its due cycle on the next word of a required block must be on the
    // port. Each late word is reported once.
    function automatic void check_due();
        int position;
        int due;
        if (block_index >= n_blocks || block_segment(block_index) != segment
                || !(block_flags(block_index) & REQUIRED))
            return;
        position = block_first(block_index) + word_index;
        due = int'(words[position][83:60]) + FIRST_WORD;
        if (cycle >= due && position != late_word) begin
            late_word = position;
            fail($sformatf("no LLR word at clk cycle %0d: block %0d word %0d was due at cycle %0d",
                           cycle, block_index, word_index, due));
        end
    endfunction

    function automatic void monitor_llr();
        logic [83:0] expected;
        int latency;
        if (!rst_n || cycle <= quiet_until) begin
            if (llr_valid !== 1'b0)
                fail("llr_valid is not low during rst_n or its release");
            held_valid = 1'b0;
            return;
        end
        if ($isunknown(llr_valid)) begin
            fail("llr_valid is unknown");
            return;
        end
        if (gapless && !llr_valid)
            check_due();
        if (held_valid && llr_valid && llr_data !== held_data)
            fail($sformatf("llr_data changed from %h to %h while llr_ready was low",
                           held_data, llr_data));
        held_valid = llr_valid && !llr_ready;
        held_data = llr_data;
        if (!(llr_valid && llr_ready))
            return;
        if (dump_words)
            $display("LLR %0d %h", cycle, llr_data);

        // whole blocks may be missing only where the FIFO can drop them
        while (word_index == 0 && block_index < n_blocks
               && (block_flags(block_index) & DROPPABLE)
               && block_segment(block_index) == segment
               && llr_data !== words[block_first(block_index)][LLR_BITS-1:0]) begin
            $display("block %0d dropped (clk cycle %0d)", block_index, cycle);
            dropped++;
            block_index++;
        end
        if (block_index >= n_blocks || block_segment(block_index) != segment) begin
            fail($sformatf("unexpected LLR word %h", llr_data));
            return;
        end
        expected = words[block_first(block_index) + word_index];
        if (llr_data !== expected[LLR_BITS-1:0])
            fail($sformatf("block %0d word %0d: LLR word %h, expected %h (entry cycle %0d)",
                           block_index, word_index, llr_data, expected[LLR_BITS-1:0],
                           int'(expected[83:60])));
        latency = cycle - int'(expected[83:60]);
        if (latency > latency_max)
            latency_max = latency;
        if (latency_limit != 0 && latency > latency_limit)
            fail($sformatf("block %0d word %0d left %0d cycles after it entered, limit %0d",
                           block_index, word_index, latency, latency_limit));
        if (word_index == 0 && block_index == throughput_first)
            throughput_start = cycle;
        if (word_index == 0 && block_index == throughput_last)
            throughput_end = cycle;
        if (throughput_start >= 0 && throughput_end < 0)
            throughput_words++;
        compared++;
        word_index++;
        if (word_index == block_words(block_index)) begin
            if (block_flags(block_index) & REQUIRED)
                required_done += block_words(block_index);
            block_index++;
            word_index = 0;
        end
    endfunction

    // register side

    bit  ops_done = 1'b0;

    int          expect_kind  [int];
    logic        expect_error [int];
    logic [15:0] expect_rdata [int];
    logic [15:0] expect_mask  [int];
    int          expect_op    [int];
    int          expect_label [int];
    logic [15:0] seen_rdata   [int];

    int          forward_op    [int];
    logic [1:0]  forward_hop   [int];
    logic        forward_write [int];
    logic [7:0]  forward_addr  [int];
    logic [15:0] forward_wdata [int];
    logic        reply_pending [int];
    logic        reply_error   [int];
    logic [15:0] reply_rdata   [int];

    always @(posedge reg_clk) begin
        reg_edge++;
        if (!reset_asserted) begin
            // power-up phase: the outputs show the power-up state
        end else if (reg_rst_n) begin
            if ($isunknown({rsp_out_ack, cmd_out_req}))
                fail("rsp_out_ack or cmd_out_req is unknown");
            check_response();
            check_forward();
        end else if (reg_edge > 2) begin
            if (rsp_out_ack !== 1'b0 || cmd_out_req !== 1'b0)
                fail("chain outputs active while reg_rst_n is low");
        end

        // downstream copy's response
        if (reply_pending.exists(reg_edge)) begin
            rsp_in_ack <= 1'b1;
            rsp_in_error <= reply_error[reg_edge];
            rsp_in_rdata <= reply_rdata[reg_edge];
            reply_pending.delete(reg_edge);
        end else begin
            rsp_in_ack <= 1'b0;
            rsp_in_error <= 1'b0;
            rsp_in_rdata <= '0;
        end
    end

    function automatic void check_response();
        int kind;
        kind = expect_kind.exists(reg_edge) ? expect_kind[reg_edge] : EXPECT_LOST;
        if (!rsp_out_ack && (rsp_out_error !== 1'b0 || rsp_out_rdata !== '0))
            fail("rsp_out_error or rsp_out_rdata not zero without rsp_out_ack");
        if (kind == EXPECT_LOST) begin
            if (rsp_out_ack)
                fail($sformatf("unexpected response, error %0b rdata %h", rsp_out_error,
                               rsp_out_rdata));
        end else if (!rsp_out_ack) begin
            fail($sformatf("no response to register operation %0d", expect_op[reg_edge]));
        end else begin
            seen_rdata[reg_edge] = rsp_out_rdata;
            if (kind != EXPECT_EITHER && rsp_out_error !== expect_error[reg_edge])
                fail($sformatf("register operation %0d: error %0b, expected %0b",
                               expect_op[reg_edge], rsp_out_error, expect_error[reg_edge]));

            // a refusal or the expected value, where the timing leaves both open
            if (kind == EXPECT_EITHER && rsp_out_error) begin
                if (rsp_out_rdata !== '0)
                    fail($sformatf("register operation %0d: refused with rdata %h",
                                   expect_op[reg_edge], rsp_out_rdata));
            end else if (kind == EXPECT_REVISION) begin
                check_revision(expect_label[reg_edge]);
            end else if (kind == EXPECT_HIGH_WATER) begin
                check_high_water(expect_label[reg_edge], expect_rdata[reg_edge],
                                 expect_mask[reg_edge]);
            end else if (kind == EXPECT_DROPS) begin
                if (rsp_out_rdata !== dropped[15:0])
                    fail($sformatf("STAT_DROPS reads %0d, but %0d blocks are missing",
                                   rsp_out_rdata, dropped));
            end else if (kind != EXPECT_READ
                         && (rsp_out_rdata & expect_mask[reg_edge]) !== expect_rdata[reg_edge]) begin
                fail($sformatf("register operation %0d: rdata %h, expected %h under mask %h",
                               expect_op[reg_edge], rsp_out_rdata, expect_rdata[reg_edge],
                               expect_mask[reg_edge]));
            end
        end
        if (expect_kind.exists(reg_edge))
            expect_kind.delete(reg_edge);
    endfunction

    function automatic void check_revision(int label);
        logic [15:0] expected;
        expected = {10'd0, 2'(LANES), 4'(metal_revision)};
        $display("check %0d at clk cycle %0d: REVISION reads %h, expected %h", label, cycle,
                 rsp_out_rdata, expected);
        if (rsp_out_rdata !== expected)
            fail($sformatf("check %0d: REVISION reads %h, expected %h (lane count %0d, metal revision %0d)",
                           label, rsp_out_rdata, expected, LANES, metal_revision));
    endfunction

    // Below metal revision 1 STAT_ERRORS bit 2 reads 0 whatever the FIFO did.
    function automatic void check_high_water(int label, logic [15:0] rdata, logic [15:0] mask);
        logic [15:0] expected;
        expected = rdata;
        if (metal_revision < 1)
            expected[2] = 1'b0;
        $display("check %0d at clk cycle %0d: STAT_ERRORS reads %h, expected %h", label, cycle,
                 rsp_out_rdata, expected);
        if ((rsp_out_rdata & mask) !== expected)
            fail($sformatf("check %0d: STAT_ERRORS reads %h, expected %h (high-water bit 2 reads %0b, expected %0b)",
                           label, rsp_out_rdata, expected, rsp_out_rdata[2], expected[2]));
    endfunction

    function automatic void check_forward();
        if (!cmd_out_req) begin
            if (cmd_out_write !== 1'b0 || cmd_out_hop !== '0 || cmd_out_addr !== '0
                    || cmd_out_wdata !== '0)
                fail("cmd_out fields not zero without cmd_out_req");
            if (forward_op.exists(reg_edge))
                fail($sformatf("register operation %0d was not forwarded", forward_op[reg_edge]));
            return;
        end
        if (!forward_op.exists(reg_edge)) begin
            fail($sformatf("unexpected forwarded request, address %h", cmd_out_addr));
            return;
        end
        if (cmd_out_hop !== forward_hop[reg_edge] || cmd_out_write !== forward_write[reg_edge]
                || cmd_out_addr !== forward_addr[reg_edge]
                || cmd_out_wdata !== forward_wdata[reg_edge])
            fail($sformatf("register operation %0d forwarded as hop %0d write %0b address %h data %h",
                           forward_op[reg_edge], cmd_out_hop, cmd_out_write, cmd_out_addr,
                           cmd_out_wdata));
        forward_op.delete(reg_edge);
    endfunction

    // One step of the controller: just after a reg_clk rising edge, with the
    // request pulse of the step before withdrawn.
    task automatic step();
        @(posedge reg_clk);
        #1;
        cmd_in_req = 1'b0;
        cmd_in_write = 1'b0;
        cmd_in_hop = '0;
        cmd_in_addr = '0;
        cmd_in_wdata = '0;
    endtask

    task automatic issue(int index, logic [127:0] op, int kind_override, output int due);
        logic [1:0] hop;
        int expect_code;
        hop = op[99:98];
        expect_code = kind_override >= 0 ? kind_override : int'(op[72:70]);
        cmd_in_req = 1'b1;
        cmd_in_write = op[97];
        cmd_in_hop = hop;
        cmd_in_addr = op[96:89];
        cmd_in_wdata = op[88:73];
        reg_issue_edge = reg_edge;
        due = reg_edge + 5 + 4 * int'(hop);

        // a lost response must not hide one that is due in the same cycle
        if (expect_code == EXPECT_LOST && expect_kind.exists(due))
            return;
        if (expect_kind.exists(due))
            fail($sformatf("register operations %0d and %0d expect a response in one cycle",
                           expect_op[due], index));
        expect_kind[due] = expect_code;
        expect_error[due] = (expect_code == EXPECT_ERROR);
        expect_rdata[due] = op[69:54];
        expect_mask[due] = op[53:38];
        expect_op[due] = index;
        expect_label[due] = int'(op[7:0]);
        if (hop != 0) begin
            int forward_edge;
            int reply_edge;
            forward_edge = reg_edge + 3;
            forward_op[forward_edge] = index;
            forward_hop[forward_edge] = hop - 2'd1;
            forward_write[forward_edge] = op[97];
            forward_addr[forward_edge] = op[96:89];
            forward_wdata[forward_edge] = op[88:73];
            reply_edge = reg_edge + 2 + 4 * int'(hop);
            reply_pending[reply_edge] = 1'b1;
            reply_error[reply_edge] = op[21];
            reply_rdata[reply_edge] = op[37:22];
            if (expect_code == EXPECT_OK || expect_code == EXPECT_ERROR) begin
                expect_error[due] = op[21];
                expect_rdata[due] = op[37:22];
            end
        end
    endtask

    task automatic reg_reset(int low_cycles, int delay);
        repeat (delay) step();
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        foreach (expect_kind[due])
            if (due > reg_edge)
                expect_kind[due] = EXPECT_LOST;
        forward_op.delete();
        reply_pending.delete();
        repeat (low_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_release_edge = reg_edge;
    endtask

    initial begin : controller
        int due;
        wait (started);
        while (cycle < 0)
            step();
        for (int index = 0; index < n_ops; index++) begin
            logic [127:0] op;
            int at;
            int kind;
            int edge_number;
            int tries;
            op = ops[index];
            at = int'(op[127:104]);
            kind = int'(op[103:100]);
            edge_number = int'(op[20:19]);
            tries = int'(op[18:11]);
            while (cycle < at)
                step();
            if (at > 0 && cycle > at + SLIP_CYCLES)
                fail($sformatf("register operation %0d started at clk cycle %0d, planned for %0d",
                               index, cycle, at));
            case (kind)
                ACCESS, NOWAIT: begin
                    if (edge_number != 0) begin
                        while (reg_edge < reg_release_edge + edge_number - 1)
                            step();
                        if (reg_edge != reg_release_edge + edge_number - 1)
                            fail($sformatf("register operation %0d missed edge %0d after reg_rst_n",
                                           index, edge_number));
                    end
                    while (reg_edge < reg_issue_edge + tries)
                        step();
                    issue(index, op, -1, due);
                    step();
                    if (kind == ACCESS)
                        while (reg_edge < due)
                            step();
                end
                POLL: begin
                    bit matched;
                    matched = 1'b0;
                    for (int attempt = 0; attempt < tries && !matched; attempt++) begin
                        issue(index, op, EXPECT_READ, due);
                        step();
                        while (reg_edge < due)
                            step();
                        if (seen_rdata.exists(due)
                                && (seen_rdata[due] & op[53:38]) == op[69:54])
                            matched = 1'b1;
                    end
                    if (!matched)
                        fail($sformatf("register operation %0d: address %h never read %h",
                                       index, op[96:89], op[69:54]));
                end
                REG_RESET: begin
                    reg_reset(int'(op[88:73]), tries);
                    step();
                end
                default: fail($sformatf("register operation %0d has unknown kind %0d", index, kind));
            endcase
        end
        repeat (12) step();
        ops_done = 1'b1;
    end

    // end of run

    initial begin : finish
        wait (started);
        while (cycle < n_cycles)
            @(posedge clk);
        if (!ops_done)
            fail("register operations did not finish within the case");
        while (block_index < n_blocks && (block_flags(block_index) & DROPPABLE)
               && word_index == 0) begin
            dropped++;
            block_index++;
        end
        for (int index = block_index; index < n_blocks; index++)
            if (block_flags(index) & REQUIRED)
                fail($sformatf("block %0d never left (%0d of %0d words)", index,
                               index == block_index ? word_index : 0, block_words(index)));
        if (required_done < required_words)
            fail($sformatf("%0d words of required blocks compared, %0d expected", required_done,
                           required_words));
        if (dropped < drops_min || dropped > drops_max)
            fail($sformatf("%0d blocks dropped, expected %0d to %0d", dropped, drops_min,
                           drops_max));
        $display("%0d LLR words compared, %0d blocks dropped, largest latency %0d cycles",
                 compared, dropped, latency_max);
        if (latency_limit != 0)
            $display("FIGURE latency_cycles %0d", latency_max);
        if (throughput_first != -1 && throughput_last != -1) begin
            if (throughput_end <= throughput_start) begin
                fail("throughput window not seen");
            end else begin
                $display("FIGURE symbols_per_cycle %0.3f",
                         real'(LANES) * throughput_words / (throughput_end - throughput_start));
                if (throughput_words < throughput_end - throughput_start)
                    fail($sformatf("%0d words in %0d cycles, below one pair per cycle",
                                   throughput_words, throughput_end - throughput_start));
            end
        end
        if (compared == 0)
            fail("no LLR word compared");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // watchdog

    initial begin : watchdog
        wait (started);
        while (cycle < watchdog_cycles)
            @(posedge clk);
        $display("BENCH FAIL: watchdog at clk cycle %0d", cycle);
        $finish;
    end

    initial begin : stopped_clock
        #1;
        #(200.0 * MAX_CYCLES * period_ns);
        $display("BENCH FAIL: time limit reached");
        $finish;
    end

endmodule
