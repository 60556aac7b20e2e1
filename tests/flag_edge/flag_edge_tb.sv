// High-water flag (STAT_ERRORS bit 2) against the status snapshot's edge, on teq_coef_sets alone

`timescale 1ns/10ps

module flag_edge_tb;

    localparam real CLK_HALF = 3.125;
    localparam int RESET_CYCLES = 6;
    localparam int SETTLE_CYCLES = 8;
    localparam int ACK_TIMEOUT = 32;
    localparam int WATCHDOG_CYCLES = 4000;
    localparam int CASES_EXPECTED = 9;
    localparam int CHECKS_EXPECTED = 136;

    // clock, resets and handshake
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic pin_rst_n = 1'b1;
    logic pin_reg_rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic commit_req = 1'b0;
    logic snap_req = 1'b0;

    // shadow bus and scheduler, idle
    logic                  shadow_mod = 1'b0;
    logic [10:0]           shadow_radius1 = '0;
    logic [10:0]           shadow_radius2 = '0;
    logic [10:0]           shadow_radius3 = '0;
    logic [2:0][11:0]      shadow_lin_i = '0;
    logic [2:0][11:0]      shadow_lin_q = '0;
    logic [2:0][11:0]      shadow_cub_i = '0;
    logic [2:0][11:0]      shadow_cub_q = '0;
    logic                  block_open = 1'b0;
    logic                  block_active = 1'b0;

    // live status
    logic [13:0]           stat_recip = 14'h02a5;
    logic [15:0]           stat_blocks = '0;
    logic [15:0]           stat_drops = 16'h0102;
    logic [2:0]            stat_errors = '0;

    logic                  commit_busy;
    logic                  commit_ack;
    logic                  open_tag;
    logic                  current_tag;
    logic [1:0]            slot_mod;
    logic [1:0][10:0]      slot_radius1;
    logic [1:0][10:0]      slot_radius2;
    logic [1:0][10:0]      slot_radius3;
    logic [1:0][2:0][11:0] slot_lin_i;
    logic [1:0][2:0][11:0] slot_lin_q;
    logic [1:0][2:0][11:0] slot_cub_i;
    logic [1:0][2:0][11:0] slot_cub_q;
    logic [1:0]            slot_load;
    logic                  snap_ack;
    logic [13:0]           snap_recip;
    logic [15:0]           snap_blocks;
    logic [15:0]           snap_drops;
    logic [2:0]            snap_errors;

    always #(CLK_HALF) clk = !clk;

    teq_coef_sets dut (.*);

    // Edges are numbered from the first rising edge of clk. The bench drives every input at a falling edge, so a
    // value driven while edge_count is N is sampled at edge N + 1.
    int edge_count = 0;
    always @(posedge clk) edge_count <= edge_count + 1;

    // High-water level: high in the cycle before every planned edge, so that the flag is set at that edge.
    bit level_edges [int];
    always @(negedge clk) stat_errors[2] = level_edges.exists(edge_count + 1);

    int checks = 0;
    int failures = 0;
    int cases_run = 0;
    int latency = 0;
    int snapshots = 0;

    function automatic void check(string name, string what, logic [15:0] actual, logic [15:0] expected);
        checks++;
        if (actual !== expected) begin
            failures++;
            $display("FAIL %s: %s is %0d, expected %0d (edge %0d)", name, what, actual, expected, edge_count);
        end
    endfunction

    // A mistake in the bench's own plan, which must not pass either
    function automatic void plan_error(string name, string what);
        failures++;
        $display("FAIL %s: %s (edge %0d)", name, what, edge_count);
    endfunction

    task automatic cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    function automatic void level_at(string name, int level_edge);
        if (level_edge <= edge_count + 1) begin
            plan_error(name, $sformatf("level planned for edge %0d, which is too close", level_edge));
        end
        level_edges[level_edge] = 1'b1;
    endfunction

    // Raises the request at the current falling edge and returns the edge at which the acknowledge was first seen
    // high, with the copy of bit 2 read in the cycle after it. A new count of blocks marks each snapshot's copy.
    task automatic handshake(input string name, output int ack_edge, output logic copy);
        bit fell;

        check(name, "acknowledge before the request", snap_ack, 1'b0);
        snapshots++;
        stat_blocks = 16'(snapshots);
        snap_req = 1'b1;
        ack_edge = -1;
        for (int waited = 0; waited < ACK_TIMEOUT && ack_edge < 0; waited++) begin
            @(negedge clk);
            if (snap_ack === 1'b1) begin
                ack_edge = edge_count;
            end
        end
        check(name, "acknowledge seen", ack_edge >= 0, 1'b1);
        copy = snap_errors[2];
        check(name, "blocks copied", snap_blocks, stat_blocks);

        snap_req = 1'b0;
        fell = 1'b0;
        for (int waited = 0; waited < ACK_TIMEOUT && !fell; waited++) begin
            @(negedge clk);
            fell = snap_ack === 1'b0;
        end
        check(name, "acknowledge fallen", fell, 1'b1);
        check(name, "copy held through the handshake", snap_errors[2], copy);
    endtask

    // The first snapshot finds the number of edges from the request to its take.
    task automatic calibrate(string name);
        int request_edge;
        int ack_edge;
        logic copy;

        request_edge = edge_count;
        handshake(name, ack_edge, copy);
        latency = ack_edge - request_edge;
        check(name, "latency in range", latency >= 1 && latency < ACK_TIMEOUT, 1'b1);
        check(name, "copy of bit 2", copy, 1'b0);
        $display("flag_edge: snapshot taken %0d edges after the request", latency);
    endtask

    // A snapshot that must be taken at take_edge
    task automatic snapshot(string name, string step, int take_edge, logic expected);
        int ack_edge;
        logic copy;

        if (latency <= 0 || edge_count >= take_edge - latency) begin
            plan_error(name, $sformatf("take at edge %0d cannot be planned", take_edge));
        end
        while (edge_count < take_edge - latency) begin
            @(negedge clk);
        end
        handshake(name, ack_edge, copy);
        check(name, {step, " take edge"}, ack_edge, take_edge);
        check(name, {step, " copy of bit 2"}, copy, expected);
    endtask

    // a take edge far enough ahead for the level and the request
    function automatic int plan(int lead = 6);
        return edge_count + latency + lead;
    endfunction

    // Resets of one or more pins, held for RESET_CYCLES and released at a falling edge. The copy is read in the last
    // cycle of the reset and in the first cycle after the release.
    task automatic pulse_resets(string name, bit core, bit pin, bit reg_pin, logic copy_during, logic copy_after);
        if (core) rst_n = 1'b0;
        if (pin) pin_rst_n = 1'b0;
        if (reg_pin) pin_reg_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        check(name, "copy during the reset", snap_errors[2], copy_during);
        rst_n = 1'b1;
        pin_rst_n = 1'b1;
        pin_reg_rst_n = 1'b1;
        cycles(1);
        check(name, "copy in the first cycle after the release", snap_errors[2], copy_after);
        cycles(SETTLE_CYCLES);
    endtask

    // A set, a snapshot that copies it, and a second set that only the live flag holds
    task automatic set_copy_and_live(string name);
        int take_edge;

        take_edge = plan(12);
        level_at(name, take_edge - 8);
        snapshot(name, "set-up snapshot", take_edge, 1'b1);
        level_at(name, edge_count + 4);
        cycles(8);
    endtask

    task automatic case_early_set();
        int take_edge;

        take_edge = plan(24);
        level_at("early_set", take_edge - 20);
        snapshot("early_set", "snapshot", take_edge, 1'b1);
        snapshot("early_set", "next snapshot", plan(), 1'b0);
        cases_run++;
    endtask

    task automatic case_no_level();
        snapshot("no_level", "snapshot", plan(10), 1'b0);
        cases_run++;
    endtask

    task automatic case_set_at_take();
        int take_edge;

        take_edge = plan();
        level_at("set_at_take", take_edge);
        snapshot("set_at_take", "snapshot", take_edge, 1'b0);
        snapshot("set_at_take", "next snapshot", plan(), 1'b1);
        cases_run++;
    endtask

    task automatic case_set_through_take();
        int take_edge;

        take_edge = plan();
        level_at("set_through_take", take_edge - 1);
        level_at("set_through_take", take_edge);
        snapshot("set_through_take", "snapshot", take_edge, 1'b1);
        snapshot("set_through_take", "next snapshot", plan(), 1'b1);
        cases_run++;
    endtask

    task automatic case_set_after_take();
        int take_edge;

        take_edge = plan();
        level_at("set_after_take", take_edge + 1);
        snapshot("set_after_take", "snapshot", take_edge, 1'b0);
        snapshot("set_after_take", "next snapshot", plan(), 1'b1);
        cases_run++;
    endtask

    // rst_n alone clears the live flag and keeps the copy.
    task automatic case_core_reset(string name, bit with_pin);
        set_copy_and_live(name);
        pulse_resets(name, 1'b1, with_pin, 1'b0, 1'b1, 1'b1);
        snapshot(name, "snapshot after the reset", plan(), 1'b0);
        cases_run++;
    endtask

    // reg_rst_n alone keeps both.
    task automatic case_reg_reset();
        set_copy_and_live("reg_reset");
        pulse_resets("reg_reset", 1'b0, 1'b0, 1'b1, 1'b1, 1'b1);
        snapshot("reg_reset", "snapshot after the reset", plan(), 1'b1);
        cases_run++;
    endtask

    // The held reset clears the copy, and rst_n the live flag.
    task automatic case_both_resets();
        set_copy_and_live("both_resets");
        pulse_resets("both_resets", 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
        snapshot("both_resets", "snapshot after the reset", plan(), 1'b0);
        cases_run++;
    endtask

    initial begin
        // Registers clear on a falling reset, so every reset starts high and falls once clk has risen twice.
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        pin_rst_n = 1'b0;
        pin_reg_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        rst_n = 1'b1;
        pin_rst_n = 1'b1;
        pin_reg_rst_n = 1'b1;
        cycles(SETTLE_CYCLES);
        check("power_up", "copy after both resets", snap_errors[2], 1'b0);
        check("power_up", "acknowledge after both resets", snap_ack, 1'b0);

        calibrate("calibration");
        case_early_set();
        case_no_level();
        case_set_at_take();
        case_set_through_take();
        case_set_after_take();
        case_core_reset("core_reset", 1'b0);
        case_core_reset("core_reset_with_pin", 1'b1);
        case_reg_reset();
        case_both_resets();

        if (cases_run != CASES_EXPECTED) begin
            plan_error("bench", $sformatf("%0d of %0d cases ran", cases_run, CASES_EXPECTED));
        end
        if (checks != CHECKS_EXPECTED) begin
            plan_error("bench", $sformatf("%0d checks ran, %0d expected", checks, CHECKS_EXPECTED));
        end
        $display("flag_edge: %0d cases, %0d checks, %0d failed", cases_run, checks, failures);
        if (failures == 0) begin
            $display("FLAG EDGE PASS");
            $finish;
        end
        $display("FLAG EDGE FAIL");
        $fatal(1, "flag_edge: %0d failures", failures);
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("FAIL bench: no verdict after %0d cycles", WATCHDOG_CYCLES);
        $display("FLAG EDGE FAIL");
        $fatal(1, "flag_edge: time-out");
    end

endmodule
