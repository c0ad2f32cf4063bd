// Test controller: memory BIST registers and the March C- sequencer that drives every collar.
module etu_test (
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
    output reg [13:0] mbist_command,
    output     [9:0]  mbist_select,
    input      [9:0]  mbist_mismatch,
    input      [2:0]  owner_ready,      // seq0 drained, seq1 drained, angle idle
    output reg [9:0]  bist_lock,
    output            irq
);

    localparam IDLE  = 2'd0;
    localparam ENTER = 2'd1;
    localparam MARCH = 2'd2;
    localparam DRAIN = 2'd3;

    localparam ENTER_CYCLES = 3'd3;
    localparam DRAIN_CYCLES = 3'd7;

    // REGISTERS
    reg  [9:0] select;
    reg        done;
    reg        refused;
    reg  [9:0] fail;
    reg  [9:0] fail_valid;
    reg  [9:0] fail_address [0:9];    // port and address of the first failing read
    reg  [1:0] state;

    wire busy = state != IDLE;

    // HOST ACCESS DECODE
    wire [8:0] offset = bus_address[8:0];
    wire       written = bus_select & bus_write & (|bus_write_strobe);
    wire       control_write = written & (offset == 9'h000);
    wire       select_write = written & (offset == 9'h004);
    wire       start = control_write & bus_write_data[0];
    wire       clear = control_write & bus_write_data[1];

    // START CHECK
    wire [9:0] macro_ready = {owner_ready[2], owner_ready[0] & owner_ready[1], {4{owner_ready[1]}}, {4{owner_ready[0]}}};
    wire       owners_ready = &(~select | macro_ready);
    wire       start_refused = start & (busy | (select == 10'd0) | ~owners_ready);
    wire       start_accepted = start & ~start_refused;
    wire       access_refused = start_refused | (busy & (clear | select_write));

    // MARCH STATE
    reg  [2:0] count;
    reg        port;
    reg  [2:0] element;
    reg  [8:0] address;
    reg        second;

    wire       single_operation = (element == 3'd0) | (element == 3'd5);
    wire       last_operation = single_operation | second;
    wire       descending = element >= 3'd3;
    wire       element_end = descending ? (address == 9'd0) : (address == 9'd511);
    wire       pass_end = last_operation & element_end & (element == 3'd5);
    wire       operation_write = (element == 3'd0) | second;
    wire       write_bit = element[0];
    wire       read_bit = (element == 3'd2) | (element == 3'd4);
    wire       operation_bit = operation_write ? write_bit : read_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 3'd0;
            port <= 1'b0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_accepted) begin
                        state <= ENTER;
                        count <= 3'd0;
                        port <= 1'b0;
                        element <= 3'd0;
                        address <= 9'd0;
                        second <= 1'b0;
                    end
                end
                ENTER: begin
                    count <= count + 3'd1;
                    if (count == ENTER_CYCLES)
                        state <= MARCH;
                end
                MARCH: begin
                    if (!last_operation) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (pass_end) begin
                            port <= 1'b1;
                            element <= 3'd0;
                            address <= 9'd0;
                            count <= 3'd0;
                            if (port)
                                state <= DRAIN;
                        end else if (element_end) begin
                            element <= element + 3'd1;
                            if (element != 3'd2)
                                address <= descending ? 9'd511 : 9'd0;
                        end else begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end
                    end
                end
                default: begin
                    count <= count + 3'd1;
                    if (count == DRAIN_CYCLES)
                        state <= IDLE;
                end
            endcase
        end
    end

    // BROADCAST COMMAND
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mbist_command <= 14'd0;
        else
            mbist_command <= {(state == ENTER) | (state == MARCH), state == MARCH, operation_write, port, operation_bit, address};
    end

    assign mbist_select = select;

    // RESULT ALIGNMENT
    // A read reaches the collar's mismatch flop four edges after it leaves mbist_command.
    reg [9:0] issued [0:3];

    always @(posedge clk) begin
        issued[0] <= {mbist_command[10], mbist_command[8:0]};
        issued[1] <= issued[0];
        issued[2] <= issued[1];
        issued[3] <= issued[2];
    end

    // STATUS
    wire finishing = (state == DRAIN) & (count == DRAIN_CYCLES);
    wire [9:0] new_fail = busy ? mbist_mismatch : 10'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= 10'd0;
            done <= 1'b0;
            refused <= 1'b0;
            fail <= 10'd0;
            fail_valid <= 10'd0;
            bist_lock <= 10'd0;
        end else begin
            if (select_write & ~busy)
                select <= bus_write_data[9:0];

            if (start_accepted) begin
                done <= 1'b0;
                fail <= 10'd0;
                fail_valid <= 10'd0;
                bist_lock <= select;
            end else begin
                if (clear & ~busy) begin
                    done <= 1'b0;
                    fail <= 10'd0;
                    fail_valid <= 10'd0;
                end else begin
                    fail <= fail | new_fail;
                    fail_valid <= fail_valid | new_fail;
                end
                if (finishing) begin
                    done <= 1'b1;
                    bist_lock <= 10'd0;
                end
            end

            if (clear & ~busy & ~start_refused)
                refused <= 1'b0;
            else if (start_refused)
                refused <= 1'b1;
        end
    end

    integer m;

    always @(posedge clk) begin
        for (m = 0; m < 10; m = m + 1) begin
            if (new_fail[m] & ~fail_valid[m])
                fail_address[m] <= issued[3];
        end
    end

    assign irq = done;

    // READ DATA
    reg [31:0] read_value;
    wire [3:0] macro_index = offset[5:2];

    always @(*) begin
        read_value = 32'd0;
        case (offset)
            9'h004: read_value = {22'd0, select};
            9'h008: read_value = {28'd0, refused, |fail, done, busy};
            9'h00C: read_value = {22'd0, fail};
            default: begin
                if (offset[8:6] == 3'b001 && offset[1:0] == 2'b00 && macro_index < 4'd10 && fail_valid[macro_index])
                    read_value = {1'b1, 21'd0, fail_address[macro_index]};
            end
        endcase
    end

    // BUS RESPONSE

    // A core reset clears the answer at an edge, so the host domain never samples it half cleared.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            bus_ready <= 1'b0;
            bus_read_data <= 32'd0;
            bus_error <= 1'b0;
        end else begin
            bus_ready <= bus_select;
            bus_read_data <= (bus_select & ~bus_write) ? read_value : 32'd0;
            bus_error <= bus_select & bus_write & access_refused;
        end
    end

endmodule
