// Sample banks: four memories of one sample word each (24 bits a lane), written by the input stage
// and read by both passes.
// Requests are decoded into per-bank registers at the memory pins, read data goes straight into
// capture flops, and the bank mux for each pass follows one cycle later. Read data leaves three
// cycles after the request is registered here, four after it is presented.

module teq_sample_buf #(
    parameter int LANES = 2,
    parameter int PASS1_SIDE_WIDTH = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_mode,

    // writes, data one cycle ahead of the request
    input  logic [24*LANES-1:0]         sample_data,
    input  logic                        write_valid,
    input  logic [1:0]                  write_bank,
    input  logic [7:0]                  write_addr,

    // pass 1
    input  logic                        pass1_read,
    input  logic [1:0]                  pass1_bank,
    input  logic [7:0]                  pass1_addr,
    input  logic [PASS1_SIDE_WIDTH-1:0] pass1_side,
    output logic                        pass1_valid,
    output logic [24*LANES-1:0]         pass1_data,
    output logic [PASS1_SIDE_WIDTH-1:0] pass1_side_out,

    // pass 2
    input  logic                        pass2_read,
    input  logic [1:0]                  pass2_bank,
    input  logic [7:0]                  pass2_addr,
    output logic                        pass2_valid,
    output logic [24*LANES-1:0]         pass2_data
);

    localparam int WORD = 24 * LANES;

    // write data stages, to meet the bank request
    logic [WORD-1:0] data_stage_q;
    logic [WORD-1:0] write_data_q;

    always_ff @(posedge clk) begin
        data_stage_q <= sample_data;
        write_data_q <= data_stage_q;
    end

    // banks
    logic [3:0]           bank_read_q;
    logic [3:0]           bank_write_q;
    logic [3:0][7:0]      bank_addr_q;
    logic [3:0][WORD-1:0] bank_dout;
    logic [3:0][WORD-1:0] capture_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic write_select;
        logic pass1_select;
        logic pass2_select;

        assign write_select = write_valid && (write_bank == 2'(bank));
        assign pass1_select = pass1_read && (pass1_bank == 2'(bank));
        assign pass2_select = pass2_read && (pass2_bank == 2'(bank));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_read_q[bank]  <= 1'b0;
                bank_write_q[bank] <= 1'b0;
                bank_addr_q[bank]  <= 8'd0;
            end else begin
                bank_read_q[bank]  <= pass1_select || pass2_select;
                bank_write_q[bank] <= write_select;
                if (write_select) begin
                    bank_addr_q[bank] <= write_addr;
                end else if (pass1_select) begin
                    bank_addr_q[bank] <= pass1_addr;
                end else if (pass2_select) begin
                    bank_addr_q[bank] <= pass2_addr;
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

    // The two passes never read one bank in the same cycle.
    always @(posedge clk) begin
        if (!test_mode) begin
            assert ((pass1_read && pass2_read && (pass1_bank == pass2_bank)) !== 1'b1)
                else $error("teq_sample_buf: both passes read one bank");
        end
    end

    // read tracking: request, memory output, capture
    logic [2:0]                         pass1_pending_q;
    logic [2:0][1:0]                    pass1_bank_q;
    logic [2:0][PASS1_SIDE_WIDTH-1:0]   pass1_side_q;
    logic [2:0]                         pass2_pending_q;
    logic [2:0][1:0]                    pass2_bank_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass1_pending_q <= 3'd0;
            pass2_pending_q <= 3'd0;
        end else begin
            pass1_pending_q <= {pass1_pending_q[1:0], pass1_read};
            pass2_pending_q <= {pass2_pending_q[1:0], pass2_read};
        end
    end

    always_ff @(posedge clk) begin
        pass1_bank_q <= {pass1_bank_q[1:0], pass1_bank};
        pass1_side_q <= {pass1_side_q[1:0], pass1_side};
        pass2_bank_q <= {pass2_bank_q[1:0], pass2_bank};
    end

    // bank mux
    logic                        pass1_valid_q;
    logic [WORD-1:0]             pass1_data_q;
    logic [PASS1_SIDE_WIDTH-1:0] pass1_side_out_q;
    logic                        pass2_valid_q;
    logic [WORD-1:0]             pass2_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass1_valid_q <= 1'b0;
            pass2_valid_q <= 1'b0;
        end else begin
            pass1_valid_q <= pass1_pending_q[2];
            pass2_valid_q <= pass2_pending_q[2];
        end
    end

    always_ff @(posedge clk) begin
        pass1_data_q     <= capture_q[pass1_bank_q[2]];
        pass1_side_out_q <= pass1_side_q[2];
        pass2_data_q     <= capture_q[pass2_bank_q[2]];
    end

    assign pass1_valid    = pass1_valid_q;
    assign pass1_data     = pass1_data_q;
    assign pass1_side_out = pass1_side_out_q;
    assign pass2_valid    = pass2_valid_q;
    assign pass2_data     = pass2_data_q;

endmodule
