// Live coefficient sets on clk, the clk side of the commit handshake, and the status snapshot.
// A commit seen on the synchronized request is held pending and then copies the shadow bus into the
// slot that is not current, which becomes current. That happens at a block opening once no block of
// the older set is in flight, or at once when the datapath is idle. A snapshot request copies the
// live status into registers that the register side reads. The acknowledges are kept through rst_n
// alone, so the register side, which may already have seen one, never finds both levels low while a
// request that it has withdrawn can still be taken.

module teq_coef_sets (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   pin_rst_n,
    input  logic                   pin_reg_rst_n,
    input  logic                   test_mode,
    input  logic                   scan_en,

    // commit handshake and shadow bus
    input  logic                   commit_req,
    output logic                   commit_busy,
    output logic                   commit_ack,
    input  logic                   shadow_mod,
    input  logic [10:0]            shadow_radius1,
    input  logic [10:0]            shadow_radius2,
    input  logic [10:0]            shadow_radius3,
    input  logic [2:0][11:0]       shadow_lin_i,
    input  logic [2:0][11:0]       shadow_lin_q,
    input  logic [2:0][11:0]       shadow_cub_i,
    input  logic [2:0][11:0]       shadow_cub_q,

    // scheduler
    input  logic                   block_open,
    input  logic                   block_active,
    output logic                   open_tag,
    output logic                   current_tag,

    // live sets
    output logic [1:0]             slot_mod,
    output logic [1:0][10:0]       slot_radius1,
    output logic [1:0][10:0]       slot_radius2,
    output logic [1:0][10:0]       slot_radius3,
    output logic [1:0][2:0][11:0]  slot_lin_i,
    output logic [1:0][2:0][11:0]  slot_lin_q,
    output logic [1:0][2:0][11:0]  slot_cub_i,
    output logic [1:0][2:0][11:0]  slot_cub_q,
    output logic [1:0]             slot_load,

    // status snapshot
    input  logic                   snap_req,
    output logic                   snap_ack,
    input  logic [13:0]            stat_recip,
    input  logic [15:0]            stat_blocks,
    input  logic [15:0]            stat_drops,
    input  logic [2:0]             stat_errors,
    output logic [13:0]            snap_recip,
    output logic [15:0]            snap_blocks,
    output logic [15:0]            snap_drops,
    output logic [2:0]             snap_errors
);

    // A block stays in flight for 896 cycles after it opens, through its fill and both passes.
    localparam logic [9:0] FLIGHT_CYCLES = 10'd896;

    // held-bus reset
    // The snapshot clears only while both reset pins are low, so a reset of one domain never moves
    // the bus that the register side may be reading.
    logic held_rst_n;

    teq_reset_sync u_held_rst_sync (
        .clk         (clk),
        .async_rst_n (pin_rst_n | pin_reg_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (held_rst_n)
    );

    // register-side levels
    // The synchronizers restart with rst_n and read 0 until primed is set, so a level that falls in that
    // time is not a real one.
    logic commit_req_sync;
    logic snap_req_sync;
    logic primed;

    teq_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_primed (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (primed)
    );

    teq_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_commit_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_req),
        .q     (commit_req_sync)
    );

    teq_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_snap_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snap_req),
        .q     (snap_req_sync)
    );

    // slot occupancy
    logic [1:0]      slot_free_q;
    logic [1:0][9:0] flight_count_q;
    logic            current_q;
    logic            other;
    logic            pending_q;
    logic            apply_ready;
    logic            apply;

    assign other       = !current_q;
    assign apply_ready = pending_q && slot_free_q[other];
    assign open_tag    = apply_ready ? other : current_q;
    assign current_tag = current_q;

    // A pending commit applies at a block opening, or at once when nothing is open or in flight.
    assign apply = apply_ready && (block_open || (slot_free_q[current_q] && !block_active));

    // The free flag is registered from the next count, so it rises in the cycle in which the count reaches zero.
    for (genvar slot = 0; slot < 2; slot++) begin : g_flight
        logic opens;

        assign opens = block_open && (open_tag == 1'(slot));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                flight_count_q[slot] <= 10'd0;
                slot_free_q[slot]    <= 1'b1;
            end else if (opens) begin
                flight_count_q[slot] <= FLIGHT_CYCLES;
                slot_free_q[slot]    <= 1'b0;
            end else begin
                if (flight_count_q[slot] != 10'd0) begin
                    flight_count_q[slot] <= flight_count_q[slot] - 10'd1;
                end
                slot_free_q[slot] <= (flight_count_q[slot] <= 10'd1);
            end
        end
    end

    // commit handshake
    // An acknowledge still up after rst_n means that the commit was applied before the reset, so it is
    // not taken again, and the acknowledge falls once the request is seen low.
    logic busy_q;
    logic ack_q;
    logic take;

    assign take = commit_req_sync && !ack_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q    <= 1'b0;
            pending_q <= 1'b0;
        end else if (!busy_q) begin
            busy_q    <= take;
            pending_q <= take;
        end else if (apply) begin
            pending_q <= 1'b0;
        end else if (ack_q && !commit_req_sync) begin
            busy_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            ack_q <= 1'b0;
        end else if (apply) begin
            ack_q <= 1'b1;
        end else if (ack_q && primed && !commit_req_sync) begin
            ack_q <= 1'b0;
        end
    end

    assign commit_busy = busy_q;
    assign commit_ack  = ack_q;

    // current set and load pulses
    logic [1:0] slot_load_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_q   <= 1'b0;
            slot_load_q <= 2'b00;
        end else if (apply) begin
            current_q   <= other;
            slot_load_q <= other ? 2'b10 : 2'b01;
        end else begin
            slot_load_q <= 2'b00;
        end
    end

    assign slot_load = slot_load_q;

    // live sets
    // Each slot is clocked only when it loads. The shadow bus is held from the request until the
    // acknowledge falls, so it is stable whenever apply is high.
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic              slot_clk;
        logic              mod_q;
        logic [10:0]       radius1_q;
        logic [10:0]       radius2_q;
        logic [10:0]       radius3_q;
        logic [2:0][11:0]  lin_i_q;
        logic [2:0][11:0]  lin_q_q;
        logic [2:0][11:0]  cub_i_q;
        logic [2:0][11:0]  cub_q_q;

        teq_clock_gate u_gate (
            .clk         (clk),
            .enable      (apply && (other == 1'(slot))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                mod_q     <= 1'b0;
                radius1_q <= 11'd0;
                radius2_q <= 11'd0;
                radius3_q <= 11'd0;
                lin_i_q   <= '0;
                lin_q_q   <= '0;
                cub_i_q   <= '0;
                cub_q_q   <= '0;
            end else begin
                mod_q     <= shadow_mod;
                radius1_q <= shadow_radius1;
                radius2_q <= shadow_radius2;
                radius3_q <= shadow_radius3;
                lin_i_q   <= shadow_lin_i;
                lin_q_q   <= shadow_lin_q;
                cub_i_q   <= shadow_cub_i;
                cub_q_q   <= shadow_cub_q;
            end
        end

        assign slot_mod[slot]     = mod_q;
        assign slot_radius1[slot] = radius1_q;
        assign slot_radius2[slot] = radius2_q;
        assign slot_radius3[slot] = radius3_q;
        assign slot_lin_i[slot]   = lin_i_q;
        assign slot_lin_q[slot]   = lin_q_q;
        assign slot_cub_i[slot]   = cub_i_q;
        assign slot_cub_q[slot]   = cub_q_q;
    end

    // held shadow bus
    // The register side refuses shadow writes while a commit is in progress, so the bus must not move
    // while busy is high. Busy is low in reset, which covers the clear by both resets together.
    shadow_held : assert property (
        @(posedge clk)
        busy_q && $past(busy_q) |-> $stable({shadow_mod, shadow_radius1, shadow_radius2, shadow_radius3,
                                             shadow_lin_i, shadow_lin_q, shadow_cub_i, shadow_cub_q})
    );

    // snapshot handshake
    logic snap_take;
    logic snap_ack_q;

    assign snap_take = snap_req_sync && !snap_ack_q;

    always_ff @(posedge clk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            snap_ack_q <= 1'b0;
        end else if (snap_take) begin
            snap_ack_q <= 1'b1;
        end else if (primed && !snap_req_sync) begin
            snap_ack_q <= 1'b0;
        end
    end

    assign snap_ack = snap_ack_q;

    // high-water flag
    // stat_errors[2] is the FIFO's live high-water level. Each snapshot copies the flag as it stands
    // before its edge and clears it at that edge, unless the level is high at that same edge, so no
    // set is lost between two snapshots.
    logic high_water_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_water_q <= 1'b0;
        end else begin
            high_water_q <= stat_errors[2] || (high_water_q && !snap_take);
        end
    end

    // snapshot registers
    logic        snapshot_clk;
    logic [13:0] snap_recip_q;
    logic [15:0] snap_blocks_q;
    logic [15:0] snap_drops_q;
    logic [2:0]  snap_errors_q;

    teq_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snap_take),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            snap_recip_q  <= 14'd0;
            snap_blocks_q <= 16'd0;
            snap_drops_q  <= 16'd0;
            snap_errors_q <= 3'd0;
        end else begin
            snap_recip_q  <= stat_recip;
            snap_blocks_q <= stat_blocks;
            snap_drops_q  <= stat_drops;
            snap_errors_q <= {high_water_q, stat_errors[1:0]};
        end
    end

    assign snap_recip  = snap_recip_q;
    assign snap_blocks = snap_blocks_q;
    assign snap_drops  = snap_drops_q;
    assign snap_errors = snap_errors_q;

endmodule
