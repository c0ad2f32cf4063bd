// Sixteen output compare channels and the trigger outputs on the east edge.
module etu_compare #(
    parameter COMPARE_QUEUE_DEPTH = 2
) (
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

    input       [15:0] delivery_valid,
    input       [52:0] delivery_word,
    input       [4:0]  delivery_source,
    output      [15:0] credit_return,

    input       [15:0] shutdown_force,
    output      [15:0] cmp_out,
    output reg  [3:0]  trig_out,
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

    // INPUT REGISTER
    // The router delivers at most one word a cycle, so one input register serves all
    // sixteen destinations and the valid bit tells which channel takes it.
    reg [15:0] input_valid;
    reg [52:0] input_word;
    reg [4:0]  input_source;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid  <= 16'd0;
            input_word   <= 53'd0;
            input_source <= 5'd0;
        end else begin
            input_valid  <= delivery_valid;
            input_word   <= delivery_word;
            input_source <= delivery_source;
        end
    end

    // REQUEST REGISTER
    reg        request_valid;
    reg        request_write;
    reg        request_store;         // write with at least one strobe
    reg [15:0] request_channel;       // one-hot, decoded before the register
    reg [2:0]  request_word;
    reg [5:0]  request_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid   <= 1'b0;
            request_write   <= 1'b0;
            request_store   <= 1'b0;
            request_channel <= 16'd0;
            request_word    <= 3'd0;
            request_data    <= 6'd0;
        end else begin
            request_valid   <= bus_select;
            request_channel <= bus_select ? (16'd1 << bus_address[8:5]) : 16'd0;
            if (bus_select) begin
                request_write <= bus_write;
                request_store <= bus_write & (|bus_write_strobe);
                request_word  <= bus_address[4:2];
                request_data  <= bus_write_data[5:0];
            end
        end
    end

    // CHANNELS
    wire [CHANNELS*32-1:0] channel_read_data;
    wire [CHANNELS*4-1:0]  channel_trigger;
    wire [CHANNELS-1:0]    channel_irq;

    genvar channel;
    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : gen_channel
            etu_compare_channel #(
                .QUEUE_DEPTH (COMPARE_QUEUE_DEPTH)
            ) u_channel (
                .clk                 (clk),
                .rst_n               (rst_n),
                .scan_enable         (scan_enable),
                .time_local          (time_local),
                .angle_local         (angle_local),
                .push                (input_valid[channel]),
                .push_word           (input_word),
                .push_source         (input_source),
                .credit_return       (credit_return[channel]),
                .register_select     (request_channel[channel]),
                .register_write      (request_store),
                .register_word       (request_word),
                .register_write_data (request_data),
                .register_read_data  (channel_read_data[channel*32 +: 32]),
                .shutdown_force      (shutdown_force[channel]),
                .cmp_out             (cmp_out[channel]),
                .trigger_pulse       (channel_trigger[channel*4 +: 4]),
                .irq_flag            (channel_irq[channel])
            );
        end
    endgenerate

    // TRIGGER OUTPUTS
    reg [3:0] trigger_any;
    integer   index;

    always @(*) begin
        trigger_any = 4'd0;
        for (index = 0; index < CHANNELS; index = index + 1) begin
            trigger_any = trigger_any | channel_trigger[index*4 +: 4];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_out <= 4'd0;
        end else begin
            trig_out <= trigger_any;
        end
    end

    // RESPONSE
    reg [31:0] read_value;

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
