// Test collar of one SRAM macro: BIST port drive from the broadcast command and a registered read check.
module etu_mbist_collar #(
    parameter ADDRESS_WIDTH = 9,
    parameter TWO_PORT = 0
) (
    input                          clk,
    input                          rst_n,
    input                          test_mode,
    input  [13:0]                  mbist_command,
    input                          mbist_select,
    output reg                     mbist_mismatch,
    input                          a_enable,
    input                          b_enable,
    input  [31:0]                  a_read_data,
    input  [31:0]                  b_read_data,
    output                         a_memory_enable,
    output                         b_memory_enable,
    output                         bist_enable,
    output                         a_bist_memory_enable,
    output                         b_bist_memory_enable,
    output                         bist_write,
    output [ADDRESS_WIDTH-1:0]     bist_address,
    output [31:0]                  bist_data
);

    // COMMAND DECODE
    wire in_range = (ADDRESS_WIDTH == 9) | ~mbist_command[8];
    wire port_present = (TWO_PORT != 0) | ~mbist_command[10];

    // COMMAND REGISTER
    reg                     request;
    reg                     access;
    reg                     write;
    reg                     port;
    reg                     data_bit;
    reg [ADDRESS_WIDTH-1:0] address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            access <= 1'b0;
        end else begin
            request <= mbist_command[13] & mbist_select;
            access <= mbist_command[12] & mbist_select & in_range & port_present;
        end
    end

    always @(posedge clk) begin
        write <= mbist_command[11];
        port <= mbist_command[10];
        data_bit <= mbist_command[9];
        address <= mbist_command[ADDRESS_WIDTH-1:0];
    end

    // BIST_EN SEQUENCE
    // The macro allows no access in the cycle before and the cycle after a BIST_EN change.
    // Both enables therefore wait until the request and three samples of the pin agree.
    reg       enabled;
    reg [1:0] enabled_history;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            enabled_history <= 2'b00;
        end else begin
            enabled <= request;
            enabled_history <= {enabled_history[0], enabled};
        end
    end

    wire steady = request & enabled & (&enabled_history);
    wire quiet = ~request & ~enabled & ~(|enabled_history);

    // MACRO PINS
    assign bist_enable = enabled & ~test_mode;
    assign a_memory_enable = a_enable & quiet & ~test_mode;
    assign b_memory_enable = b_enable & quiet & ~test_mode;
    assign a_bist_memory_enable = access & ~port & steady & ~test_mode;
    assign b_bist_memory_enable = access & port & steady & ~test_mode;
    assign bist_write = write;
    assign bist_address = address;
    assign bist_data = {32{data_bit}};

    // READ CHECK
    // DOUT settles late in the cycle, so only one XOR and an eight-bit OR sit before the
    // group flops, and the groups are combined one cycle later.
    reg       a_check;
    reg       b_check;
    reg       expected;
    reg [3:0] a_group;
    reg [3:0] b_group;

    wire [31:0] a_difference = a_read_data ^ {32{expected}};
    wire [31:0] b_difference = b_read_data ^ {32{expected}};

    always @(posedge clk) begin
        expected <= data_bit;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_check <= 1'b0;
            b_check <= 1'b0;
            a_group <= 4'd0;
            b_group <= 4'd0;
            mbist_mismatch <= 1'b0;
        end else begin
            a_check <= a_bist_memory_enable & ~write;
            b_check <= b_bist_memory_enable & ~write;
            a_group[0] <= a_check & (|a_difference[7:0]);
            a_group[1] <= a_check & (|a_difference[15:8]);
            a_group[2] <= a_check & (|a_difference[23:16]);
            a_group[3] <= a_check & (|a_difference[31:24]);
            b_group[0] <= b_check & (|b_difference[7:0]);
            b_group[1] <= b_check & (|b_difference[15:8]);
            b_group[2] <= b_check & (|b_difference[23:16]);
            b_group[3] <= b_check & (|b_difference[31:24]);
            mbist_mismatch <= (|a_group) | (|b_group);
        end
    end

endmodule
