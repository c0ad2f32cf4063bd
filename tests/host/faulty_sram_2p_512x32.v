// Two-port 512 x 32 memory model with one planted fault, under the kit macro's name.
// Fault 1 holds bit 13 of word 0x1A7 at 0; fault 2 forces bit 31 of port B's read data
// to 1 when it reads word 0x002; fault 3 inverts bit 0 of the fifth port A read of word
// 0x0F0, which March C- makes in its last element; fault 0 leaves the model fault-free.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    integer fault = 1;
    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 1;
    end

    reg [31:0] cells [0:511];
    integer    weak_reads = 0;
    reg [31:0] a_out;
    reg [31:0] b_out;

    wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        a_active = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire        b_active = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        b_read = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

    function [31:0] stored(input [8:0] address, input [31:0] value);
        stored = value;
        if (fault == 1 && address == 9'h1A7)
            stored[13] = 1'b0;
    endfunction

    always @(posedge a_clock) begin
        if (a_active && a_write)
            cells[a_address] <= stored(a_address, (cells[a_address] & ~a_mask) | (a_data & a_mask));
        else if (a_active && a_read) begin
            a_out <= cells[a_address];
            if (fault == 3 && a_address == 9'h0F0) begin
                weak_reads = weak_reads + 1;
                if (weak_reads == 5)
                    a_out <= cells[a_address] ^ 32'h0000_0001;
            end
        end
    end

    always @(posedge b_clock) begin
        if (b_active && b_write)
            cells[b_address] <= stored(b_address, (cells[b_address] & ~b_mask) | (b_data & b_mask));
        else if (b_active && b_read)
            b_out <= (fault == 2 && b_address == 9'h002) ? (cells[b_address] | 32'h8000_0000) : cells[b_address];
    end

    assign A_DOUT = a_out;
    assign B_DOUT = b_out;

endmodule
