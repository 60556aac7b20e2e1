// Soft-symbol banks and the pass-2 window. Pass 1 writes one soft word per pair (16 bits a lane)
// into three memories; pass 2 reads them back with the same capture and mux stages as the sample
// banks, forms the cube of every symbol once, and holds the last word so that each window gets its
// next symbol from the following read. A pseudo read after the block's last word brings in the next
// block's first symbol, or zero, from the edge registers.

module teq_soft_buf #(
    parameter int LANES = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_mode,
    input  logic                        scan_en,

    // pass-1 writes
    input  logic                        write_valid,
    input  logic [1:0]                  write_bank,
    input  logic [7:0]                  write_addr,
    input  logic [16*LANES-1:0]         write_data,
    input  logic                        write_first,
    input  logic                        write_parity,

    // pass-2 reads
    input  logic                        read,
    input  logic                        read_pseudo,
    input  logic                        read_follow,
    input  logic [1:0]                  read_bank,
    input  logic [7:0]                  read_addr,
    input  logic                        read_tag,
    input  logic                        read_parity,
    input  logic                        read_first,
    input  logic                        read_last,

    // windows, per lane: 0 previous, 1 centre, 2 next
    output logic                        window_valid,
    output logic                        window_tag,
    output logic                        window_parity,
    output logic                        window_first,
    output logic                        window_last,
    output logic [LANES-1:0][2:0][7:0]  window_x_i,
    output logic [LANES-1:0][2:0][7:0]  window_x_q,
    output logic [LANES-1:0][2:0][11:0] window_c_i,
    output logic [LANES-1:0][2:0][11:0] window_c_q
);

    localparam int WORD = 16 * LANES;

    // write data stage
    logic [WORD-1:0] write_data_q;

    always_ff @(posedge clk) begin
        write_data_q <= write_data;
    end

    // banks
    logic [2:0]           bank_read_q;
    logic [2:0]           bank_write_q;
    logic [2:0][7:0]      bank_addr_q;
    logic [2:0][WORD-1:0] bank_dout;
    logic [2:0][WORD-1:0] capture_q;

    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
        logic write_select;
        logic read_select;

        assign write_select = write_valid && (write_bank == 2'(bank));
        assign read_select  = read && !read_pseudo && (read_bank == 2'(bank));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_read_q[bank]  <= 1'b0;
                bank_write_q[bank] <= 1'b0;
                bank_addr_q[bank]  <= 8'd0;
            end else begin
                bank_read_q[bank]  <= read_select;
                bank_write_q[bank] <= write_select;
                if (write_select) begin
                    bank_addr_q[bank] <= write_addr;
                end else if (read_select) begin
                    bank_addr_q[bank] <= read_addr;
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
            .write_data (write_data_q),
            .read_data  (bank_dout[bank])
        );

        // No logic between the memory output and its capture flop: the read uses most of the period.
        always_ff @(posedge clk) begin
            capture_q[bank] <= bank_dout[bank];
        end
    end

    // next-symbol edge registers
    // The first soft symbol of every block is kept by block parity, so that block n+2 cannot
    // overwrite the one that block n still needs.
    logic             next_clk;
    logic [1:0][15:0] next_q;

    teq_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (write_valid && write_first),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_q <= '0;
        end else begin
            next_q[write_parity] <= write_data[15:0];
        end
    end

    // read tracking: request, memory output, capture
    logic [2:0]      pending_q;
    logic [2:0]      pseudo_q;
    logic [2:0]      follow_q;
    logic [2:0][1:0] bank_q;
    logic [2:0]      tag_q;
    logic [2:0]      parity_q;
    logic [2:0]      first_q;
    logic [2:0]      last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 3'd0;
        end else begin
            pending_q <= {pending_q[1:0], read};
        end
    end

    always_ff @(posedge clk) begin
        pseudo_q <= {pseudo_q[1:0], read_pseudo};
        follow_q <= {follow_q[1:0], read_follow};
        bank_q   <= {bank_q[1:0], read_bank};
        tag_q    <= {tag_q[1:0], read_tag};
        parity_q <= {parity_q[1:0], read_parity};
        first_q  <= {first_q[1:0], read_first};
        last_q   <= {last_q[1:0], read_last};
    end

    // bank mux and pseudo read
    // The pseudo read's lane 0 is the next block's first symbol, kept under that block's parity,
    // or zero when the next block opened too late. Any other lane of it is zero and never used.
    logic            mux_valid_q;
    logic [4:0]      mux_side_q;
    logic [WORD-1:0] mux_data_q;
    logic [15:0]     edge_symbol;

    assign edge_symbol = follow_q[2] ? next_q[!parity_q[2]] : 16'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mux_valid_q <= 1'b0;
        end else begin
            mux_valid_q <= pending_q[2];
        end
    end

    always_ff @(posedge clk) begin
        mux_side_q <= {pseudo_q[2], tag_q[2], parity_q[2], first_q[2], last_q[2]};
        case ({pseudo_q[2], bank_q[2]})
            3'b000:  mux_data_q <= capture_q[0];
            3'b001:  mux_data_q <= capture_q[1];
            3'b010:  mux_data_q <= capture_q[2];
            default: mux_data_q <= WORD'(edge_symbol);
        endcase
    end

    // cubes
    logic [LANES-1:0]       cube_valid;
    logic [LANES-1:0][4:0]  cube_side;
    logic [LANES-1:0][7:0]  cube_x_i;
    logic [LANES-1:0][7:0]  cube_x_q;
    logic [LANES-1:0][11:0] cube_c_i;
    logic [LANES-1:0][11:0] cube_c_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        teq_cubic #(
            .SIDE_WIDTH (5)
        ) u_cubic (
            .clk      (clk),
            .rst_n    (rst_n),
            .in_valid (mux_valid_q),
            .in_x_i   (mux_data_q[16*lane +: 8]),
            .in_x_q   (mux_data_q[16*lane+8 +: 8]),
            .in_side  (mux_side_q),
            .out_valid(cube_valid[lane]),
            .out_x_i  (cube_x_i[lane]),
            .out_x_q  (cube_x_q[lane]),
            .out_c_i  (cube_c_i[lane]),
            .out_c_q  (cube_c_q[lane]),
            .out_side (cube_side[lane])
        );
    end

    // Every cube unit sees the same valid and side band, so the other lanes' copies must agree with
    // lane 0's.
    always @(posedge clk) begin
        if (!test_mode) begin
            for (int lane = 1; lane < LANES; lane++) begin
                assert (((cube_valid[lane] != cube_valid[0]) || (cube_side[lane] != cube_side[0])) !== 1'b1)
                    else $error("teq_soft_buf: cube units out of step");
            end
        end
    end

    // window
    // The current word waits for the next read, real or pseudo, whose lane 0 is the next symbol of
    // the word's last lane. The symbol before lane 0 is the last lane of the previous real word,
    // which across a block edge is the last symbol of the block before (zero after reset).
    logic                   next_pseudo;
    logic                   current_valid_q;
    logic [3:0]             current_side_q;
    logic [LANES-1:0][7:0]  current_x_i_q;
    logic [LANES-1:0][7:0]  current_x_q_q;
    logic [LANES-1:0][11:0] current_c_i_q;
    logic [LANES-1:0][11:0] current_c_q_q;
    logic [7:0]             previous_x_i_q;
    logic [7:0]             previous_x_q_q;
    logic [11:0]            previous_c_i_q;
    logic [11:0]            previous_c_q_q;

    assign next_pseudo = cube_side[0][4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid_q <= 1'b0;
            current_side_q  <= 4'd0;
            current_x_i_q   <= '0;
            current_x_q_q   <= '0;
            current_c_i_q   <= '0;
            current_c_q_q   <= '0;
            previous_x_i_q  <= 8'd0;
            previous_x_q_q  <= 8'd0;
            previous_c_i_q  <= 12'd0;
            previous_c_q_q  <= 12'd0;
        end else if (cube_valid[0]) begin
            if (next_pseudo) begin
                current_valid_q <= 1'b0;
            end else begin
                current_valid_q <= 1'b1;
                current_side_q  <= cube_side[0][3:0];
                current_x_i_q   <= cube_x_i;
                current_x_q_q   <= cube_x_q;
                current_c_i_q   <= cube_c_i;
                current_c_q_q   <= cube_c_q;
                previous_x_i_q  <= current_x_i_q[LANES-1];
                previous_x_q_q  <= current_x_q_q[LANES-1];
                previous_c_i_q  <= current_c_i_q[LANES-1];
                previous_c_q_q  <= current_c_q_q[LANES-1];
            end
        end
    end

    assign window_valid  = cube_valid[0] && current_valid_q;
    assign window_tag    = current_side_q[3];
    assign window_parity = current_side_q[2];
    assign window_first  = current_side_q[1];
    assign window_last   = current_side_q[0];

    // Symbols in carrier order, oldest first: the one before the word, the word's lanes, and lane 0
    // of the next read. Each lane's window is the three around it, so at two lanes lane 0 sees lane 1
    // of the word before and of its own word, and at one lane the window is the previous and next
    // address of the same lane.
    logic [LANES+1:0][7:0]  order_x_i;
    logic [LANES+1:0][7:0]  order_x_q;
    logic [LANES+1:0][11:0] order_c_i;
    logic [LANES+1:0][11:0] order_c_q;

    assign order_x_i = {cube_x_i[0], current_x_i_q, previous_x_i_q};
    assign order_x_q = {cube_x_q[0], current_x_q_q, previous_x_q_q};
    assign order_c_i = {cube_c_i[0], current_c_i_q, previous_c_i_q};
    assign order_c_q = {cube_c_q[0], current_c_q_q, previous_c_q_q};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_window
        assign window_x_i[lane] = order_x_i[lane +: 3];
        assign window_x_q[lane] = order_x_q[lane +: 3];
        assign window_c_i[lane] = order_c_i[lane +: 3];
        assign window_c_q[lane] = order_c_q[lane +: 3];
    end

endmodule
