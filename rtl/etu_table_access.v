// Table RAM access: the host window shares the sequencers' ports in the cycles they leave free.
module etu_table_access (
    input             clk,
    input             rst_n,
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
    // the same word.
    wire a_conflict = pending_write & seq1_table_enable & (seq1_table_address == pending_address);
    wire b_conflict = pending_write & seq0_table_enable & (seq0_table_address == pending_address);
    wire use_a = pending & ~seq0_table_enable & ~a_conflict;
    wire use_b = pending & seq0_table_enable & ~seq1_table_enable & ~b_conflict;
    wire issue = use_a | use_b;

    wire [31:0] mask = {{8{pending_strobe[3]}}, {8{pending_strobe[2]}}, {8{pending_strobe[1]}}, {8{pending_strobe[0]}}};

    assign a_enable = seq0_table_enable | use_a;
    assign a_write = use_a & pending_write;
    assign a_address = seq0_table_enable ? seq0_table_address : pending_address;
    assign a_write_data = pending_data;
    assign a_write_mask = mask;
    assign b_enable = seq1_table_enable | use_b;
    assign b_write = use_b & pending_write;
    assign b_address = seq1_table_enable ? seq1_table_address : pending_address;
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
            read_issued <= 1'b0;
            read_port <= 1'b0;
            read_captured <= 1'b0;
            bus_ready <= 1'b0;
            bus_read_data <= 32'd0;
            bus_error <= 1'b0;
        end else begin
            if (bus_select & ~bist_lock)
                pending <= 1'b1;
            else if (issue)
                pending <= 1'b0;
            read_issued <= issue & ~pending_write;
            if (issue)
                read_port <= use_b;
            read_captured <= read_issued;
            bus_ready <= (bus_select & bist_lock) | (issue & pending_write) | read_captured;
            bus_error <= bus_select & bist_lock;
            bus_read_data <= read_captured ? (read_port ? b_capture : a_capture) : 32'd0;
        end
    end

endmodule
