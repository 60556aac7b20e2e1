// Menkar-TEQ: nonlinear turbo equalizer for 16APSK and 32APSK carriers, one flat macro, with LANES
// symbols per cycle (two in menkar_teq itself, one in menkar_teq_one_lane).
// Symbols are buffered in 256-cycle blocks; pass 1 demaps each block into soft symbols and a noise
// reciprocal, pass 2 regenerates the distortion from the soft symbols, cancels it and demaps again,
// and the scaled LLRs leave through a 512-word FIFO. Coefficients arrive over the register chain.

module menkar_teq #(
    parameter int         LANES = 2,
    parameter logic [3:0] METAL_REVISION = 4'd2
) (
    input  logic                clk,
    input  logic                reg_clk,
    input  logic                rst_n,
    input  logic                reg_rst_n,

    // sample input
    input  logic                in_valid,
    input  logic [24*LANES-1:0] in_data,

    // LLR output
    output logic                llr_valid,
    output logic [30*LANES-1:0] llr_data,
    input  logic                llr_ready,

    // register chain, west to east
    input  logic                cmd_in_req,
    input  logic                cmd_in_write,
    input  logic [1:0]          cmd_in_hop,
    input  logic [7:0]          cmd_in_addr,
    input  logic [15:0]         cmd_in_wdata,
    output logic                cmd_out_req,
    output logic                cmd_out_write,
    output logic [1:0]          cmd_out_hop,
    output logic [7:0]          cmd_out_addr,
    output logic [15:0]         cmd_out_wdata,

    // register chain responses, east to west
    input  logic                rsp_in_ack,
    input  logic                rsp_in_error,
    input  logic [15:0]         rsp_in_rdata,
    output logic                rsp_out_ack,
    output logic                rsp_out_error,
    output logic [15:0]         rsp_out_rdata,

    // test
    input  logic                scan_en,
    input  logic                test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]          scan_out
);

    // Scan chains are stitched in the layout flow, which drives these pins.
    assign scan_out = 8'd0;

    // resets
    logic core_rst_n;
    logic reg_core_rst_n;

    teq_reset_sync u_clk_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    teq_reset_sync u_reg_reset_sync (
        .clk         (reg_clk),
        .async_rst_n (reg_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (reg_core_rst_n)
    );

    // register chain and shadow registers
    logic              local_req;
    logic              local_write;
    logic [7:0]        local_addr;
    logic [11:0]       local_wdata;
    logic              local_ack;
    logic              local_error;
    logic [15:0]       local_rdata;
    logic              shadow_mod;
    logic [10:0]       shadow_radius1;
    logic [10:0]       shadow_radius2;
    logic [10:0]       shadow_radius3;
    logic [2:0][11:0]  shadow_lin_i;
    logic [2:0][11:0]  shadow_lin_q;
    logic [2:0][11:0]  shadow_cub_i;
    logic [2:0][11:0]  shadow_cub_q;
    logic              commit_req;
    logic              commit_busy;
    logic              commit_ack;
    logic              snap_req;
    logic              snap_ack;
    logic [13:0]       snap_recip;
    logic [15:0]       snap_blocks;
    logic [15:0]       snap_drops;
    logic [2:0]        snap_errors;

    teq_reg_chain u_reg_chain (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_core_rst_n),
        .cmd_in_req    (cmd_in_req),
        .cmd_in_write  (cmd_in_write),
        .cmd_in_hop    (cmd_in_hop),
        .cmd_in_addr   (cmd_in_addr),
        .cmd_in_wdata  (cmd_in_wdata),
        .rsp_out_ack   (rsp_out_ack),
        .rsp_out_error (rsp_out_error),
        .rsp_out_rdata (rsp_out_rdata),
        .cmd_out_req   (cmd_out_req),
        .cmd_out_write (cmd_out_write),
        .cmd_out_hop   (cmd_out_hop),
        .cmd_out_addr  (cmd_out_addr),
        .cmd_out_wdata (cmd_out_wdata),
        .rsp_in_ack    (rsp_in_ack),
        .rsp_in_error  (rsp_in_error),
        .rsp_in_rdata  (rsp_in_rdata),
        .local_req     (local_req),
        .local_write   (local_write),
        .local_addr    (local_addr),
        .local_wdata   (local_wdata),
        .local_ack     (local_ack),
        .local_error   (local_error),
        .local_rdata   (local_rdata)
    );

    teq_regfile #(
        .LANES          (LANES),
        .METAL_REVISION (METAL_REVISION)
    ) u_regfile (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_core_rst_n),
        .pin_rst_n      (rst_n),
        .pin_reg_rst_n  (reg_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .local_req      (local_req),
        .local_write    (local_write),
        .local_addr     (local_addr),
        .local_wdata    (local_wdata),
        .local_ack      (local_ack),
        .local_error    (local_error),
        .local_rdata    (local_rdata),
        .shadow_mod     (shadow_mod),
        .shadow_radius1 (shadow_radius1),
        .shadow_radius2 (shadow_radius2),
        .shadow_radius3 (shadow_radius3),
        .shadow_lin_i   (shadow_lin_i),
        .shadow_lin_q   (shadow_lin_q),
        .shadow_cub_i   (shadow_cub_i),
        .shadow_cub_q   (shadow_cub_q),
        .commit_req     (commit_req),
        .commit_busy    (commit_busy),
        .commit_ack     (commit_ack),
        .snap_req       (snap_req),
        .snap_ack       (snap_ack),
        .snap_recip     (snap_recip),
        .snap_blocks    (snap_blocks),
        .snap_drops     (snap_drops),
        .snap_errors    (snap_errors)
    );

    // live coefficient sets
    logic                  block_open;
    logic                  block_active;
    logic                  open_tag;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  current_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]            slot_mod;
    logic [1:0][10:0]      slot_radius1;
    logic [1:0][10:0]      slot_radius2;
    logic [1:0][10:0]      slot_radius3;
    logic [1:0][2:0][11:0] slot_lin_i;
    logic [1:0][2:0][11:0] slot_lin_q;
    logic [1:0][2:0][11:0] slot_cub_i;
    logic [1:0][2:0][11:0] slot_cub_q;
    logic [1:0]            slot_load;
    logic [13:0]           stat_recip;
    logic [15:0]           stat_blocks;
    logic [15:0]           stat_drops;
    logic                  stat_drop_error;
    logic                  stat_saturated;
    logic                  fifo_high_water;

    teq_coef_sets u_coef_sets (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .pin_rst_n      (rst_n),
        .pin_reg_rst_n  (reg_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .commit_req     (commit_req),
        .commit_busy    (commit_busy),
        .commit_ack     (commit_ack),
        .shadow_mod     (shadow_mod),
        .shadow_radius1 (shadow_radius1),
        .shadow_radius2 (shadow_radius2),
        .shadow_radius3 (shadow_radius3),
        .shadow_lin_i   (shadow_lin_i),
        .shadow_lin_q   (shadow_lin_q),
        .shadow_cub_i   (shadow_cub_i),
        .shadow_cub_q   (shadow_cub_q),
        .block_open     (block_open),
        .block_active   (block_active),
        .open_tag       (open_tag),
        .current_tag    (current_tag),
        .slot_mod       (slot_mod),
        .slot_radius1   (slot_radius1),
        .slot_radius2   (slot_radius2),
        .slot_radius3   (slot_radius3),
        .slot_lin_i     (slot_lin_i),
        .slot_lin_q     (slot_lin_q),
        .slot_cub_i     (slot_cub_i),
        .slot_cub_q     (slot_cub_q),
        .slot_load      (slot_load),
        .snap_req       (snap_req),
        .snap_ack       (snap_ack),
        .stat_recip     (stat_recip),
        .stat_blocks    (stat_blocks),
        .stat_drops     (stat_drops),
        .stat_errors    ({fifo_high_water, stat_saturated, stat_drop_error}),
        .snap_recip     (snap_recip),
        .snap_blocks    (snap_blocks),
        .snap_drops     (snap_drops),
        .snap_errors    (snap_errors)
    );

    // sample input
    logic                sample_valid;
    logic [24*LANES-1:0] sample_data;

    teq_input #(
        .LANES (LANES)
    ) u_input (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .sample_valid (sample_valid),
        .sample_data  (sample_data)
    );

    // scheduler
    logic        write_valid;
    logic [1:0]  write_bank;
    logic [7:0]  write_addr;
    logic        pass1_read;
    logic [1:0]  pass1_bank;
    logic [7:0]  pass1_addr;
    logic        pass1_tag;
    logic        pass1_parity;
    logic        pass1_first;
    logic        pass1_last;
    logic [1:0]  pass1_soft_bank;
    logic [8:0]  pass1_count;
    logic        pass2_read;
    logic        pass2_pseudo;
    logic        pass2_follow;
    logic [1:0]  pass2_soft_bank;
    logic [7:0]  pass2_addr;
    logic        pass2_tag;
    logic        pass2_parity;
    logic        pass2_first;
    logic        pass2_last;
    logic        pass2_sample_read;
    logic [1:0]  pass2_sample_bank;
    logic [7:0]  pass2_sample_addr;
    logic        pass2_start;
    logic        pass2_start_parity;
    logic [8:0]  pass2_start_count;
    logic        pass1_clock_enable;
    logic        pass2_clock_enable;
    logic        recip_saturated;

    teq_sched u_sched (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .sample_valid       (sample_valid),
        .block_open         (block_open),
        .block_active       (block_active),
        .open_tag           (open_tag),
        .write_valid        (write_valid),
        .write_bank         (write_bank),
        .write_addr         (write_addr),
        .pass1_read         (pass1_read),
        .pass1_bank         (pass1_bank),
        .pass1_addr         (pass1_addr),
        .pass1_tag          (pass1_tag),
        .pass1_parity       (pass1_parity),
        .pass1_first        (pass1_first),
        .pass1_last         (pass1_last),
        .pass1_soft_bank    (pass1_soft_bank),
        .pass1_count        (pass1_count),
        .pass2_read         (pass2_read),
        .pass2_pseudo       (pass2_pseudo),
        .pass2_follow       (pass2_follow),
        .pass2_soft_bank    (pass2_soft_bank),
        .pass2_addr         (pass2_addr),
        .pass2_tag          (pass2_tag),
        .pass2_parity       (pass2_parity),
        .pass2_first        (pass2_first),
        .pass2_last         (pass2_last),
        .pass2_sample_read  (pass2_sample_read),
        .pass2_sample_bank  (pass2_sample_bank),
        .pass2_sample_addr  (pass2_sample_addr),
        .pass2_start        (pass2_start),
        .pass2_start_parity (pass2_start_parity),
        .pass2_start_count  (pass2_start_count),
        .pass1_clock_enable (pass1_clock_enable),
        .pass2_clock_enable (pass2_clock_enable),
        .recip_saturated    (recip_saturated),
        .stat_blocks        (stat_blocks),
        .stat_saturated     (stat_saturated)
    );

    // sample banks
    // Pass-1 side band: {tag, soft bank, pair address, parity, first, last}.
    localparam int PASS1_SIDE = 13;

    logic                  pass1_valid;
    logic [24*LANES-1:0]   pass1_data;
    logic [PASS1_SIDE:0]   pass1_read_side;
    logic [PASS1_SIDE:0]   pass1_side;
    logic                  pass2_sample_valid;
    logic [24*LANES-1:0]   pass2_sample_data;

    assign pass1_read_side = {pass1_tag, pass1_soft_bank, pass1_addr, pass1_parity, pass1_first,
                              pass1_last};

    teq_sample_buf #(
        .LANES            (LANES),
        .PASS1_SIDE_WIDTH (PASS1_SIDE + 1)
    ) u_sample_buf (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .sample_data    (sample_data),
        .write_valid    (write_valid),
        .write_bank     (write_bank),
        .write_addr     (write_addr),
        .pass1_read     (pass1_read),
        .pass1_bank     (pass1_bank),
        .pass1_addr     (pass1_addr),
        .pass1_side     (pass1_read_side),
        .pass1_valid    (pass1_valid),
        .pass1_data     (pass1_data),
        .pass1_side_out (pass1_side),
        .pass2_read     (pass2_sample_read),
        .pass2_bank     (pass2_sample_bank),
        .pass2_addr     (pass2_sample_addr),
        .pass2_valid    (pass2_sample_valid),
        .pass2_data     (pass2_sample_data)
    );

    // point tables
    logic [1:0][10:0] pass1_a45;
    logic [1:0][10:0] pass1_b_c15;
    logic [1:0][10:0] pass1_b_s15;
    logic [1:0][10:0] pass1_b_c45;
    logic [1:0][10:0] pass1_c_r;
    logic [1:0][10:0] pass1_c_c22;
    logic [1:0][10:0] pass1_c_s22;
    logic [1:0][10:0] pass1_c_c45;
    logic [1:0][21:0] pass1_r2_squared;
    logic [1:0][10:0] pass2_a45;
    logic [1:0][10:0] pass2_b_c15;
    logic [1:0][10:0] pass2_b_s15;
    logic [1:0][10:0] pass2_b_c45;
    logic [1:0][10:0] pass2_c_r;
    logic [1:0][10:0] pass2_c_c22;
    logic [1:0][10:0] pass2_c_s22;
    logic [1:0][10:0] pass2_c_c45;
    logic [1:0][21:0] pass2_r2_squared;

    teq_points u_points_pass1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .slot_load    (slot_load),
        .slot_radius1 (slot_radius1),
        .slot_radius2 (slot_radius2),
        .slot_radius3 (slot_radius3),
        .a45          (pass1_a45),
        .b_c15        (pass1_b_c15),
        .b_s15        (pass1_b_s15),
        .b_c45        (pass1_b_c45),
        .c_r          (pass1_c_r),
        .c_c22        (pass1_c_c22),
        .c_s22        (pass1_c_s22),
        .c_c45        (pass1_c_c45),
        .r2_squared   (pass1_r2_squared)
    );

    teq_points u_points_pass2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .slot_load    (slot_load),
        .slot_radius1 (slot_radius1),
        .slot_radius2 (slot_radius2),
        .slot_radius3 (slot_radius3),
        .a45          (pass2_a45),
        .b_c15        (pass2_b_c15),
        .b_s15        (pass2_b_s15),
        .b_c45        (pass2_b_c45),
        .c_r          (pass2_c_r),
        .c_c22        (pass2_c_c22),
        .c_s22        (pass2_c_s22),
        .c_c45        (pass2_c_c45),
        .r2_squared   (pass2_r2_squared)
    );

    // per-lane results
    logic [LANES-1:0]            pass1_clk;
    logic [LANES-1:0]            pass2_clk;
    logic [LANES-1:0]            demap1_valid;
    logic [LANES-1:0][4:0][25:0] demap1_llr;
    logic [LANES-1:0][11:0]      demap1_near_i;
    logic [LANES-1:0][11:0]      demap1_near_q;
    logic [LANES-1:0][24:0]      demap1_error;
    logic [LANES-1:0]            demap1_mod;
    logic [LANES-1:0][12:0]      demap1_side;
    logic [LANES-1:0][7:0]       soft_i;
    logic [LANES-1:0][7:0]       soft_q;
    logic [LANES-1:0][15:0]      soft_word;
    logic [LANES-1:0]            regen_valid;
    logic [LANES-1:0][11:0]      regen_z_i;
    logic [LANES-1:0][11:0]      regen_z_q;
    logic [LANES-1:0]            regen_tag;
    logic [LANES-1:0][2:0]       regen_side;
    logic [LANES-1:0]            demap2_valid;
    logic [LANES-1:0][4:0][25:0] demap2_llr;
    logic [LANES-1:0][2:0]       demap2_side;
    logic [LANES-1:0][4:0][5:0]  scale_llr;

    // The lanes run in step, so the noise estimate and the soft banks take the valid and side band
    // of lane 0's pass 1, the reciprocals lane 0's pass-2 demapper input, and the FIFO the valid
    // and parity of lane 0's scaler. The set tag is not needed after the pass-1 demappers.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]            demap1_tag;
    logic [LANES-1:0]            soft_valid;
    logic [LANES-1:0][12:0]      soft_side;
    logic [LANES-1:0]            scale_valid;
    logic [LANES-1:0][2:0]       scale_side;
    /* verilator lint_on UNUSEDSIGNAL */

    // noise reciprocal
    logic [1:0][13:0] recip;
    /* verilator lint_off UNUSEDSIGNAL */
    logic             recip_done;
    /* verilator lint_on UNUSEDSIGNAL */

    teq_noise_est #(
        .LANES (LANES)
    ) u_noise_est (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .in_valid       (demap1_valid[0]),
        .in_error       (demap1_error),
        .in_first       (demap1_side[0][1]),
        .in_last        (demap1_side[0][0]),
        .in_parity      (demap1_side[0][2]),
        .in_count       (pass1_count),
        .apply_valid    (regen_valid[0]),
        .apply_first    (regen_side[0][1]),
        .apply_parity   (regen_side[0][2]),
        .recip          (recip),
        .out_done       (recip_done),
        .stat_recip     (stat_recip),
        .stat_saturated (recip_saturated)
    );

    // soft banks and pass-2 windows
    logic                        window_valid;
    logic                        window_tag;
    logic                        window_parity;
    logic                        window_first;
    logic                        window_last;
    logic [LANES-1:0][2:0][7:0]  window_x_i;
    logic [LANES-1:0][2:0][7:0]  window_x_q;
    logic [LANES-1:0][2:0][11:0] window_c_i;
    logic [LANES-1:0][2:0][11:0] window_c_q;

    teq_soft_buf #(
        .LANES (LANES)
    ) u_soft_buf (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .write_valid   (soft_valid[0]),
        .write_bank    (soft_side[0][12:11]),
        .write_addr    (soft_side[0][10:3]),
        .write_data    (soft_word),
        .write_first   (soft_side[0][1]),
        .write_parity  (soft_side[0][2]),
        .read          (pass2_read),
        .read_pseudo   (pass2_pseudo),
        .read_follow   (pass2_follow),
        .read_bank     (pass2_soft_bank),
        .read_addr     (pass2_addr),
        .read_tag      (pass2_tag),
        .read_parity   (pass2_parity),
        .read_first    (pass2_first),
        .read_last     (pass2_last),
        .window_valid  (window_valid),
        .window_tag    (window_tag),
        .window_parity (window_parity),
        .window_first  (window_first),
        .window_last   (window_last),
        .window_x_i    (window_x_i),
        .window_x_q    (window_x_q),
        .window_c_i    (window_c_i),
        .window_c_q    (window_c_q)
    );

    // Every window meets the sample of its centre pair.
    always @(posedge clk) begin
        if (!test_mode) begin
            assert ((window_valid != pass2_sample_valid) !== 1'b1)
                else $error("menkar_teq: pass-2 window and sample out of step");
        end
    end

    // lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        // pipeline clock gates
        teq_clock_gate u_pass1_gate (
            .clk         (clk),
            .enable      (pass1_clock_enable),
            .test_enable (scan_en),
            .gated_clk   (pass1_clk[lane])
        );

        teq_clock_gate u_pass2_gate (
            .clk         (clk),
            .enable      (pass2_clock_enable),
            .test_enable (scan_en),
            .gated_clk   (pass2_clk[lane])
        );

        // pass 1: demap and soft map
        teq_demap #(
            .NEAREST    (1),
            .SIDE_WIDTH (PASS1_SIDE)
        ) u_demap_pass1 (
            .clk        (pass1_clk[lane]),
            .rst_n      (core_rst_n),
            .in_valid   (pass1_valid),
            .in_i       (pass1_data[24*lane +: 12]),
            .in_q       (pass1_data[24*lane+12 +: 12]),
            .in_tag     (pass1_side[PASS1_SIDE]),
            .in_side    (pass1_side[PASS1_SIDE-1:0]),
            .slot_mod   (slot_mod),
            .a45        (pass1_a45),
            .b_c15      (pass1_b_c15),
            .b_s15      (pass1_b_s15),
            .b_c45      (pass1_b_c45),
            .c_r        (pass1_c_r),
            .c_c22      (pass1_c_c22),
            .c_s22      (pass1_c_s22),
            .c_c45      (pass1_c_c45),
            .r2_squared (pass1_r2_squared),
            .out_valid  (demap1_valid[lane]),
            .out_llr    (demap1_llr[lane]),
            .out_near_i (demap1_near_i[lane]),
            .out_near_q (demap1_near_q[lane]),
            .out_error  (demap1_error[lane]),
            .out_mod    (demap1_mod[lane]),
            .out_tag    (demap1_tag[lane]),
            .out_side   (demap1_side[lane])
        );

        teq_soft_map #(
            .SIDE_WIDTH (PASS1_SIDE)
        ) u_soft_map (
            .clk        (pass1_clk[lane]),
            .rst_n      (core_rst_n),
            .in_valid   (demap1_valid[lane]),
            .in_llr     (demap1_llr[lane]),
            .in_near_i  (demap1_near_i[lane]),
            .in_near_q  (demap1_near_q[lane]),
            .in_mod     (demap1_mod[lane]),
            .in_side    (demap1_side[lane]),
            .out_valid  (soft_valid[lane]),
            .out_soft_i (soft_i[lane]),
            .out_soft_q (soft_q[lane]),
            .out_side   (soft_side[lane])
        );

        assign soft_word[lane] = {soft_q[lane], soft_i[lane]};

        // pass 2: regenerate, demap, scale
        // Pass-2 side band: {parity, first, last}.
        teq_regen #(
            .SIDE_WIDTH (3)
        ) u_regen (
            .clk        (pass2_clk[lane]),
            .rst_n      (core_rst_n),
            .in_valid   (window_valid),
            .in_tag     (window_tag),
            .in_x_i     (window_x_i[lane]),
            .in_x_q     (window_x_q[lane]),
            .in_c_i     (window_c_i[lane]),
            .in_c_q     (window_c_q[lane]),
            .in_y_i     (pass2_sample_data[24*lane +: 12]),
            .in_y_q     (pass2_sample_data[24*lane+12 +: 12]),
            .slot_lin_i (slot_lin_i),
            .slot_lin_q (slot_lin_q),
            .slot_cub_i (slot_cub_i),
            .slot_cub_q (slot_cub_q),
            .in_side    ({window_parity, window_first, window_last}),
            .out_valid  (regen_valid[lane]),
            .out_z_i    (regen_z_i[lane]),
            .out_z_q    (regen_z_q[lane]),
            .out_tag    (regen_tag[lane]),
            .out_side   (regen_side[lane])
        );

        teq_demap #(
            .NEAREST    (0),
            .SIDE_WIDTH (3)
        ) u_demap_pass2 (
            .clk        (pass2_clk[lane]),
            .rst_n      (core_rst_n),
            .in_valid   (regen_valid[lane]),
            .in_i       (regen_z_i[lane]),
            .in_q       (regen_z_q[lane]),
            .in_tag     (regen_tag[lane]),
            .in_side    (regen_side[lane]),
            .slot_mod   (slot_mod),
            .a45        (pass2_a45),
            .b_c15      (pass2_b_c15),
            .b_s15      (pass2_b_s15),
            .b_c45      (pass2_b_c45),
            .c_r        (pass2_c_r),
            .c_c22      (pass2_c_c22),
            .c_s22      (pass2_c_s22),
            .c_c45      (pass2_c_c45),
            .r2_squared (pass2_r2_squared),
            .out_valid  (demap2_valid[lane]),
            .out_llr    (demap2_llr[lane]),
            /* verilator lint_off PINCONNECTEMPTY */
            .out_near_i (),
            .out_near_q (),
            .out_error  (),
            .out_mod    (),
            .out_tag    (),
            /* verilator lint_on PINCONNECTEMPTY */
            .out_side   (demap2_side[lane])
        );

        teq_llr_scale #(
            .SIDE_WIDTH (3)
        ) u_llr_scale (
            .clk       (pass2_clk[lane]),
            .rst_n     (core_rst_n),
            .in_valid  (demap2_valid[lane]),
            .in_llr    (demap2_llr[lane]),
            .in_parity (demap2_side[lane][2]),
            .recip     (recip),
            .in_side   (demap2_side[lane]),
            .out_valid (scale_valid[lane]),
            .out_llr   (scale_llr[lane]),
            .out_side  (scale_side[lane])
        );
    end

    // LLR FIFO and port registers
    logic                fifo_valid;
    logic [30*LANES-1:0] fifo_data;
    logic                fifo_take;

    teq_llr_fifo #(
        .LANES (LANES)
    ) u_llr_fifo (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .start           (pass2_start),
        .start_parity    (pass2_start_parity),
        .start_count     (pass2_start_count),
        .in_valid        (scale_valid[0]),
        .in_parity       (scale_side[0][2]),
        .in_data         (scale_llr),
        .out_valid       (fifo_valid),
        .out_data        (fifo_data),
        .out_take        (fifo_take),
        .stat_drops      (stat_drops),
        .stat_drop_error (stat_drop_error),
        .high_water      (fifo_high_water)
    );

    teq_output #(
        .LANES (LANES)
    ) u_output (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_take  (fifo_take),
        .llr_valid  (llr_valid),
        .llr_data   (llr_data),
        .llr_ready  (llr_ready)
    );

endmodule
