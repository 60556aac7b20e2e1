// LLR port registers with valid/ready handshake

module teq_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fifo_valid,
    input  logic [59:0] fifo_data,
    output logic        fifo_take,
    output logic        llr_valid,
    output logic [59:0] llr_data,
    input  logic        llr_ready
);

    logic        valid_q;
    logic [59:0] data_q;

    // The port register loads whenever it is empty or its word is taken in this cycle.
    assign fifo_take = fifo_valid && (!valid_q || llr_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else if (fifo_take) begin
            valid_q <= 1'b1;
        end else if (llr_ready) begin
            valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 60'd0;
        end else if (fifo_take) begin
            data_q <= fifo_data;
        end
    end

    assign llr_valid = valid_q;
    assign llr_data  = data_q;

endmodule
