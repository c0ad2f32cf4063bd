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
    // DOUT settles late in the cycle, so each byte only passes one OR or AND tree into its
    // group flop, and the compare with the expected bit follows one cycle later.
    reg       a_check;
    reg       b_check;
    reg       a_check_delayed;
    reg       b_check_delayed;
    reg       expected;
    reg       expected_delayed;
    reg [3:0] a_any_one;
    reg [3:0] a_all_ones;
    reg [3:0] b_any_one;
    reg [3:0] b_all_ones;

    always @(posedge clk) begin
        expected <= data_bit;
        expected_delayed <= expected;
        a_any_one <= {|a_read_data[31:24], |a_read_data[23:16], |a_read_data[15:8], |a_read_data[7:0]};
        a_all_ones <= {&a_read_data[31:24], &a_read_data[23:16], &a_read_data[15:8], &a_read_data[7:0]};
        b_any_one <= {|b_read_data[31:24], |b_read_data[23:16], |b_read_data[15:8], |b_read_data[7:0]};
        b_all_ones <= {&b_read_data[31:24], &b_read_data[23:16], &b_read_data[15:8], &b_read_data[7:0]};
    end

    wire a_wrong = expected_delayed ? ~(&a_all_ones) : (|a_any_one);
    wire b_wrong = expected_delayed ? ~(&b_all_ones) : (|b_any_one);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_check <= 1'b0;
            b_check <= 1'b0;
            a_check_delayed <= 1'b0;
            b_check_delayed <= 1'b0;
            mbist_mismatch <= 1'b0;
        end else begin
            a_check <= a_bist_memory_enable & ~write;
            b_check <= b_bist_memory_enable & ~write;
            a_check_delayed <= a_check;
            b_check_delayed <= b_check;
            mbist_mismatch <= (a_check_delayed & a_wrong) | (b_check_delayed & b_wrong);
        end
    end

endmodule
