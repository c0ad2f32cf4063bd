// One capture channel: port register, glitch filter, stamps and a router source.
module etu_capture_channel (
    input             clk,
    input             rst_n,
    input             scan_enable,

    input             cap_in,
    input      [23:0] time_local,
    input      [23:0] angle_local,

    input             register_select,
    input             register_write,
    input      [3:0]  register_word,
    input      [20:0] register_write_data,
    output reg [31:0] register_read_data,

    output reg        event_valid,
    output reg [4:0]  event_dest,
    output reg [52:0] event_word,
    input             event_grant,

    output reg        level,
    output reg        edge_pulse,
    output            irq_flag
);

    localparam [3:0] WORD_CTRL   = 4'h0;
    localparam [3:0] WORD_FILTER = 4'h1;
    localparam [3:0] WORD_STATUS = 4'h2;
    localparam [3:0] WORD_TIME   = 4'h3;
    localparam [3:0] WORD_ANGLE  = 4'h4;
    localparam [3:0] WORD_COUNT  = 4'h5;

    reg        input_sample;          // port register
    reg [15:0] hold_count;            // cycles the new level must still be held
    reg [15:0] filter_length;

    reg        enable;
    reg [1:0]  edge_select;
    reg        overrun_irq_enable;
    reg        edge_irq_enable;
    reg [4:0]  destination;
    reg [4:0]  compare_control;

    reg        overrun;
    reg        edge_flag;
    reg        dropped;               // an edge was dropped since the last event sent
    reg [23:0] stamp_time;
    reg [23:0] stamp_angle;
    reg [15:0] edge_count;

    // PORT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_sample <= 1'b0;
        end else begin
            input_sample <= cap_in;
        end
    end

    // GLITCH FILTER
    // The count reloads with the filter length while the input agrees with the level and
    // counts down while it differs, so a new length applies from the next input change.
    // Lengths 0 and 1 both accept in the first differing cycle.
    wire differs = input_sample ^ level;
    wire accept  = differs & (hold_count[15:1] == 15'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 16'd1;
            level      <= 1'b0;
            edge_pulse <= 1'b0;
        end else begin
            edge_pulse <= accept;
            if (accept) begin
                level <= input_sample;
            end
            if (differs && !accept) begin
                hold_count <= hold_count - 16'd1;
            end else begin
                hold_count <= filter_length;
            end
        end
    end

    // CLOCK GATES
    // Each gate also opens while the reset is asserted, so that its registers take their reset
    // values at a clock edge too. A simulation that starts in reset sees no falling reset edge.
    wire in_reset = ~rst_n;

    // STAMPS
    wire stamp_clk;

    etu_clock_gate u_stamp_gate (
        .clk         (clk),
        .enable      (accept | in_reset),
        .scan_enable (scan_enable),
        .gated_clk   (stamp_clk)
    );

    always @(posedge stamp_clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_time  <= 24'd0;
            stamp_angle <= 24'd0;
            edge_count  <= 16'd0;
        end else begin
            stamp_time  <= time_local;
            stamp_angle <= angle_local;
            edge_count  <= edge_count + 16'd1;
        end
    end

    // EVENT SOURCE
    // A grant in this cycle frees the output register at the coming edge, so a new edge
    // may reload it at that same edge.
    wire       edge_match   = input_sample ? edge_select[0] : edge_select[1];
    wire       send_wanted  = accept & enable & edge_match;
    wire       slot_free    = ~event_valid | event_grant;
    wire       send         = send_wanted & slot_free;
    wire       drop         = send_wanted & ~slot_free;
    wire [4:0] send_control = destination[4] ? {3'b000, dropped, input_sample} : compare_control;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            dropped     <= 1'b0;
        end else begin
            if (send) begin
                event_valid <= 1'b1;
            end else if (event_grant) begin
                event_valid <= 1'b0;
            end
            if (drop) begin
                dropped <= 1'b1;
            end else if (send) begin
                dropped <= 1'b0;
            end
        end
    end

    wire event_clk;

    etu_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (send | in_reset),
        .scan_enable (scan_enable),
        .gated_clk   (event_clk)
    );

    always @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_dest <= 5'd0;
            event_word <= 53'd0;
        end else begin
            event_dest <= destination;
            event_word <= {time_local, angle_local, send_control};
        end
    end

    // REGISTERS
    wire write_ctrl   = register_select & register_write & (register_word == WORD_CTRL);
    wire write_filter = register_select & register_write & (register_word == WORD_FILTER);
    wire write_status = register_select & register_write & (register_word == WORD_STATUS);

    wire ctrl_clk;

    etu_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (write_ctrl | in_reset),
        .scan_enable (scan_enable),
        .gated_clk   (ctrl_clk)
    );

    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable             <= 1'b0;
            edge_select        <= 2'd0;
            overrun_irq_enable <= 1'b0;
            edge_irq_enable    <= 1'b0;
            destination        <= 5'd0;
            compare_control    <= 5'd0;
        end else begin
            enable             <= register_write_data[0];
            edge_select        <= register_write_data[2:1];
            overrun_irq_enable <= register_write_data[3];
            edge_irq_enable    <= register_write_data[4];
            destination        <= register_write_data[12:8];
            compare_control    <= register_write_data[20:16];
        end
    end

    wire filter_clk;

    etu_clock_gate u_filter_gate (
        .clk         (clk),
        .enable      (write_filter | in_reset),
        .scan_enable (scan_enable),
        .gated_clk   (filter_clk)
    );

    always @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_length <= 16'd1;
        end else begin
            filter_length <= register_write_data[15:0];
        end
    end

    // A new edge sets its flag even when the host clears it in the same cycle.
    wire clear_overrun   = write_status & register_write_data[1];
    wire clear_edge_flag = write_status & register_write_data[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun   <= 1'b0;
            edge_flag <= 1'b0;
        end else begin
            overrun   <= drop | (overrun & ~clear_overrun);
            edge_flag <= accept | (edge_flag & ~clear_edge_flag);
        end
    end

    assign irq_flag = (overrun & overrun_irq_enable) | (edge_flag & edge_irq_enable);

    // READ DATA
    always @(*) begin
        register_read_data = 32'd0;
        if (register_select) begin
            case (register_word)
                WORD_CTRL: begin
                    register_read_data = {11'd0, compare_control, 3'd0, destination, 3'd0,
                                          edge_irq_enable, overrun_irq_enable, edge_select, enable};
                end
                WORD_FILTER: register_read_data = {16'd0, filter_length};
                WORD_STATUS: register_read_data = {28'd0, edge_flag, event_valid, overrun, level};
                WORD_TIME:   register_read_data = {8'd0, stamp_time};
                WORD_ANGLE:  register_read_data = {8'd0, stamp_angle};
                WORD_COUNT:  register_read_data = {16'd0, edge_count};
                default:     register_read_data = 32'd0;
            endcase
        end
    end

endmodule
