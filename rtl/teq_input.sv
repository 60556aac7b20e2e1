// Sample port registers and the first stage toward the sample banks

module teq_input #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                in_valid,
    input  logic [24*LANES-1:0] in_data,
    output logic                sample_valid,
    output logic [24*LANES-1:0] sample_data
);

    // port registers
    // The valid register is held in reset by the synchronized reset, so that in_valid is ignored
    // while rst_n or its release is active.
    logic                port_valid_q;
    logic [24*LANES-1:0] port_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_data_q <= in_data;
    end

    // transport stage
    logic                sample_valid_q;
    logic [24*LANES-1:0] sample_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid_q <= 1'b0;
        end else begin
            sample_valid_q <= port_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        sample_data_q <= port_data_q;
    end

    assign sample_valid = sample_valid_q;
    assign sample_data  = sample_data_q;

endmodule
