// Memory start of the power-up check: the kit memories behind the RTL's memory wrapper, in a part started
// from a random two-state state, must read drawn words before anything is written: known, not all equal,
// not all zero, and not the same in the four memories.

`timescale 1ns / 1ps

module powerup_memories (
    input  logic        clk,
    input  logic        read,
    input  logic [7:0]  addr,
    output logic [15:0] data16,
    output logic [31:0] data32,
    output logic [47:0] data48,
    output logic [63:0] data64
);

    teq_sram #(.WIDTH(16)) u_sram16 (
        .clk (clk), .test_mode (1'b0), .read (read), .write (1'b0), .addr (addr),
        .write_data ('0), .read_data (data16)
    );

    teq_sram #(.WIDTH(32)) u_sram32 (
        .clk (clk), .test_mode (1'b0), .read (read), .write (1'b0), .addr (addr),
        .write_data ('0), .read_data (data32)
    );

    teq_sram #(.WIDTH(48)) u_sram48 (
        .clk (clk), .test_mode (1'b0), .read (read), .write (1'b0), .addr (addr),
        .write_data ('0), .read_data (data48)
    );

    teq_sram #(.WIDTH(64)) u_sram64 (
        .clk (clk), .test_mode (1'b0), .read (read), .write (1'b0), .addr (addr),
        .write_data ('0), .read_data (data64)
    );

endmodule

module memory_start_tb;

    localparam int WORDS = 8;

    logic        clk = 1'b0;
    logic        read = 1'b0;
    logic [7:0]  addr = '0;
    logic [15:0] data16;
    logic [31:0] data32;
    logic [47:0] data48;
    logic [63:0] data64;

    logic [63:0] words [4][WORDS];
    int          passed = 0;
    int          failed = 0;

    powerup_memories u_memories (.*);

    always #5 clk = !clk;

    function automatic void judge(int memory, int width);
        bit known = 1'b1;
        bit alike = 1'b1;
        bit zero = 1'b1;
        bit copied = 1'b1;
        for (int index = 0; index < WORDS; index++) begin
            logic [63:0] word;
            word = words[memory][index] & ((64'd1 << width) - 64'd1);
            if ($isunknown(word))
                known = 1'b0;
            if (word != (words[memory][0] & ((64'd1 << width) - 64'd1)))
                alike = 1'b0;
            if (word != '0)
                zero = 1'b0;
            if (word[15:0] != words[(memory + 1) % 4][index][15:0])
                copied = 1'b0;
        end
        if (known && !alike && !zero && !copied) begin
            passed++;
        end else begin
            failed++;
            $display("memory_start: the %0d-bit memory read known %0b, all alike %0b, all zero %0b, as the next %0b",
                     width, known, alike, zero, copied);
        end
    endfunction

    initial begin
        for (int index = 0; index < WORDS; index++) begin
            @(negedge clk);
            read = 1'b1;
            addr = 8'(37 * index + 5);
            @(posedge clk);
            #1;
            words[0][index] = 64'(data16);
            words[1][index] = 64'(data32);
            words[2][index] = 64'(data48);
            words[3][index] = data64;
        end
        read = 1'b0;
        judge(0, 16);
        judge(1, 32);
        judge(2, 48);
        judge(3, 64);
        $display("memory_start: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
