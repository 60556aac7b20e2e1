// Unknown values at the outputs after both resets, on the RTL or a netlist

`timescale 1ns/10ps

// LANES picks the macro: 2 for menkar_teq, 1 for menkar_teq_one_lane.
`ifndef LANES
`define LANES 2
`endif

module reset_x_tb;

    localparam int LANES = `LANES;
    localparam real CLK_HALF = 3.125;
    localparam real REG_CLK_HALF = 12.5;
    localparam int RESET_CYCLES = 8;
    localparam int WATCH_CYCLES = 64;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [24*LANES-1:0] in_data = '0;
    logic        llr_ready = 1'b1;
    logic        cmd_in_req = 1'b0;
    logic        cmd_in_write = 1'b0;
    logic [1:0]  cmd_in_hop = '0;
    logic [7:0]  cmd_in_addr = '0;
    logic [15:0] cmd_in_wdata = '0;
    logic        rsp_in_ack = 1'b0;
    logic        rsp_in_error = 1'b0;
    logic [15:0] rsp_in_rdata = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;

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
    logic [7:0]  scan_out;

    always #(CLK_HALF) clk = !clk;
    always #(REG_CLK_HALF) reg_clk = !reg_clk;

    if (LANES == 1) begin : g_dut
        menkar_teq_one_lane dut (.*);
    end else begin : g_dut
        menkar_teq dut (.*);
    end

    // watched outputs
    // The chain's data fields are specified as 0 while their strobe is low, so they must be known too.
    localparam int OUTPUTS = 11;
    localparam string NAMES [OUTPUTS] = '{
        "llr_valid", "cmd_out_req", "cmd_out_write", "rsp_out_ack", "rsp_out_error",
        "cmd_out_hop", "cmd_out_addr", "cmd_out_wdata", "rsp_out_rdata", "scan_out[0]", "scan_out[7:1]"
    };

    function automatic logic [OUTPUTS-1:0] unknown_outputs();
        logic [OUTPUTS-1:0] unknown;
        unknown[0]  = $isunknown(llr_valid);
        unknown[1]  = $isunknown(cmd_out_req);
        unknown[2]  = $isunknown(cmd_out_write);
        unknown[3]  = $isunknown(rsp_out_ack);
        unknown[4]  = $isunknown(rsp_out_error);
        unknown[5]  = $isunknown(cmd_out_hop);
        unknown[6]  = $isunknown(cmd_out_addr);
        unknown[7]  = $isunknown(cmd_out_wdata);
        unknown[8]  = $isunknown(rsp_out_rdata);
        unknown[9]  = $isunknown(scan_out[0]);
        unknown[10] = $isunknown(scan_out[7:1]);
        return unknown;
    endfunction

    int   samples = 0;
    int   unknown_samples [OUTPUTS];
    real  first_unknown [OUTPUTS];
    int   llr_data_unknown_bits = 0;
    bit   watching = 1'b0;

    // sample in the middle of every clk cycle
    always @(negedge clk) begin
        if (watching) begin
            logic [OUTPUTS-1:0] unknown;
            unknown = unknown_outputs();
            samples++;
            for (int i = 0; i < OUTPUTS; i++) begin
                if (unknown[i]) begin
                    if (unknown_samples[i] == 0) begin
                        first_unknown[i] = $realtime;
                    end
                    unknown_samples[i]++;
                end
            end
            llr_data_unknown_bits = 0;
            for (int i = 0; i < 30 * LANES; i++) begin
                llr_data_unknown_bits += $isunknown(llr_data[i]);
            end
        end
    end

    initial begin
        int failed;

        $timeformat(-9, 2, " ns", 0);
        foreach (unknown_samples[i]) begin
            unknown_samples[i] = 0;
        end

        // Both resets are asserted from time 0 and released together at a falling edge of both clocks.
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        $display("reset_x: both resets released at %t", $realtime);
        watching = 1'b1;

        repeat (WATCH_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        watching = 1'b0;

        // verdict
        failed = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_samples[i] != 0) begin
                failed++;
                $display("reset_x: FAIL %s unknown in %0d of %0d samples, first at %t",
                         NAMES[i], unknown_samples[i], samples, first_unknown[i]);
            end else begin
                $display("reset_x: PASS %s known in all %0d samples", NAMES[i], samples);
            end
        end
        $display("reset_x: llr_data has %0d unknown bits at the end (not checked, it is defined only with llr_valid)",
                 llr_data_unknown_bits);

        if (samples < WATCH_CYCLES * 4) begin
            $error("reset_x: only %0d samples were taken", samples);
        end
        if (failed != 0) begin
            $error("reset_x: %0d of %0d outputs unknown after reset", failed, OUTPUTS);
        end else begin
            $display("reset_x: %0d passed, 0 failed", OUTPUTS);
        end
        $finish;
    end

endmodule
