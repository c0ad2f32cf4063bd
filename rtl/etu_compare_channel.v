// One compare channel: word queue, active word, match, output and trigger.
module etu_compare_channel #(
    parameter QUEUE_DEPTH = 2
) (
    input             clk,
    input             rst_n,
    input             scan_enable,

    input      [23:0] time_local,
    input      [23:0] angle_local,

    input             push,
    input      [52:0] push_word,
    input      [4:0]  push_source,
    output reg        credit_return,

    input             register_select,
    input             register_write,
    input      [2:0]  register_word,
    input      [5:0]  register_write_data,
    output reg [31:0] register_read_data,

    input             shutdown_force,
    output reg        cmp_out,
    output reg [3:0]  trigger_pulse,
    output            irq_flag
);

    localparam [2:0] WORD_CTRL           = 3'h0;
    localparam [2:0] WORD_STATUS         = 3'h1;
    localparam [2:0] WORD_COMMAND        = 3'h2;
    localparam [2:0] WORD_ACTIVE_TIME    = 3'h3;
    localparam [2:0] WORD_ACTIVE_ANGLE   = 3'h4;
    localparam [2:0] WORD_ACTIVE_CONTROL = 3'h5;
    localparam [2:0] WORD_MATCH_TIME     = 3'h6;

    localparam [1:0] MATCH_TIME      = 2'd0;
    localparam [1:0] MATCH_ANGLE     = 2'd1;
    localparam [1:0] MATCH_EITHER    = 2'd2;
    localparam [1:0] MATCH_IMMEDIATE = 2'd3;

    localparam [1:0] ACTION_LOW     = 2'd0;
    localparam [1:0] ACTION_HIGH    = 2'd1;
    localparam [1:0] ACTION_TOGGLE  = 2'd2;
    localparam [1:0] ACTION_TRIGGER = 2'd3;

    localparam ENTRY_BITS = 58;       // word and source

    reg                  enable;
    reg                  safe_level;
    reg  [1:0]           trigger_select;
    reg                  trigger_enable;
    reg                  match_irq_enable;

    // Entry e is bits [58e +: 58]. Each entry is a register of its own on its own gated clock, so the queue
    // is no memory array, which a flow could not map with one write clock an entry.
    wire [ENTRY_BITS*QUEUE_DEPTH-1:0] queue_words;
    reg  [1:0]           queue_count;

    reg                  active_valid;
    reg  [23:0]          active_time;
    reg  [23:0]          active_angle;
    reg  [4:0]           active_control;
    reg  [4:0]           active_source;

    reg                  level;
    reg                  match_flag;
    reg  [23:0]          match_time;
    reg  [1:0]           credit_pending;

    // CLOCK GATES
    // Each gate also opens while the reset is asserted, so that its registers take their reset
    // values at a clock edge too. A simulation that starts in reset sees no falling reset edge.
    wire in_reset = ~rst_n;

    // HOST COMMANDS
    wire write_ctrl    = register_select & register_write & (register_word == WORD_CTRL);
    wire write_status  = register_select & register_write & (register_word == WORD_STATUS);
    wire write_command = register_select & register_write & (register_word == WORD_COMMAND);
    wire flush         = write_command & register_write_data[0];
    wire force_level   = write_command & register_write_data[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable           <= 1'b0;
            safe_level       <= 1'b0;
            trigger_select   <= 2'd0;
            trigger_enable   <= 1'b0;
            match_irq_enable <= 1'b0;
        end else if (write_ctrl) begin
            enable           <= register_write_data[0];
            safe_level       <= register_write_data[1];
            trigger_select   <= register_write_data[3:2];
            trigger_enable   <= register_write_data[4];
            match_irq_enable <= register_write_data[5];
        end
    end

    // QUEUE
    // The head is entry 0. A flush frees every queued entry but keeps a word pushed in the
    // same cycle, which then becomes the only entry. The pop is left independent of the
    // flush to keep the command off the queue's select path, and the flush overrides it.
    wire       pop  = ~active_valid & (queue_count != 2'd0);
    wire [1:0] fill = pop ? queue_count - 2'd1 : queue_count;

    // Each entry is clocked only when it loads. Entries below the last also move up on a pop.
    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : gen_entry
            wire load_push = push & ((flush & (entry == 0)) | (~flush & (fill == entry)));
            wire entry_clk;
            reg  [ENTRY_BITS-1:0] word;

            assign queue_words[ENTRY_BITS*entry +: ENTRY_BITS] = word;

            if (entry < QUEUE_DEPTH - 1) begin : gen_shift
                etu_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load_push | pop),
                    .scan_enable (scan_enable),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= load_push ? {push_word, push_source} : queue_words[ENTRY_BITS*(entry + 1) +: ENTRY_BITS];
                end
            end else begin : gen_last
                etu_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load_push),
                    .scan_enable (scan_enable),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= {push_word, push_source};
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else if (flush) begin
            queue_count <= {1'b0, push};
        end else begin
            queue_count <= fill + {1'b0, push};
        end
    end

    // CREDITS
    // A flush can free several entries at once, and the router takes one credit a cycle,
    // so the surplus waits here. Credits owed plus words held never exceed the depth.
    wire [1:0] freed       = flush ? queue_count : {1'b0, pop};
    wire [1:0] credit_owed = credit_pending + freed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_pending <= 2'd0;
            credit_return  <= 1'b0;
        end else begin
            credit_return <= credit_owed != 2'd0;
            if (credit_owed != 2'd0) begin
                credit_pending <= credit_owed - 2'd1;
            end else begin
                credit_pending <= 2'd0;
            end
        end
    end

    // MATCH
    // A target is reached when the counter is less than half the range past it, so a target
    // that has already passed matches at once.
    wire [23:0] time_past  = time_local - active_time;
    wire [23:0] angle_past = angle_local - active_angle;
    wire        time_reached  = ~time_past[23];
    wire        angle_reached = ~angle_past[23];

    reg reached;

    always @(*) begin
        case (active_control[1:0])
            MATCH_TIME:      reached = time_reached;
            MATCH_ANGLE:     reached = angle_reached;
            MATCH_EITHER:    reached = time_reached | angle_reached;
            MATCH_IMMEDIATE: reached = 1'b1;
        endcase
    end

    wire       match  = enable & active_valid & reached;
    wire [1:0] action = active_control[3:2];
    wire       notify = active_control[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_valid <= 1'b0;
        end else if (flush) begin
            active_valid <= 1'b0;
        end else if (pop) begin
            active_valid <= 1'b1;
        end else if (match) begin
            active_valid <= 1'b0;
        end
    end

    // The active word loads on a pop that no flush overrides, so a flush leaves the old word readable.
    wire load_active = pop & ~flush;
    wire active_clk;

    etu_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (load_active | in_reset),
        .scan_enable (scan_enable),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_time    <= 24'd0;
            active_angle   <= 24'd0;
            active_control <= 5'd0;
            active_source  <= 5'd0;
        end else begin
            active_time    <= queue_words[57:34];
            active_angle   <= queue_words[33:10];
            active_control <= queue_words[9:5];
            active_source  <= queue_words[4:0];
        end
    end

    wire match_clk;

    etu_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (match | in_reset),
        .scan_enable (scan_enable),
        .gated_clk   (match_clk)
    );

    always @(posedge match_clk or negedge rst_n) begin
        if (!rst_n) begin
            match_time <= 24'd0;
        end else begin
            match_time <= time_local;
        end
    end

    wire clear_match_flag = write_status & register_write_data[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_flag <= 1'b0;
        end else begin
            match_flag <= (match & notify) | (match_flag & ~clear_match_flag);
        end
    end

    assign irq_flag = match_flag & match_irq_enable;

    // OUTPUT
    // A forced level from the host wins over a match in the same cycle. The port register
    // follows the level one edge later and takes the safe level while the shutdown path
    // forces it, and the compare logic goes on underneath.
    reg level_next;

    always @(*) begin
        level_next = level;
        if (match) begin
            case (action)
                ACTION_LOW:    level_next = 1'b0;
                ACTION_HIGH:   level_next = 1'b1;
                ACTION_TOGGLE: level_next = ~level;
                default:       level_next = level;
            endcase
        end
        if (force_level) begin
            level_next = register_write_data[2];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level   <= 1'b0;
            cmp_out <= 1'b0;
        end else begin
            level   <= level_next;
            cmp_out <= shutdown_force ? safe_level : level;
        end
    end

    // TRIGGER
    wire fire = match & (action == ACTION_TRIGGER) & trigger_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_pulse <= 4'd0;
        end else begin
            trigger_pulse[0] <= fire & (trigger_select == 2'd0);
            trigger_pulse[1] <= fire & (trigger_select == 2'd1);
            trigger_pulse[2] <= fire & (trigger_select == 2'd2);
            trigger_pulse[3] <= fire & (trigger_select == 2'd3);
        end
    end

    // READ DATA
    always @(*) begin
        register_read_data = 32'd0;
        if (register_select) begin
            case (register_word)
                WORD_CTRL: begin
                    register_read_data = {26'd0, match_irq_enable, trigger_enable, trigger_select,
                                          safe_level, enable};
                end
                WORD_STATUS: begin
                    register_read_data = {26'd0, shutdown_force, match_flag, queue_count,
                                          active_valid, cmp_out};
                end
                WORD_ACTIVE_TIME:    register_read_data = {8'd0, active_time};
                WORD_ACTIVE_ANGLE:   register_read_data = {8'd0, active_angle};
                WORD_ACTIVE_CONTROL: register_read_data = {19'd0, active_source, 3'd0, active_control};
                WORD_MATCH_TIME:     register_read_data = {8'd0, match_time};
                default:             register_read_data = 32'd0;
            endcase
        end
    end

endmodule
