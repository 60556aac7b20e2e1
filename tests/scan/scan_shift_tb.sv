// Scan shift through every chain of a stitched netlist

`timescale 1ns/10ps

// LANES picks the macro: 2 for menkar_teq, 1 for menkar_teq_one_lane.
`ifndef LANES
`define LANES 2
`endif

module scan_shift_tb;

    // CHAIN_LENGTH and CHAIN_INVERTED, traced from the netlist
    `include "chains.svh"

    localparam int LANES = `LANES;
    localparam int CHAINS = 8;
    localparam int REG_CLK_CHAIN = 7;
    localparam real SHIFT_HALF = 20.0;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    // In test mode the reset pins act on the flops directly, so they are held released.
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;

    logic        in_valid = 1'b0;
    logic [24*LANES-1:0] in_data = '0;
    logic        llr_ready = 1'b0;
    logic        cmd_in_req = 1'b0;
    logic        cmd_in_write = 1'b0;
    logic [1:0]  cmd_in_hop = '0;
    logic [7:0]  cmd_in_addr = '0;
    logic [15:0] cmd_in_wdata = '0;
    logic        rsp_in_ack = 1'b0;
    logic        rsp_in_error = 1'b0;
    logic [15:0] rsp_in_rdata = '0;

    logic        llr_valid;
    logic [30*LANES-1:0] llr_data;
    logic        cmd_out_req;
    logic        cmd_out_write;
    logic [1:0]  cmd_out_hop;
    logic [7:0]  cmd_out_addr;
    logic [15:0] cmd_out_wdata;
    logic        rsp_out_ack;
    logic        rsp_out_error;
    logic [15:0] rsp_out_rdata;

    if (LANES == 1) begin : g_dut
        menkar_teq_one_lane dut (.*);
    end else begin : g_dut
        menkar_teq dut (.*);
    end

    // An alternating run as long as the longest chain, then a single one in zeros that walks through every flop.
    function automatic bit pattern(int cycle, int longest);
        if (cycle < longest) begin
            return cycle % 2 == 0;
        end
        return cycle == longest + 4;
    endfunction

    int compared [CHAINS];
    int mismatched [CHAINS];

    // Shifts the chains of one clock together while the other clock stands still.
    task automatic shift_group(input bit on_reg_clk);
        int longest = 0;
        int cycles;
        bit in_group [CHAINS];

        for (int k = 0; k < CHAINS; k++) begin
            in_group[k] = (k == REG_CLK_CHAIN) == on_reg_clk;
            if (in_group[k] && CHAIN_LENGTH[k] > longest) begin
                longest = CHAIN_LENGTH[k];
            end
        end
        cycles = 2 * longest + 8;
        $display("scan: shifting %0d cycles on %s", cycles, on_reg_clk ? "reg_clk" : "clk");

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int k = 0; k < CHAINS; k++) begin
                scan_in[k] = in_group[k] ? pattern(cycle, longest) : 1'b0;
            end
            #(SHIFT_HALF);
            if (on_reg_clk) reg_clk = 1'b1; else clk = 1'b1;
            #(SHIFT_HALF);
            if (on_reg_clk) reg_clk = 1'b0; else clk = 1'b0;

            // after edge n the last flop holds the bit driven in cycle n - length + 1
            for (int k = 0; k < CHAINS; k++) begin
                int sent;
                logic expected;
                if (!in_group[k]) continue;
                sent = cycle - CHAIN_LENGTH[k] + 1;
                if (sent < 0) continue;
                expected = pattern(sent, longest) ^ CHAIN_INVERTED[k];
                compared[k]++;
                if (scan_out[k] !== expected) begin
                    if (mismatched[k] < 4) begin
                        $display("scan: chain %0d cycle %0d scan_out %b, expected %b (bit sent in cycle %0d)",
                                 k, cycle, scan_out[k], expected, sent);
                    end
                    mismatched[k]++;
                end
            end
        end
    endtask

    initial begin
        int failed;

        foreach (compared[k]) begin
            compared[k] = 0;
            mismatched[k] = 0;
        end

        shift_group(1'b0);
        shift_group(1'b1);

        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (compared[k] < CHAIN_LENGTH[k] || mismatched[k] != 0) begin
                failed++;
                $display("scan: FAIL chain %0d (%0d flops on %s): %0d of %0d bits wrong",
                         k, CHAIN_LENGTH[k], k == REG_CLK_CHAIN ? "reg_clk" : "clk", mismatched[k], compared[k]);
            end else begin
                $display("scan: PASS chain %0d (%0d flops on %s): %0d bits shifted through",
                         k, CHAIN_LENGTH[k], k == REG_CLK_CHAIN ? "reg_clk" : "clk", compared[k]);
            end
        end
        if (failed != 0) begin
            $error("scan: %0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("scan: %0d passed, 0 failed", CHAINS);
        end
        $finish;
    end

endmodule
