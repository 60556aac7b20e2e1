// LLR port registers with a one-word skid register. llr_ready reaches only the port registers'
// load enable and two valid flops: the FIFO is offered a take that depends on the skid register
// alone, and a word taken while the port holds an unaccepted word waits in the skid register.

module teq_output #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                fifo_valid,
    input  logic [30*LANES-1:0] fifo_data,
    output logic                fifo_take,
    output logic                llr_valid,
    output logic [30*LANES-1:0] llr_data,
    input  logic                llr_ready
);

    logic                valid_q;
    logic [30*LANES-1:0] data_q;
    logic                skid_valid_q;
    logic [30*LANES-1:0] skid_data_q;
    logic                port_load;
    logic                word_ready;

    assign fifo_take  = fifo_valid && !skid_valid_q;
    assign port_load  = !valid_q || llr_ready;
    assign word_ready = skid_valid_q || fifo_valid;

    // valid flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q      <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (port_load) begin
                valid_q <= skid_valid_q || fifo_take;
            end
            if (skid_valid_q) begin
                skid_valid_q <= !port_load;
            end else begin
                skid_valid_q <= fifo_take && !port_load;
            end
        end
    end

    // The skid register copies every word taken, and its flag says whether the copy is still owed.
    always_ff @(posedge clk) begin
        if (fifo_take) begin
            skid_data_q <= fifo_data;
        end
    end

    // port data, changed only when a word arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= '0;
        end else if (port_load && word_ready) begin
            data_q <= skid_valid_q ? skid_data_q : fifo_data;
        end
    end

    assign llr_valid = valid_q;
    assign llr_data  = data_q;

endmodule
