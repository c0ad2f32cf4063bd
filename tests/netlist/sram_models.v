// Behavioural models of the four SRAM macros for netlist simulation, with a plantable stuck bit and an enable watch.

// SHARED STATE
// The testbench opens the watch while it shifts; every enable seen then is counted. A fault is planted in the
// one macro whose instance path contains +fault_macro=, at +fault_address=, bit +fault_bit=, stuck at +fault_value=.
package sram_watch;
    bit     watching = 0;
    int     enable_events = 0;
    string  fault_macro = "";
    int     fault_address = 0;
    int     fault_bit = 0;
    int     fault_value = 0;
    bit     fault_read = 0;

    function automatic void read_fault();
        if (fault_read) return;
        fault_read = 1;
        void'($value$plusargs("fault_macro=%s", fault_macro));
        void'($value$plusargs("fault_address=%d", fault_address));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
    endfunction

    function automatic bit contains(string path, string part);
        if (part.len() == 0 || part.len() > path.len()) return 0;
        for (int start = 0; start + part.len() <= path.len(); start++)
            if (path.substr(start, start + part.len() - 1) == part) return 1;
        return 0;
    endfunction

    function automatic void enable_seen(string path, string pin);
        if (!watching) return;
        enable_events++;
        if (enable_events <= 10) $display("ENABLE %s at %s during shift, %0t", pin, path, $time);
    endfunction
endpackage

// One port: the functional and BIST pins, muxed by BIST_EN as the macro does.
module sram_model_port #(
    parameter ADDRESS_BITS = 8
) (
    input                     CLK,
    input                     MEN,
    input                     WEN,
    input                     REN,
    input  [ADDRESS_BITS-1:0] ADDR,
    input  [31:0]             DIN,
    input  [31:0]             BM,
    input                     BIST_CLK,
    input                     BIST_EN,
    input                     BIST_MEN,
    input                     BIST_WEN,
    input                     BIST_REN,
    input  [ADDRESS_BITS-1:0] BIST_ADDR,
    input  [31:0]             BIST_DIN,
    input  [31:0]             BIST_BM,
    output                    clock,
    output                    enable,
    output                    write,
    output                    read,
    output [ADDRESS_BITS-1:0] address,
    output [31:0]             data,
    output [31:0]             mask
);
    assign clock = BIST_EN ? BIST_CLK : CLK;
    assign enable = BIST_EN ? BIST_MEN : MEN;
    assign write = BIST_EN ? BIST_WEN : WEN;
    assign read = BIST_EN ? BIST_REN : REN;
    assign address = BIST_EN ? BIST_ADDR : ADDR;
    assign data = BIST_EN ? BIST_DIN : DIN;
    assign mask = BIST_EN ? BIST_BM : BM;

    // ENABLE WATCH
    always @(posedge MEN) sram_watch::enable_seen($sformatf("%m"), "MEN");
    always @(posedge BIST_MEN) sram_watch::enable_seen($sformatf("%m"), "BIST_MEN");
    always @(posedge BIST_EN) sram_watch::enable_seen($sformatf("%m"), "BIST_EN");
    always @(posedge clock) begin
        if (MEN || BIST_MEN || BIST_EN) sram_watch::enable_seen($sformatf("%m"), "an enable at the clock");
    end
endmodule

// The cell array with up to two ports. A read with write passes the new word through, as the macro does.
module sram_model_array #(
    parameter ADDRESS_BITS = 8,
    parameter PORTS = 1
) (
    input                     a_clock,
    input                     a_enable,
    input                     a_write,
    input                     a_read,
    input  [ADDRESS_BITS-1:0] a_address,
    input  [31:0]             a_data,
    input  [31:0]             a_mask,
    output reg [31:0]         a_read_data,
    input                     b_clock,
    input                     b_enable,
    input                     b_write,
    input                     b_read,
    input  [ADDRESS_BITS-1:0] b_address,
    input  [31:0]             b_data,
    input  [31:0]             b_mask,
    output reg [31:0]         b_read_data
);
    reg [31:0] cells [0:(1 << ADDRESS_BITS) - 1];
    bit        faulty = 0;

    initial begin
        sram_watch::read_fault();
        faulty = sram_watch::contains($sformatf("%m"), sram_watch::fault_macro);
        if (faulty) $display("FAULT planted in %m: address %0d bit %0d stuck at %0d", sram_watch::fault_address,
                             sram_watch::fault_bit, sram_watch::fault_value);
    end

    function automatic [31:0] stored(input [ADDRESS_BITS-1:0] at, input [31:0] value);
        stored = value;
        if (faulty && at == sram_watch::fault_address[ADDRESS_BITS-1:0])
            stored[sram_watch::fault_bit] = sram_watch::fault_value[0];
    endfunction

    always @(posedge a_clock) begin
        if (a_enable && a_write) begin
            cells[a_address] <= stored(a_address, (cells[a_address] & ~a_mask) | (a_data & a_mask));
            if (a_read) a_read_data <= stored(a_address, (cells[a_address] & ~a_mask) | (a_data & a_mask));
        end else if (a_enable && a_read) begin
            a_read_data <= stored(a_address, cells[a_address]);
        end
    end

    generate
        if (PORTS == 2) begin : g_port_b
            always @(posedge b_clock) begin
                if (b_enable && b_write) begin
                    cells[b_address] <= stored(b_address, (cells[b_address] & ~b_mask) | (b_data & b_mask));
                    if (b_read) b_read_data <= stored(b_address, (cells[b_address] & ~b_mask) | (b_data & b_mask));
                end else if (b_enable && b_read) begin
                    b_read_data <= stored(b_address, cells[b_address]);
                end
            end
        end
    endgenerate
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
    input  [31:0] A_BIST_BM
);
    wire             a_clock;
    wire             a_enable;
    wire             a_write;
    wire             a_read;
    wire [8:0]       a_address;
    wire [31:0]      a_data;
    wire [31:0]      a_mask;

    sram_model_port #(.ADDRESS_BITS(9)) u_port_a (
        .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .BM(A_BM),
        .BIST_CLK(A_BIST_CLK), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN),
        .BIST_REN(A_BIST_REN), .BIST_ADDR(A_BIST_ADDR), .BIST_DIN(A_BIST_DIN), .BIST_BM(A_BIST_BM),
        .clock(a_clock), .enable(a_enable), .write(a_write), .read(a_read), .address(a_address),
        .data(a_data), .mask(a_mask));

    sram_model_array #(.ADDRESS_BITS(9), .PORTS(1)) u_array (
        .a_clock(a_clock), .a_enable(a_enable), .a_write(a_write), .a_read(a_read), .a_address(a_address),
        .a_data(a_data), .a_mask(a_mask), .a_read_data(A_DOUT),
        .b_clock(1'b0), .b_enable(1'b0), .b_write(1'b0), .b_read(1'b0), .b_address(9'd0),
        .b_data(32'd0), .b_mask(32'd0), .b_read_data());
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);
    wire             a_clock;
    wire             a_enable;
    wire             a_write;
    wire             a_read;
    wire [7:0]       a_address;
    wire [31:0]      a_data;
    wire [31:0]      a_mask;

    sram_model_port #(.ADDRESS_BITS(8)) u_port_a (
        .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .BM(A_BM),
        .BIST_CLK(A_BIST_CLK), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN),
        .BIST_REN(A_BIST_REN), .BIST_ADDR(A_BIST_ADDR), .BIST_DIN(A_BIST_DIN), .BIST_BM(A_BIST_BM),
        .clock(a_clock), .enable(a_enable), .write(a_write), .read(a_read), .address(a_address),
        .data(a_data), .mask(a_mask));

    sram_model_array #(.ADDRESS_BITS(8), .PORTS(1)) u_array (
        .a_clock(a_clock), .a_enable(a_enable), .a_write(a_write), .a_read(a_read), .a_address(a_address),
        .a_data(a_data), .a_mask(a_mask), .a_read_data(A_DOUT),
        .b_clock(1'b0), .b_enable(1'b0), .b_write(1'b0), .b_read(1'b0), .b_address(8'd0),
        .b_data(32'd0), .b_mask(32'd0), .b_read_data());
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);
    wire             a_clock;
    wire             a_enable;
    wire             a_write;
    wire             a_read;
    wire [7:0]       a_address;
    wire [31:0]      a_data;
    wire [31:0]      a_mask;

    sram_model_port #(.ADDRESS_BITS(8)) u_port_a (
        .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .BM(A_BM),
        .BIST_CLK(A_BIST_CLK), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN),
        .BIST_REN(A_BIST_REN), .BIST_ADDR(A_BIST_ADDR), .BIST_DIN(A_BIST_DIN), .BIST_BM(A_BIST_BM),
        .clock(a_clock), .enable(a_enable), .write(a_write), .read(a_read), .address(a_address),
        .data(a_data), .mask(a_mask));

    wire             b_clock;
    wire             b_enable;
    wire             b_write;
    wire             b_read;
    wire [7:0]       b_address;
    wire [31:0]      b_data;
    wire [31:0]      b_mask;

    sram_model_port #(.ADDRESS_BITS(8)) u_port_b (
        .CLK(B_CLK), .MEN(B_MEN), .WEN(B_WEN), .REN(B_REN), .ADDR(B_ADDR), .DIN(B_DIN), .BM(B_BM),
        .BIST_CLK(B_BIST_CLK), .BIST_EN(B_BIST_EN), .BIST_MEN(B_BIST_MEN), .BIST_WEN(B_BIST_WEN),
        .BIST_REN(B_BIST_REN), .BIST_ADDR(B_BIST_ADDR), .BIST_DIN(B_BIST_DIN), .BIST_BM(B_BIST_BM),
        .clock(b_clock), .enable(b_enable), .write(b_write), .read(b_read), .address(b_address),
        .data(b_data), .mask(b_mask));

    sram_model_array #(.ADDRESS_BITS(8), .PORTS(2)) u_array (
        .a_clock(a_clock), .a_enable(a_enable), .a_write(a_write), .a_read(a_read), .a_address(a_address),
        .a_data(a_data), .a_mask(a_mask), .a_read_data(A_DOUT),
        .b_clock(b_clock), .b_enable(b_enable), .b_write(b_write), .b_read(b_read), .b_address(b_address),
        .b_data(b_data), .b_mask(b_mask), .b_read_data(B_DOUT));
endmodule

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
    wire             a_clock;
    wire             a_enable;
    wire             a_write;
    wire             a_read;
    wire [8:0]       a_address;
    wire [31:0]      a_data;
    wire [31:0]      a_mask;

    sram_model_port #(.ADDRESS_BITS(9)) u_port_a (
        .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .BM(A_BM),
        .BIST_CLK(A_BIST_CLK), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN),
        .BIST_REN(A_BIST_REN), .BIST_ADDR(A_BIST_ADDR), .BIST_DIN(A_BIST_DIN), .BIST_BM(A_BIST_BM),
        .clock(a_clock), .enable(a_enable), .write(a_write), .read(a_read), .address(a_address),
        .data(a_data), .mask(a_mask));

    wire             b_clock;
    wire             b_enable;
    wire             b_write;
    wire             b_read;
    wire [8:0]       b_address;
    wire [31:0]      b_data;
    wire [31:0]      b_mask;

    sram_model_port #(.ADDRESS_BITS(9)) u_port_b (
        .CLK(B_CLK), .MEN(B_MEN), .WEN(B_WEN), .REN(B_REN), .ADDR(B_ADDR), .DIN(B_DIN), .BM(B_BM),
        .BIST_CLK(B_BIST_CLK), .BIST_EN(B_BIST_EN), .BIST_MEN(B_BIST_MEN), .BIST_WEN(B_BIST_WEN),
        .BIST_REN(B_BIST_REN), .BIST_ADDR(B_BIST_ADDR), .BIST_DIN(B_BIST_DIN), .BIST_BM(B_BIST_BM),
        .clock(b_clock), .enable(b_enable), .write(b_write), .read(b_read), .address(b_address),
        .data(b_data), .mask(b_mask));

    sram_model_array #(.ADDRESS_BITS(9), .PORTS(2)) u_array (
        .a_clock(a_clock), .a_enable(a_enable), .a_write(a_write), .a_read(a_read), .a_address(a_address),
        .a_data(a_data), .a_mask(a_mask), .a_read_data(A_DOUT),
        .b_clock(b_clock), .b_enable(b_enable), .b_write(b_write), .b_read(b_read), .b_address(b_address),
        .b_data(b_data), .b_mask(b_mask), .b_read_data(B_DOUT));
endmodule
