// Bench stand-in for one unit on the register bus: sixteen words, a set latency and one error word.
module unit_model (
    input             clk,
    input             rst_n,
    input      [7:0]  latency,
    input             bus_select,
    input             bus_write,
    input      [15:0] bus_address,
    input      [31:0] bus_write_data,
    input      [3:0]  bus_write_strobe,
    output reg        bus_ready,
    output reg [31:0] bus_read_data,
    output reg        bus_error
);
    reg [31:0] words [0:15];
    reg [7:0]  count;
    reg        busy;
    reg        write;
    reg [15:0] address;
    integer    selects = 0;
    integer    overlaps = 0;
    reg [15:0] last_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 0;
            bus_ready <= 0;
            bus_read_data <= 0;
            bus_error <= 0;
            count <= 0;
        end else begin
            bus_ready <= 0;
            bus_read_data <= 0;
            bus_error <= 0;
            if (bus_select) begin
                selects = selects + 1;
                last_address = bus_address;
                if (busy)
                    overlaps = overlaps + 1;
                busy <= 1;
                write <= bus_write;
                address <= bus_address;
                count <= latency;
                if (bus_write && bus_address[7:0] != 8'hF0)
                    words[bus_address[5:2]] <= bus_write_data;
            end else if (busy) begin
                if (count <= 1) begin
                    busy <= 0;
                    bus_ready <= 1;
                    bus_error <= address[7:0] == 8'hF0;
                    bus_read_data <= (write || address[7:0] == 8'hF0) ? 32'd0 : words[address[5:2]];
                end else begin
                    count <= count - 1;
                end
            end
        end
    end
endmodule
