// Register file on reg_clk: shadow registers, commit and snapshot requests, and the read mux.
// A request from the chain is registered here, decoded and checked in the next cycle, and answered
// from a response register one cycle later. Shadow writes and commits are refused while the commit
// handshake is busy, so the shadow bus holds still whenever the clk side may copy it. The handshake
// levels on this side are cleared only by both resets, so reg_rst_n alone never withdraws a request
// that the clk side may still take.

module teq_regfile #(
    parameter int         LANES = 2,
    parameter logic [3:0] METAL_REVISION = 4'd2
) (
    input  logic              reg_clk,
    input  logic              reg_rst_n,
    input  logic              pin_rst_n,
    input  logic              pin_reg_rst_n,
    input  logic              test_mode,
    input  logic              scan_en,

    // chain
    input  logic              local_req,
    input  logic              local_write,
    input  logic [7:0]        local_addr,
    input  logic [11:0]       local_wdata,
    output logic              local_ack,
    output logic              local_error,
    output logic [15:0]       local_rdata,

    // shadow bus
    output logic              shadow_mod,
    output logic [10:0]       shadow_radius1,
    output logic [10:0]       shadow_radius2,
    output logic [10:0]       shadow_radius3,
    output logic [2:0][11:0]  shadow_lin_i,
    output logic [2:0][11:0]  shadow_lin_q,
    output logic [2:0][11:0]  shadow_cub_i,
    output logic [2:0][11:0]  shadow_cub_q,

    // commit handshake
    output logic              commit_req,
    input  logic              commit_busy,
    input  logic              commit_ack,

    // snapshot handshake and bus
    output logic              snap_req,
    input  logic              snap_ack,
    input  logic [13:0]       snap_recip,
    input  logic [15:0]       snap_blocks,
    input  logic [15:0]       snap_drops,
    input  logic [2:0]        snap_errors
);

    localparam logic [7:0] ADDR_COMMIT = 8'h10;
    localparam logic [7:0] ADDR_SNAPSHOT = 8'h11;
    localparam logic [7:0] ADDR_STAT_RECIP = 8'h18;
    localparam logic [7:0] ADDR_STAT_BLOCKS = 8'h19;
    localparam logic [7:0] ADDR_STAT_DROPS = 8'h1A;
    localparam logic [7:0] ADDR_STAT_ERRORS = 8'h1B;
    localparam logic [7:0] ADDR_REVISION = 8'h1E;
    localparam logic [7:0] ADDR_ID = 8'h1F;
    localparam logic [15:0] ID_VALUE = 16'h4D54;

    // held-bus reset
    // The shadow registers clear only while both reset pins are low, so a reset of one domain never
    // moves the bus that the clk side may be copying.
    logic held_rst_n;

    teq_reset_sync u_held_rst_sync (
        .clk         (reg_clk),
        .async_rst_n (pin_rst_n | pin_reg_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (held_rst_n)
    );

    // clk-side levels
    // On the held reset, so that after reg_rst_n alone they still show the true levels.
    logic busy_sync;
    logic commit_ack_sync;
    logic snap_ack_sync;

    teq_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_busy_sync (
        .clk   (reg_clk),
        .rst_n (held_rst_n),
        .d     (commit_busy),
        .q     (busy_sync)
    );

    teq_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_commit_ack_sync (
        .clk   (reg_clk),
        .rst_n (held_rst_n),
        .d     (commit_ack),
        .q     (commit_ack_sync)
    );

    teq_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_snap_ack_sync (
        .clk   (reg_clk),
        .rst_n (held_rst_n),
        .d     (snap_ack),
        .q     (snap_ack_sync)
    );

    // request registers
    logic        request_q;
    logic        write_q;
    logic [7:0]  addr_q;
    logic [11:0] wdata_q;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_q <= 1'b0;
            write_q   <= 1'b0;
            addr_q    <= 8'd0;
            wdata_q   <= 12'd0;
        end else begin
            request_q <= local_req;
            write_q   <= local_write;
            addr_q    <= local_addr;
            wdata_q   <= local_wdata;
        end
    end

    // address decode
    logic is_shadow;
    logic is_commit;
    logic is_snapshot;
    logic is_status;
    logic is_revision;
    logic is_id;
    logic is_mapped;

    assign is_shadow   = addr_q[7:4] == 4'h0;
    assign is_commit   = addr_q == ADDR_COMMIT;
    assign is_snapshot = addr_q == ADDR_SNAPSHOT;
    assign is_status   = addr_q[7:2] == ADDR_STAT_RECIP[7:2];
    assign is_revision = addr_q == ADDR_REVISION;
    assign is_id       = addr_q == ADDR_ID;
    assign is_mapped   = is_shadow || is_commit || is_snapshot || is_status || is_revision || is_id;

    // refusals
    logic commit_req_q;
    logic snap_req_q;
    logic commit_level_q;
    logic snap_level_q;
    logic commit_active;
    logic snapshot_active;
    logic refused;
    logic accepted;

    assign commit_active   = commit_level_q || busy_sync || commit_ack_sync;
    assign snapshot_active = snap_level_q || snap_ack_sync;

    assign refused = !is_mapped
                  || (write_q && (is_status || is_revision || is_id))
                  || (write_q && (is_shadow || is_commit) && commit_active)
                  || (write_q && is_snapshot && snapshot_active)
                  || (!write_q && is_status && snapshot_active);

    assign accepted = request_q && !refused;

    // held snapshot bus
    // The clk side copies the status only while a snapshot is in progress, so the bus must not move
    // while none is. The clear by both resets comes with the level and its synchronizer cleared too, so
    // the check starts once the held reset is released.
    snapshot_held : assert property (
        @(posedge reg_clk) disable iff (!held_rst_n)
        !snapshot_active && $past(!snapshot_active) |-> $stable({snap_recip, snap_blocks, snap_drops, snap_errors})
    );

    // write strobes
    logic shadow_write;
    logic commit_start;
    logic snapshot_start;

    assign shadow_write   = accepted && write_q && is_shadow;
    assign commit_start   = accepted && write_q && is_commit && wdata_q[0];
    assign snapshot_start = accepted && write_q && is_snapshot && wdata_q[0];

    // shadow clock gates, one per register
    logic [15:0] shadow_clk;

    for (genvar index = 0; index < 16; index++) begin : g_shadow_gate
        teq_clock_gate u_gate (
            .clk         (reg_clk),
            .enable      (shadow_write && (addr_q[3:0] == 4'(index))),
            .test_enable (scan_en),
            .gated_clk   (shadow_clk[index])
        );
    end

    // shadow registers
    logic mod_q;

    always_ff @(posedge shadow_clk[0] or negedge held_rst_n) begin
        if (!held_rst_n) begin
            mod_q <= 1'b0;
        end else begin
            mod_q <= wdata_q[0];
        end
    end

    logic [2:0][10:0] radius;

    for (genvar ring = 0; ring < 3; ring++) begin : g_radius
        logic [10:0] radius_q;

        always_ff @(posedge shadow_clk[1 + ring] or negedge held_rst_n) begin
            if (!held_rst_n) begin
                radius_q <= 11'd0;
            end else begin
                radius_q <= wdata_q[10:0];
            end
        end

        assign radius[ring] = radius_q;
    end

    // linear terms at 0x04 to 0x09, cubic terms at 0x0A to 0x0F, each as I then Q
    logic [2:0][11:0] lin_i;
    logic [2:0][11:0] lin_q;
    logic [2:0][11:0] cub_i;
    logic [2:0][11:0] cub_q;

    for (genvar tap = 0; tap < 3; tap++) begin : g_coef
        logic [11:0] lin_i_q;
        logic [11:0] lin_q_q;
        logic [11:0] cub_i_q;
        logic [11:0] cub_q_q;

        always_ff @(posedge shadow_clk[4 + 2 * tap] or negedge held_rst_n) begin
            if (!held_rst_n) begin
                lin_i_q <= 12'd0;
            end else begin
                lin_i_q <= wdata_q;
            end
        end

        always_ff @(posedge shadow_clk[5 + 2 * tap] or negedge held_rst_n) begin
            if (!held_rst_n) begin
                lin_q_q <= 12'd0;
            end else begin
                lin_q_q <= wdata_q;
            end
        end

        always_ff @(posedge shadow_clk[10 + 2 * tap] or negedge held_rst_n) begin
            if (!held_rst_n) begin
                cub_i_q <= 12'd0;
            end else begin
                cub_i_q <= wdata_q;
            end
        end

        always_ff @(posedge shadow_clk[11 + 2 * tap] or negedge held_rst_n) begin
            if (!held_rst_n) begin
                cub_q_q <= 12'd0;
            end else begin
                cub_q_q <= wdata_q;
            end
        end

        assign lin_i[tap] = lin_i_q;
        assign lin_q[tap] = lin_q_q;
        assign cub_i[tap] = cub_i_q;
        assign cub_q[tap] = cub_q_q;
    end

    assign shadow_mod     = mod_q;
    assign shadow_radius1 = radius[0];
    assign shadow_radius2 = radius[1];
    assign shadow_radius3 = radius[2];
    assign shadow_lin_i   = lin_i;
    assign shadow_lin_q   = lin_q;
    assign shadow_cub_i   = cub_i;
    assign shadow_cub_q   = cub_q;

    // handshake levels
    // These cross to the clk side. Only both resets clear them, so a commit or snapshot that has
    // started always finishes its four phases.
    always_ff @(posedge reg_clk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            commit_level_q <= 1'b0;
        end else if (commit_start) begin
            commit_level_q <= 1'b1;
        end else if (commit_ack_sync) begin
            commit_level_q <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            snap_level_q <= 1'b0;
        end else if (snapshot_start) begin
            snap_level_q <= 1'b1;
        end else if (snap_ack_sync) begin
            snap_level_q <= 1'b0;
        end
    end

    // requests as the controller sees them, cleared by reg_rst_n
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            commit_req_q <= 1'b0;
        end else if (commit_start) begin
            commit_req_q <= 1'b1;
        end else if (commit_ack_sync) begin
            commit_req_q <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            snap_req_q <= 1'b0;
        end else if (snapshot_start) begin
            snap_req_q <= 1'b1;
        end else if (snap_ack_sync) begin
            snap_req_q <= 1'b0;
        end
    end

    assign commit_req = commit_level_q;
    assign snap_req   = snap_level_q;

    // metal revision
    logic [3:0] metal_revision;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
        teq_metal_bit #(
            .VALUE (METAL_REVISION[bit_index])
        ) u_metal_bit (
            .value (metal_revision[bit_index])
        );
    end

    // read mux
    logic [15:0] read_data;

    always_comb begin
        read_data = 16'd0;
        case (addr_q)
            8'h00: read_data = {15'd0, mod_q};
            8'h01: read_data = {5'd0, radius[0]};
            8'h02: read_data = {5'd0, radius[1]};
            8'h03: read_data = {5'd0, radius[2]};
            8'h04: read_data = {{4{lin_i[0][11]}}, lin_i[0]};
            8'h05: read_data = {{4{lin_q[0][11]}}, lin_q[0]};
            8'h06: read_data = {{4{lin_i[1][11]}}, lin_i[1]};
            8'h07: read_data = {{4{lin_q[1][11]}}, lin_q[1]};
            8'h08: read_data = {{4{lin_i[2][11]}}, lin_i[2]};
            8'h09: read_data = {{4{lin_q[2][11]}}, lin_q[2]};
            8'h0A: read_data = {{4{cub_i[0][11]}}, cub_i[0]};
            8'h0B: read_data = {{4{cub_q[0][11]}}, cub_q[0]};
            8'h0C: read_data = {{4{cub_i[1][11]}}, cub_i[1]};
            8'h0D: read_data = {{4{cub_q[1][11]}}, cub_q[1]};
            8'h0E: read_data = {{4{cub_i[2][11]}}, cub_i[2]};
            8'h0F: read_data = {{4{cub_q[2][11]}}, cub_q[2]};
            ADDR_COMMIT: read_data = {14'd0, commit_active, commit_req_q};
            ADDR_SNAPSHOT: read_data = {14'd0, snapshot_active, snap_req_q};
            ADDR_STAT_RECIP: read_data = {2'd0, snap_recip};
            ADDR_STAT_BLOCKS: read_data = snap_blocks;
            ADDR_STAT_DROPS: read_data = snap_drops;
            ADDR_STAT_ERRORS: read_data = {13'd0, snap_errors};
            ADDR_REVISION: read_data = {10'd0, 2'(LANES), metal_revision};
            ADDR_ID: read_data = ID_VALUE;
            default: read_data = 16'd0;
        endcase
    end

    // response registers
    // Writes and refusals answer with zero data, and only an accepted read selects the snapshot bus.
    logic        response_ack_q;
    logic        response_error_q;
    logic [15:0] response_rdata_q;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            response_ack_q   <= 1'b0;
            response_error_q <= 1'b0;
            response_rdata_q <= 16'd0;
        end else begin
            response_ack_q   <= request_q;
            response_error_q <= request_q && refused;
            response_rdata_q <= (accepted && !write_q) ? read_data : 16'd0;
        end
    end

    assign local_ack   = response_ack_q;
    assign local_error = response_error_q;
    assign local_rdata = response_rdata_q;

endmodule
