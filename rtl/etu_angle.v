// Crank angle from a 60-2 wheel, with tooth history in the tooth RAM.
module etu_angle (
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
    output reg        bus_error,

    input      [23:0] time_value,
    input             time_tick,
    input             crank_level,
    input             crank_edge,
    output reg [23:0] angle_value,

    output            tooth_enable,
    output            tooth_write,
    output     [7:0]  tooth_address,
    output     [31:0] tooth_write_data,
    input      [31:0] tooth_read_data,

    input             bist_lock,
    output            idle,
    output reg        irq
);

    localparam [2:0] WORD_CTRL   = 3'h0;
    localparam [2:0] WORD_STATUS = 3'h1;
    localparam [2:0] WORD_VALUE  = 3'h2;
    localparam [2:0] WORD_TOOTH  = 3'h3;
    localparam [2:0] WORD_PERIOD = 3'h4;

    localparam [6:0] GAP_POSITION_FIRST  = 7'd57;
    localparam [6:0] GAP_POSITION_SECOND = 7'd117;
    localparam [6:0] LAST_POSITION       = 7'd119;

    localparam [9:0]  TICKS_PITCH = 10'd256;
    localparam [9:0]  TICKS_GAP   = 10'd768;
    localparam [11:0] OWED_LIMIT  = 12'hFFF;

    // The excess never exceeds three periods plus what builds up during a catch-up of at
    // most OWED_LIMIT cycles, so 28 bits with sign are enough.
    localparam EXCESS_BITS = 28;

    reg        enable;
    reg        falling;
    reg        edge_enable;           // ANGLE_CTRL in the accept cycle of crank_edge
    reg        edge_falling;
    reg        irq_enable;
    reg        gap_error;
    reg        synchronized;
    reg [6:0]  position;
    reg [23:0] period;                // last tooth period, also the gap reference
    reg        period_valid;

    // TIME STAGE
    reg [23:0] time_local;
    reg        time_tick_local;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_local      <= 24'd0;
            time_tick_local <= 1'b0;
        end else begin
            time_local      <= time_value;
            time_tick_local <= time_tick;
        end
    end

    // REGISTER ACCESS
    wire       window          = bus_address[12];
    wire [2:0] word            = bus_address[4:2];
    wire       in_block        = bus_address[8:5] == 4'd0;
    wire       store           = bus_write & (|bus_write_strobe);
    wire       register_access = bus_select & ~window;
    wire       refuse_ctrl     = bist_lock & store & in_block & (word == WORD_CTRL) & bus_write_data[0];
    wire       write_register  = register_access & store & in_block & ~refuse_ctrl;
    wire       write_ctrl      = write_register & (word == WORD_CTRL);
    wire       write_status    = write_register & (word == WORD_STATUS);
    wire       write_value     = write_register & (word == WORD_VALUE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable     <= 1'b0;
            falling    <= 1'b0;
            irq_enable <= 1'b0;
        end else begin
            if (write_ctrl) begin
                enable  <= bus_write_data[0];
                falling <= bus_write_data[1];
            end
            if (write_status) begin
                irq_enable <= bus_write_data[4];
            end
        end
    end

    // TOOTH EDGE (STAGE 0)
    // crank_edge comes one edge after the capture channel accepted the edge, so it is judged
    // with the control bits of that cycle, registered once here.
    reg        edge_valid0;
    reg [23:0] edge_time0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_enable  <= 1'b0;
            edge_falling <= 1'b0;
        end else begin
            edge_enable  <= enable;
            edge_falling <= falling;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid0 <= 1'b0;
            edge_time0  <= 24'd0;
        end else begin
            edge_valid0 <= edge_enable & crank_edge & (crank_level ^ edge_falling);
            if (crank_edge) begin
                edge_time0 <= time_local;
            end
        end
    end

    // PERIOD (STAGE 1)
    // A disable clears the stages only behind the last tooth edge that entered stage 0. An edge
    // that entered with the unit enabled goes through every stage, the angle reset included,
    // so the later stages do not look at the enable again.
    reg        edge_valid1;
    reg [23:0] edge_period1;
    reg [23:0] last_edge_time;
    reg        last_edge_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid1     <= 1'b0;
            edge_period1    <= 24'd0;
            last_edge_time  <= 24'd0;
            last_edge_valid <= 1'b0;
        end else begin
            edge_valid1 <= edge_valid0 & last_edge_valid;
            if (edge_valid0) begin
                edge_period1    <= edge_time0 - last_edge_time;
                last_edge_time  <= edge_time0;
                last_edge_valid <= 1'b1;
            end else if (!edge_enable) begin
                last_edge_valid <= 1'b0;
            end
        end
    end

    // GAP, POSITION AND SYNCHRONIZATION (STAGE 2)
    wire       gap            = period_valid & ({1'b0, edge_period1} >= {period, 1'b0});
    wire       gap_expected   = (position == GAP_POSITION_FIRST) | (position == GAP_POSITION_SECOND);
    wire [6:0] position_one   = (position == LAST_POSITION) ? 7'd0 : position + 7'd1;
    wire [6:0] position_three = (position == GAP_POSITION_SECOND) ? 7'd0 : position + 7'd3;

    reg        edge_valid2;
    reg        edge_sync2;            // this edge synchronizes the unit
    reg        edge_after_gap2;       // the period just ended spans the gap

    // history write waiting for the port
    reg        history_pending;
    reg [6:0]  history_position;
    reg [23:0] history_period;
    wire       history_issue = history_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid2     <= 1'b0;
            edge_sync2      <= 1'b0;
            edge_after_gap2 <= 1'b0;
            synchronized    <= 1'b0;
            position        <= 7'd0;
            period          <= 24'd0;
            period_valid    <= 1'b0;
            gap_error       <= 1'b0;
        end else begin
            edge_valid2     <= edge_valid1;
            edge_sync2      <= edge_valid1 & gap & ~synchronized;
            edge_after_gap2 <= edge_valid1 & gap;
            if (edge_valid1) begin
                period       <= edge_period1;
                period_valid <= 1'b1;
                if (!synchronized) begin
                    if (gap) begin
                        synchronized <= 1'b1;
                        position     <= 7'd0;
                    end
                end else if (gap && gap_expected) begin
                    position <= position_three;
                end else if (gap) begin
                    position <= 7'd0;
                end else begin
                    position <= position_one;
                    if (gap_expected) begin
                        synchronized <= 1'b0;
                    end
                end
            end else if (!edge_enable && !edge_valid0) begin
                synchronized <= 1'b0;
                period_valid <= 1'b0;
            end
            if (edge_valid1 && synchronized && (gap ^ gap_expected)) begin
                gap_error <= 1'b1;
            end else if (write_status && bus_write_data[3]) begin
                gap_error <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_pending  <= 1'b0;
            history_position <= 7'd0;
            history_period   <= 24'd0;
        end else begin
            if (edge_valid1 && synchronized) begin
                history_pending  <= 1'b1;
                history_position <= position;
                history_period   <= edge_period1;
            end else if (history_issue) begin
                history_pending  <= 1'b0;
            end
        end
    end

    // FORECAST (STAGE 3)
    // A period that spanned the gap is three pitches long. The interval after it triples its
    // gain instead of dividing that period by three.
    wire        next_gap      = synchronized & gap_expected;
    wire [25:0] period_triple = {period, 1'b0} + {2'b00, period};

    reg         edge_valid3;
    reg         edge_sync3;
    reg         next_gap3;
    reg         gain_triple3;
    reg  [25:0] forecast3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid3  <= 1'b0;
            edge_sync3   <= 1'b0;
            next_gap3    <= 1'b0;
            gain_triple3 <= 1'b0;
            forecast3    <= 26'd0;
        end else begin
            edge_valid3  <= edge_valid2;
            edge_sync3   <= edge_sync2;
            next_gap3    <= next_gap;
            gain_triple3 <= next_gap | edge_after_gap2;
            forecast3    <= next_gap ? period_triple : {2'b00, period};
        end
    end

    // INTERPOLATION
    // The excess is the tick accumulator less the forecast duration, so a tick is due while it
    // is not negative. The owed and remaining counts have flags beside them to keep their
    // compares off the excess adder path.
    wire commit = edge_valid3;

    reg                         forecast_valid;
    reg  [EXCESS_BITS-1:0]      forecast_inverted;
    reg  [EXCESS_BITS-1:0]      excess;
    reg                         gain_triple;
    reg  [9:0]                  remaining;
    reg                         remaining_any;
    reg  [11:0]                 owed;
    reg                         owed_any;

    wire owed_tick     = owed_any & ~commit;
    wire forecast_tick = ~owed_any & remaining_any & ~excess[EXCESS_BITS-1] & ~commit;
    wire tick          = owed_tick | forecast_tick;
    wire gain          = time_tick_local & remaining_any;

    wire [EXCESS_BITS-1:0] forecast_start = ~{2'b00, forecast3};
    wire [EXCESS_BITS-1:0] tick_operand   = forecast_tick ? forecast_inverted : {EXCESS_BITS{1'b0}};
    wire [EXCESS_BITS-1:0] gain_operand   = {{(EXCESS_BITS-10){1'b0}}, gain & gain_triple, gain, 7'd0, forecast_tick};
    wire [12:0]            owed_sum       = {1'b0, owed} + {3'd0, remaining};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forecast_valid    <= 1'b0;
            forecast_inverted <= {EXCESS_BITS{1'b0}};
            excess            <= {EXCESS_BITS{1'b0}};
            gain_triple       <= 1'b0;
            remaining         <= 10'd0;
            remaining_any     <= 1'b0;
            owed              <= 12'd0;
            owed_any          <= 1'b0;
        end else if (!enable) begin
            forecast_valid    <= 1'b0;
            remaining         <= 10'd0;
            remaining_any     <= 1'b0;
            owed              <= 12'd0;
            owed_any          <= 1'b0;
        end else if (commit) begin
            forecast_valid    <= 1'b1;
            forecast_inverted <= forecast_start;
            excess            <= forecast_start + {{(EXCESS_BITS-1){1'b0}}, 1'b1};
            gain_triple       <= gain_triple3;
            remaining         <= next_gap3 ? TICKS_GAP : TICKS_PITCH;
            remaining_any     <= 1'b1;
            if (edge_sync3) begin
                owed     <= 12'd0;
                owed_any <= 1'b0;
            end else if (owed_sum[12]) begin
                owed     <= OWED_LIMIT;
                owed_any <= 1'b1;
            end else begin
                owed     <= owed_sum[11:0];
                owed_any <= owed_sum[11:0] != 12'd0;
            end
        end else begin
            if (gain || forecast_tick) begin
                excess <= excess + tick_operand + gain_operand;
            end
            if (owed_tick) begin
                owed     <= owed - 12'd1;
                owed_any <= owed != 12'd1;
            end
            if (forecast_tick) begin
                remaining     <= remaining - 10'd1;
                remaining_any <= remaining != 10'd1;
            end
        end
    end

    // ANGLE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_value <= 24'd0;
        end else if (write_value) begin
            angle_value <= bus_write_data[23:0];
        end else if (commit && edge_sync3) begin
            angle_value <= 24'd0;
        end else if (enable && tick) begin
            angle_value <= angle_value + 24'd1;
        end
    end

    wire paused      = forecast_valid & ~remaining_any & ~owed_any;
    wire catching_up = owed_any;

    assign idle = ~enable & ~edge_enable & ~history_pending & ~edge_valid0 & ~edge_valid1 & ~edge_valid2 & ~edge_valid3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= gap_error & irq_enable;
        end
    end

    // TOOTH RAM WINDOW
    // A partial write reads the word, merges the strobed bytes and writes it back. A history
    // write to the same word between that read and write makes the merge stale, and the
    // window then reads again.
    localparam [2:0] WINDOW_IDLE     = 3'd0;
    localparam [2:0] WINDOW_READ     = 3'd1;
    localparam [2:0] WINDOW_WAIT     = 3'd2;
    localparam [2:0] WINDOW_CAPTURED = 3'd3;
    localparam [2:0] WINDOW_MERGE    = 3'd4;
    localparam [2:0] WINDOW_WRITE    = 3'd5;

    reg [2:0]  window_state;
    reg        window_partial;
    reg        window_stale;
    reg [7:0]  window_address;
    reg [31:0] window_data;
    reg [3:0]  window_strobe;
    reg [31:0] read_capture;          // flop at the macro output

    wire window_request = bus_select & window;
    wire window_refused = window_request & bist_lock;
    wire window_free    = ~history_pending;
    wire window_read_issue  = (window_state == WINDOW_READ) & window_free;
    wire window_write_issue = ((window_state == WINDOW_WRITE) | ((window_state == WINDOW_MERGE) & ~window_stale))
                            & window_free;
    wire window_busy    = (window_state == WINDOW_WAIT) | (window_state == WINDOW_CAPTURED)
                        | (window_state == WINDOW_MERGE);

    wire [31:0] merged_data = {window_strobe[3] ? window_data[31:24] : read_capture[31:24],
                               window_strobe[2] ? window_data[23:16] : read_capture[23:16],
                               window_strobe[1] ? window_data[15:8]  : read_capture[15:8],
                               window_strobe[0] ? window_data[7:0]   : read_capture[7:0]};

    always @(posedge clk) begin
        read_capture <= tooth_read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_state   <= WINDOW_IDLE;
            window_partial <= 1'b0;
            window_stale   <= 1'b0;
            window_address <= 8'd0;
            window_data    <= 32'd0;
            window_strobe  <= 4'd0;
        end else begin
            if (history_issue && window_busy && history_position == window_address[6:0] && !window_address[7]) begin
                window_stale <= 1'b1;
            end else if (window_read_issue) begin
                window_stale <= 1'b0;
            end
            case (window_state)
                WINDOW_IDLE: begin
                    if (window_request && !window_refused) begin
                        window_address <= bus_address[9:2];
                        window_data    <= bus_write_data;
                        window_strobe  <= bus_write_strobe;
                        window_partial <= bus_write & (bus_write_strobe != 4'hF);
                        if (!bus_write) begin
                            window_state <= WINDOW_READ;
                        end else if (bus_write_strobe == 4'hF) begin
                            window_state <= WINDOW_WRITE;
                        end else if (bus_write_strobe != 4'h0) begin
                            window_state <= WINDOW_READ;
                        end
                    end
                end
                WINDOW_READ: begin
                    if (window_read_issue) begin
                        window_state <= WINDOW_WAIT;
                    end
                end
                WINDOW_WAIT: begin
                    window_state <= WINDOW_CAPTURED;
                end
                WINDOW_CAPTURED: begin
                    if (window_partial) begin
                        window_data  <= merged_data;
                        window_state <= WINDOW_MERGE;
                    end else begin
                        window_state <= WINDOW_IDLE;
                    end
                end
                WINDOW_MERGE: begin
                    if (window_stale) begin
                        window_state <= WINDOW_READ;
                    end else if (window_write_issue) begin
                        window_state <= WINDOW_IDLE;
                    end
                end
                WINDOW_WRITE: begin
                    if (window_write_issue) begin
                        window_state <= WINDOW_IDLE;
                    end
                end
                default: begin
                    window_state <= WINDOW_IDLE;
                end
            endcase
        end
    end

    // RAM PORT
    assign tooth_enable     = history_issue | window_read_issue | window_write_issue;
    assign tooth_write      = history_issue | window_write_issue;
    assign tooth_address    = history_issue ? {1'b0, history_position} : window_address;
    assign tooth_write_data = history_issue ? {8'd0, history_period} : window_data;

    // RESPONSE
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (in_block) begin
            case (word)
                WORD_CTRL:   read_value = {30'd0, falling, enable};
                WORD_STATUS: read_value = {27'd0, irq_enable, gap_error, catching_up, paused, synchronized};
                WORD_VALUE:  read_value = {8'd0, angle_value};
                WORD_TOOTH:  read_value = {25'd0, position};
                WORD_PERIOD: read_value = {8'd0, period};
                default:     read_value = 32'd0;
            endcase
        end
    end

    // A write with no strobe to the window completes at once without a RAM access.
    wire window_empty_write = window_request & ~bist_lock & bus_write & (bus_write_strobe == 4'h0);
    wire window_done_read   = (window_state == WINDOW_CAPTURED) & ~window_partial;
    wire window_done_write  = window_write_issue;

    // A core reset clears the answer at an edge, so the host domain never samples it half cleared.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            bus_ready     <= 1'b0;
            bus_read_data <= 32'd0;
            bus_error     <= 1'b0;
        end else begin
            bus_ready     <= register_access | window_refused | window_empty_write
                           | window_done_read | window_done_write;
            bus_error     <= (register_access & refuse_ctrl) | window_refused;
            if (register_access && !bus_write) begin
                bus_read_data <= read_value;
            end else if (window_done_read) begin
                bus_read_data <= read_capture;
            end else begin
                bus_read_data <= 32'd0;
            end
        end
    end

endmodule
