int checks_passed = 0;
int checks_failed = 0;

task automatic check(input bit condition, input string what);
    if (condition) begin
        checks_passed++;
    end else begin
        checks_failed++;
        $display("FAIL at %0t: %s", $time, what);
    end
endtask

task automatic check_equal(input longint actual, input longint expected, input string what);
    if (actual == expected) begin
        checks_passed++;
    end else begin
        checks_failed++;
        $display("FAIL at %0t: %s: got 0x%0h, expected 0x%0h", $time, what, actual, expected);
    end
endtask

task automatic finish_test(input string name);
    $display("%s: %0d passed, %0d failed", name, checks_passed, checks_failed);
    if (checks_passed == 0) begin
        $fatal(1, "%s ran no check", name);
    end
    if (checks_failed != 0) begin
        $fatal(1, "%s failed", name);
    end
    $finish;
endtask

// BUS MASTER
int bus_latency = 0;                  // response edge, counting the edge that samples the request as 1

// Requests are driven after a falling edge, so the unit samples them at the next rising edge.
task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data,
                          output logic error);
    int wait_cycles;
    @(negedge clk);
    bus_select       = 1'b1;
    bus_write        = write;
    bus_address      = address;
    bus_write_data   = data;
    bus_write_strobe = strobe;
    @(negedge clk);
    bus_select       = 1'b0;
    bus_write        = 1'b0;
    bus_address      = 16'h0;
    bus_write_data   = 32'h0;
    bus_write_strobe = 4'h0;
    wait_cycles = 0;
    while (!bus_ready && wait_cycles < 64) begin
        @(negedge clk);
        wait_cycles++;
    end
    check(bus_ready, $sformatf("bus response to 0x%04h", address));
    bus_latency = wait_cycles + 1;
    read_data = bus_read_data;
    error     = bus_error;
endtask

task automatic bus_store(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    bus_access(1'b1, address, data, 4'hF, ignored, error);
    check(!error, $sformatf("write to 0x%04h answered OKAY", address));
endtask

task automatic bus_load(input logic [15:0] address, output logic [31:0] data);
    logic error;
    bus_access(1'b0, address, 32'h0, 4'h0, data, error);
    check(!error, $sformatf("read of 0x%04h answered OKAY", address));
endtask

task automatic bus_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bus_load(address, data);
    check_equal(data, expected, what);
endtask

// BUS PROTOCOL MONITOR
// Read data and error must be zero outside a response, and each request gets one response.
int bus_outstanding = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        bus_outstanding = 0;
    end else begin
        if (bus_select) begin
            bus_outstanding++;
        end
        if (bus_ready) begin
            bus_outstanding--;
            if (bus_outstanding < 0) begin
                checks_failed++;
                $display("FAIL at %0t: bus response without a request", $time);
            end
        end else if (bus_read_data != 32'h0 || bus_error) begin
            checks_failed++;
            $display("FAIL at %0t: bus read data or error outside a response", $time);
        end
    end
end

// WATCHDOG
longint watchdog_cycles = 1000000;

initial begin
    #1;
    repeat (watchdog_cycles) @(posedge clk);
    $display("FAIL at %0t: watchdog after %0d cycles", $time, watchdog_cycles);
    $fatal(1, "watchdog");
end
