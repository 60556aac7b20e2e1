// Reset synchronizer: asynchronous assertion, release after two clock edges

module teq_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // In test mode the pin drives the reset directly, so that scan controls it.
    assign sync_rst_n = test_mode ? async_rst_n : stage2_q;

endmodule
