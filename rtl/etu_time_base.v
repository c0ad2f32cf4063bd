// Prescaled 24-bit time counter shared by every timed unit.
module etu_time_base (
    input             clk,
    input             rst_n,
    input             rst_sync_n,   // for the answer, which the host domain samples

    input             bus_select,
    input             bus_write,
    input      [15:0] bus_address,
    input      [31:0] bus_write_data,
    input      [3:0]  bus_write_strobe,
    output reg        bus_ready,
    output reg [31:0] bus_read_data,
    output            bus_error,

    input             request_select,     // the host's request, one edge ahead of bus_select
    input             request_write,
    input      [15:0] request_address,
    input      [31:0] request_data,
    input      [3:0]  request_strobe,

    output reg [23:0] time_value,
    output reg        time_tick
);

    localparam [5:0] WORD_CTRL = 6'h00;
    localparam [5:0] WORD_TIME = 6'h01;

    reg        enable;
    reg  [7:0] prescaler;
    reg  [7:0] prescale_count;
    reg [23:0] time_held;             // the time as every consumer holds it

    // REGISTER ACCESS
    wire       write_access = bus_select & bus_write & (|bus_write_strobe);
    wire       read_access  = bus_select & ~bus_write;
    wire [5:0] word         = bus_address[7:2];
    wire       write_ctrl   = write_access & (word == WORD_CTRL);

    // Consumers see the counter one edge late, so a TB_TIME write loads it from the host's
    // request, one edge ahead of the bus, and consumers see the new time at the bus edge.
    wire       load_time    = request_select & request_write & (|request_strobe)
                            & (request_address[7:2] == WORD_TIME);

    reg [31:0] read_value;

    always @(*) begin
        case (word)
            WORD_CTRL: read_value = {16'd0, prescaler, 7'd0, enable};
            WORD_TIME: read_value = {8'd0, time_held};
            default:   read_value = 32'd0;
        endcase
    end

    assign bus_error = 1'b0;

    // A core reset clears the answer at an edge, so the host domain never samples it half cleared.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            bus_ready     <= 1'b0;
            bus_read_data <= 32'd0;
        end else begin
            bus_ready     <= bus_select;
            bus_read_data <= read_access ? read_value : 32'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable    <= 1'b1;
            prescaler <= 8'd0;
        end else if (write_ctrl) begin
            enable    <= bus_write_data[0];
            prescaler <= bus_write_data[15:8];
        end
    end

    // PRESCALER AND COUNTER
    // The count is compared with >= so that a prescaler lowered below the running count
    // takes effect at once instead of after a wrap of the count. A load keeps the count
    // running and wins over an advance in the same cycle.
    wire advance = enable & (prescale_count >= prescaler);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale_count <= 8'd0;
        end else if (!enable || advance) begin
            prescale_count <= 8'd0;
        end else begin
            prescale_count <= prescale_count + 8'd1;
        end
    end

    // A read returns the copy, one edge behind the counter, since the counter loads one edge
    // ahead of the consumers and the time stamps hold the consumers' value.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_held <= 24'd0;
        end else begin
            time_held <= time_value;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_value <= 24'd0;
            time_tick  <= 1'b0;
        end else begin
            time_tick <= advance & ~load_time;
            if (load_time) begin
                time_value <= request_data[23:0];
            end else if (advance) begin
                time_value <= time_value + 24'd1;
            end
        end
    end

endmodule
