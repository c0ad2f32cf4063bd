// Two-port 512 x 32 SRAM with its test collar.
module etu_sram_2p_512x32 (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         a_enable,
    input         a_write,
    input  [8:0]  a_address,
    input  [31:0] a_write_data,
    input  [31:0] a_write_mask,
    output [31:0] a_read_data,
    input         b_enable,
    input         b_write,
    input  [8:0]  b_address,
    input  [31:0] b_write_data,
    input  [31:0] b_write_mask,
    output [31:0] b_read_data,
    input  [13:0] mbist_command,
    input         mbist_select,
    output        mbist_mismatch
);

    wire          a_memory_enable;
    wire          b_memory_enable;
    wire          bist_enable;
    wire          a_bist_memory_enable;
    wire          b_bist_memory_enable;
    wire          bist_write;
    wire [8:0]    bist_address;
    wire [31:0]   bist_data;

    etu_mbist_collar #(
        .ADDRESS_WIDTH(9),
        .TWO_PORT(1)
    ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .mbist_command(mbist_command),
        .mbist_select(mbist_select),
        .mbist_mismatch(mbist_mismatch),
        .a_enable(a_enable),
        .b_enable(b_enable),
        .a_read_data(a_read_data),
        .b_read_data(b_read_data),
        .a_memory_enable(a_memory_enable),
        .b_memory_enable(b_memory_enable),
        .bist_enable(bist_enable),
        .a_bist_memory_enable(a_bist_memory_enable),
        .b_bist_memory_enable(b_bist_memory_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_data(bist_data)
    );

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(a_memory_enable),
        .A_WEN(a_write),
        .A_REN(~a_write),
        .A_ADDR(a_address),
        .A_DIN(a_write_data),
        .A_DLY(1'b1),
        .A_DOUT(a_read_data),
        .A_BM(a_write_mask),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(a_bist_memory_enable),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(~bist_write),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN(bist_data),
        .A_BIST_BM({32{1'b1}}),
        .B_CLK(clk),
        .B_MEN(b_memory_enable),
        .B_WEN(b_write),
        .B_REN(~b_write),
        .B_ADDR(b_address),
        .B_DIN(b_write_data),
        .B_DLY(1'b1),
        .B_DOUT(b_read_data),
        .B_BM(b_write_mask),
        .B_BIST_CLK(clk),
        .B_BIST_EN(bist_enable),
        .B_BIST_MEN(b_bist_memory_enable),
        .B_BIST_WEN(bist_write),
        .B_BIST_REN(~bist_write),
        .B_BIST_ADDR(bist_address),
        .B_BIST_DIN(bist_data),
        .B_BIST_BM({32{1'b1}})
    );

endmodule
