// Sixteen input capture channels on the west edge.
module etu_capture (
    input              clk,
    input              rst_n,
    input              rst_sync_n,   // for the answer, which the host domain samples
    input              scan_enable,

    input              bus_select,
    input              bus_write,
    input       [15:0] bus_address,
    input       [31:0] bus_write_data,
    input       [3:0]  bus_write_strobe,
    output reg         bus_ready,
    output reg  [31:0] bus_read_data,
    output             bus_error,

    input       [23:0] time_value,
    input       [23:0] angle_value,

    input       [15:0] cap_in,

    output      [15:0]     event_valid,
    output      [16*5-1:0] event_dest,
    output      [16*53-1:0] event_word,
    input       [15:0]     event_grant,

    output             crank_level,
    output             crank_edge,
    output reg         irq
);

    localparam CHANNELS = 16;

    // TIME AND ANGLE STAGE
    reg [23:0] time_local;
    reg [23:0] angle_local;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_local  <= 24'd0;
            angle_local <= 24'd0;
        end else begin
            time_local  <= time_value;
            angle_local <= angle_value;
        end
    end

    // REQUEST REGISTER
    // The bus is registered here once because the channels span the whole west edge.
    reg        request_valid;
    reg        request_write;
    reg        request_store;         // write with at least one strobe
    reg [15:0] request_channel;       // one-hot, decoded before the register
    reg [3:0]  request_word;
    reg [20:0] request_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid   <= 1'b0;
            request_write   <= 1'b0;
            request_store   <= 1'b0;
            request_channel <= 16'd0;
            request_word    <= 4'd0;
            request_data    <= 21'd0;
        end else begin
            request_valid   <= bus_select;
            request_channel <= bus_select ? (16'd1 << bus_address[9:6]) : 16'd0;
            if (bus_select) begin
                request_write <= bus_write;
                request_store <= bus_write & (|bus_write_strobe);
                request_word  <= bus_address[5:2];
                request_data  <= bus_write_data[20:0];
            end
        end
    end

    // CHANNELS
    wire [CHANNELS*32-1:0] channel_read_data;
    wire [CHANNELS-1:0]    channel_level;
    wire [CHANNELS-1:0]    channel_edge;
    wire [CHANNELS-1:0]    channel_irq;

    genvar channel;
    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : gen_channel
            etu_capture_channel u_channel (
                .clk                 (clk),
                .rst_n               (rst_n),
                .scan_enable         (scan_enable),
                .cap_in              (cap_in[channel]),
                .time_local          (time_local),
                .angle_local         (angle_local),
                .register_select     (request_channel[channel]),
                .register_write      (request_store),
                .register_word       (request_word),
                .register_write_data (request_data),
                .register_read_data  (channel_read_data[channel*32 +: 32]),
                .event_valid         (event_valid[channel]),
                .event_dest          (event_dest[channel*5 +: 5]),
                .event_word          (event_word[channel*53 +: 53]),
                .event_grant         (event_grant[channel]),
                .level               (channel_level[channel]),
                .edge_pulse          (channel_edge[channel]),
                .irq_flag            (channel_irq[channel])
            );
        end
    endgenerate

    assign crank_level = channel_level[0];
    assign crank_edge  = channel_edge[0];

    // RESPONSE
    reg [31:0] read_value;
    integer    index;

    always @(*) begin
        read_value = 32'd0;
        for (index = 0; index < CHANNELS; index = index + 1) begin
            read_value = read_value | channel_read_data[index*32 +: 32];
        end
    end

    assign bus_error = 1'b0;

    // A core reset clears the answer at an edge, so the host domain never samples it half cleared.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            bus_ready     <= 1'b0;
            bus_read_data <= 32'd0;
        end else begin
            bus_ready     <= request_valid;
            bus_read_data <= (request_valid & ~request_write) ? read_value : 32'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq <= 1'b0;
        else
            irq <= |channel_irq;
    end

endmodule
