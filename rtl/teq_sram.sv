// Single-port 256-word kit SRAM with separate read and write requests

module teq_sram #(
    parameter int WIDTH = 48
) (
    input  logic             clk,
    input  logic             test_mode,
    input  logic             read,
    input  logic             write,
    input  logic [7:0]       addr,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] read_data
);

    // The narrowest kit macro that holds the word. Its spare bits are written as zero and their
    // outputs are left open, so nothing reads them.
    localparam int MACRO_WIDTH = (WIDTH <= 16) ? 16 : (WIDTH <= 32) ? 32 : (WIDTH <= 48) ? 48 : 64;

    logic                   enable;
    logic [MACRO_WIDTH-1:0] macro_din;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [MACRO_WIDTH-1:0] macro_dout;
    /* verilator lint_on UNUSEDSIGNAL */

    // The memory is disabled in test mode, so that scan shift never writes or reads it.
    assign enable    = (read || write) && !test_mode;
    assign macro_din = MACRO_WIDTH'(write_data);
    assign read_data = macro_dout[WIDTH-1:0];

    // one access per cycle
    // An unknown request before reset has acted is not counted as a collision.
    always @(posedge clk) begin
        if (!test_mode) begin
            assert ((read && write) !== 1'b1)
                else $error("teq_sram: read and write requested in one cycle");
        end
    end

    if (MACRO_WIDTH == 16) begin : g_macro
        RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (enable),
            .A_WEN       (write),
            .A_REN       (read),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({MACRO_WIDTH{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (8'd0),
            .A_BIST_DIN  ({MACRO_WIDTH{1'b0}}),
            .A_BIST_BM   ({MACRO_WIDTH{1'b0}})
        );
    end else if (MACRO_WIDTH == 32) begin : g_macro
        RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (enable),
            .A_WEN       (write),
            .A_REN       (read),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({MACRO_WIDTH{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (8'd0),
            .A_BIST_DIN  ({MACRO_WIDTH{1'b0}}),
            .A_BIST_BM   ({MACRO_WIDTH{1'b0}})
        );
    end else if (MACRO_WIDTH == 48) begin : g_macro
        RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (enable),
            .A_WEN       (write),
            .A_REN       (read),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({MACRO_WIDTH{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (8'd0),
            .A_BIST_DIN  ({MACRO_WIDTH{1'b0}}),
            .A_BIST_BM   ({MACRO_WIDTH{1'b0}})
        );
    end else begin : g_macro
        RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (enable),
            .A_WEN       (write),
            .A_REN       (read),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({MACRO_WIDTH{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (8'd0),
            .A_BIST_DIN  ({MACRO_WIDTH{1'b0}}),
            .A_BIST_BM   ({MACRO_WIDTH{1'b0}})
        );
    end

endmodule
