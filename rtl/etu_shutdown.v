// Short-circuit detect path from scd_in to the compare output port registers.
module etu_shutdown (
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

    input      [3:0]  scd_in,
    output     [15:0] shutdown_force,
    output reg        irq
);

    localparam [5:0] WORD_MASK0   = 6'h00;
    localparam [5:0] WORD_MASK1   = 6'h01;
    localparam [5:0] WORD_MASK2   = 6'h02;
    localparam [5:0] WORD_MASK3   = 6'h03;
    localparam [5:0] WORD_STATUS  = 6'h04;
    localparam [5:0] WORD_RELEASE = 6'h05;
    localparam [5:0] WORD_CTRL    = 6'h06;

    reg [15:0] mask0;
    reg [15:0] mask1;
    reg [15:0] mask2;
    reg [15:0] mask3;
    reg [3:0]  detect_flag;
    reg [3:0]  irq_enable;

    // REGISTER ACCESS
    wire       write_access = bus_select & bus_write & (|bus_write_strobe);
    wire       read_access  = bus_select & ~bus_write;
    wire [5:0] word         = bus_address[7:2];
    wire       write_status = write_access & (word == WORD_STATUS);
    wire       write_ctrl   = write_access & (word == WORD_CTRL);
    wire [15:0] release_mask = (write_access & (word == WORD_RELEASE)) ? bus_write_data[15:0] : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask0      <= 16'd0;
            mask1      <= 16'd0;
            mask2      <= 16'd0;
            mask3      <= 16'd0;
            irq_enable <= 4'd0;
        end else if (write_access) begin
            if (word == WORD_MASK0) begin
                mask0 <= bus_write_data[15:0];
            end
            if (word == WORD_MASK1) begin
                mask1 <= bus_write_data[15:0];
            end
            if (word == WORD_MASK2) begin
                mask2 <= bus_write_data[15:0];
            end
            if (word == WORD_MASK3) begin
                mask3 <= bus_write_data[15:0];
            end
            if (write_ctrl) begin
                irq_enable <= bus_write_data[3:0];
            end
        end
    end

    // PORT REGISTER (EDGE 1)
    reg [3:0] detect_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_sample <= 4'd0;
        end else begin
            detect_sample <= scd_in;
        end
    end

    // STAGES ACROSS THE MIDDLE BAND (EDGES 2 AND 3)
    reg [15:0] request_stage;
    reg [15:0] carry_stage;

    wire [15:0] masked_request = ({16{detect_sample[0]}} & mask0)
                               | ({16{detect_sample[1]}} & mask1)
                               | ({16{detect_sample[2]}} & mask2)
                               | ({16{detect_sample[3]}} & mask3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_stage <= 16'd0;
            carry_stage   <= 16'd0;
        end else begin
            request_stage <= masked_request;
            carry_stage   <= request_stage;
        end
    end

    // FORCE REGISTERS IN THE EAST BAND (EDGE 4)
    // One register for each group of four compare channels, placed beside its group. It holds
    // the forced state until the host releases it, and a request still in the stages wins
    // over a release in the same cycle.
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : gen_group
            reg [3:0] force_state;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    force_state <= 4'd0;
                end else begin
                    force_state <= carry_stage[group*4 +: 4]
                                 | (force_state & ~release_mask[group*4 +: 4]);
                end
            end

            assign shutdown_force[group*4 +: 4] = force_state;
        end
    endgenerate

    // DETECT FLAGS
    wire [3:0] clear_flag = write_status ? bus_write_data[3:0] : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_flag <= 4'd0;
            irq         <= 1'b0;
        end else begin
            detect_flag <= detect_sample | (detect_flag & ~clear_flag);
            irq         <= |(detect_flag & irq_enable);
        end
    end

    // RESPONSE
    reg [31:0] read_value;

    always @(*) begin
        case (word)
            WORD_MASK0:  read_value = {16'd0, mask0};
            WORD_MASK1:  read_value = {16'd0, mask1};
            WORD_MASK2:  read_value = {16'd0, mask2};
            WORD_MASK3:  read_value = {16'd0, mask3};
            WORD_STATUS: read_value = {shutdown_force, 8'd0, detect_sample, detect_flag};
            WORD_CTRL:   read_value = {28'd0, irq_enable};
            default:     read_value = 32'd0;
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

endmodule
