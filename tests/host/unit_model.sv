// Bench stand-in for one unit on the register bus: sixteen words, a set latency and one error word.
module unit_model (
    input             clk,
    input             rst_n,
    input             rst_sync_n,       // for the answer, which the host domain samples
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

    wire answer = !bus_select && busy && count <= 1;
    wire error_word = address[7:0] == 8'hF0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 0;
            count <= 0;
        end else begin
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
            end else if (answer) begin
                busy <= 0;
            end else if (busy) begin
                count <= count - 1;
            end
        end
    end

    // ANSWER
    // Cleared at a clock edge only, as in the real units.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            bus_ready <= 0;
            bus_read_data <= 0;
            bus_error <= 0;
        end else begin
            bus_ready <= answer;
            bus_error <= answer && error_word;
            bus_read_data <= (answer && !write && !error_word) ? words[address[5:2]] : 32'd0;
        end
    end
endmodule
