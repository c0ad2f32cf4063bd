// Single-port 256 x 32 SRAM with its test collar.
module etu_sram_1p_256x32 (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         enable,
    input         write,
    input  [7:0]  address,
    input  [31:0] write_data,
    input  [31:0] write_mask,
    output [31:0] read_data,
    input  [13:0] mbist_command,
    input         mbist_select,
    output        mbist_mismatch
);

    wire          memory_enable;
    wire          bist_enable;
    wire          bist_memory_enable;
    wire          bist_write;
    wire [7:0]    bist_address;
    wire [31:0]   bist_data;

    etu_mbist_collar #(
        .ADDRESS_WIDTH(8),
        .TWO_PORT(0)
    ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .mbist_command(mbist_command),
        .mbist_select(mbist_select),
        .mbist_mismatch(mbist_mismatch),
        .a_enable(enable),
        .b_enable(1'b0),
        .a_read_data(read_data),
        .b_read_data(32'd0),
        .a_memory_enable(memory_enable),
        .b_memory_enable(),
        .bist_enable(bist_enable),
        .a_bist_memory_enable(bist_memory_enable),
        .b_bist_memory_enable(),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_data(bist_data)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM(write_mask),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(bist_memory_enable),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(~bist_write),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN(bist_data),
        .A_BIST_BM({32{1'b1}})
    );

endmodule
