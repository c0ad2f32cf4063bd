// Table RAM access: the host window shares the sequencers' ports, and takes port A after a bounded wait.
module etu_table_access (
    input             clk,
    input             rst_n,
    input             rst_sync_n,         // for the answer, which the host domain samples
    input             bus_select,
    input             bus_write,
    input      [15:0] bus_address,
    input      [31:0] bus_write_data,
    input      [3:0]  bus_write_strobe,
    output reg        bus_ready,
    output reg [31:0] bus_read_data,
    output reg        bus_error,
    input             bist_lock,

    input             seq0_table_enable,
    input      [8:0]  seq0_table_address,
    input             seq1_table_enable,
    input      [8:0]  seq1_table_address,
    output            seq0_table_block,   // the sequencer's table load does not retire this cycle
    output            seq1_table_block,

    output            a_enable,
    output            a_write,
    output     [8:0]  a_address,
    output     [31:0] a_write_data,
    output     [31:0] a_write_mask,
    input      [31:0] a_read_data,
    output            b_enable,
    output            b_write,
    output     [8:0]  b_address,
    output     [31:0] b_write_data,
    output     [31:0] b_write_mask,
    input      [31:0] b_read_data
);

    // HOST REQUEST
    reg        pending;
    reg        pending_write;
    reg [8:0]  pending_address;
    reg [31:0] pending_data;
    reg [3:0]  pending_strobe;

    // PORT CHOICE
    // The macro has no conflict handling, so a host write waits while the other port reads
    // the same word. After HOST_WAIT cycles without a port the host takes port A: sequencer 0's
    // table load is blocked, and for a write sequencer 1's as well, so the word cannot be read
    // on port B as it is written.
    localparam [2:0] HOST_WAIT = 3'd7;

    reg       host_turn;
    reg [2:0] wait_count;

    wire a_conflict = pending_write & seq1_table_enable & (seq1_table_address == pending_address);
    wire b_conflict = pending_write & seq0_table_enable & (seq0_table_address == pending_address);
    wire use_a = pending & (host_turn | (~seq0_table_enable & ~a_conflict));
    wire use_b = pending & ~host_turn & seq0_table_enable & ~seq1_table_enable & ~b_conflict;
    wire issue = use_a | use_b;

    assign seq0_table_block = host_turn;
    assign seq1_table_block = host_turn & pending_write;

    wire [31:0] mask = {{8{pending_strobe[3]}}, {8{pending_strobe[2]}}, {8{pending_strobe[1]}}, {8{pending_strobe[0]}}};

    assign a_enable = seq0_table_enable | use_a;
    assign a_write = use_a & pending_write;
    assign a_address = use_a ? pending_address : seq0_table_address;
    assign a_write_data = pending_data;
    assign a_write_mask = mask;
    assign b_enable = (seq1_table_enable & ~seq1_table_block) | use_b;
    assign b_write = use_b & pending_write;
    assign b_address = use_b ? pending_address : seq1_table_address;
    assign b_write_data = pending_data;
    assign b_write_mask = mask;

    always @(posedge clk) begin
        if (bus_select) begin
            pending_write <= bus_write;
            pending_address <= bus_address[10:2];
            pending_data <= bus_write_data;
            pending_strobe <= bus_write_strobe;
        end
    end

    // READ CAPTURE
    // DOUT is late, so both ports are captured every cycle with no logic in front.
    reg [31:0] a_capture;
    reg [31:0] b_capture;

    always @(posedge clk) begin
        a_capture <= a_read_data;
        b_capture <= b_read_data;
    end

    // RESPONSE
    reg read_issued;
    reg read_port;
    reg read_captured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            host_turn <= 1'b0;
            wait_count <= 3'd0;
            read_issued <= 1'b0;
            read_port <= 1'b0;
            read_captured <= 1'b0;
        end else begin
            if (bus_select & ~bist_lock)
                pending <= 1'b1;
            else if (issue)
                pending <= 1'b0;
            if (pending & ~issue)
                wait_count <= wait_count + 3'd1;
            else
                wait_count <= 3'd0;
            host_turn <= pending & ~issue & (wait_count == HOST_WAIT - 3'd1);
            read_issued <= issue & ~pending_write;
            if (issue)
                read_port <= use_b;
            read_captured <= read_issued;
        end
    end

    // A core reset clears the answer at an edge, so the host domain never samples it half cleared.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            bus_ready <= 1'b0;
            bus_read_data <= 32'd0;
            bus_error <= 1'b0;
        end else begin
            bus_ready <= (bus_select & bist_lock) | (issue & pending_write) | read_captured;
            bus_error <= bus_select & bist_lock;
            bus_read_data <= read_captured ? (read_port ? b_capture : a_capture) : 32'd0;
        end
    end

endmodule
