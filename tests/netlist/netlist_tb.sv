// Netlist testbench of the etu: scan flush, memory BIST from AXI, and control outputs after reset.
`timescale 1ns/1ps
`ifndef ETU_TOP
`define ETU_TOP etu
`endif

module netlist_tb;
    // PORTS
    reg         clk_core = 0;
    reg         clk_axi = 0;
    reg         rst_core_n = 0;
    reg         rst_axi_n = 0;
    reg         test_mode = 0;
    reg         scan_en = 0;
    reg  [3:0]  scan_clk = 0;
    reg  [7:0]  scan_in = 0;
    wire [7:0]  scan_out;
    reg  [15:0] cap_in = 0;
    reg  [3:0]  scd_in = 0;
    wire [15:0] cmp_out;
    wire [3:0]  trig_out;
    reg  [15:0] s_axi_awaddr = 0;
    reg  [2:0]  s_axi_awprot = 0;
    reg         s_axi_awvalid = 0;
    wire        s_axi_awready;
    reg  [31:0] s_axi_wdata = 0;
    reg  [3:0]  s_axi_wstrb = 0;
    reg         s_axi_wvalid = 0;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    reg         s_axi_bready = 1;
    reg  [15:0] s_axi_araddr = 0;
    reg  [2:0]  s_axi_arprot = 0;
    reg         s_axi_arvalid = 0;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    reg         s_axi_rready = 1;
    wire        irq;

    `ETU_TOP dut (
        .clk_core(clk_core), .clk_axi(clk_axi), .rst_core_n(rst_core_n), .rst_axi_n(rst_axi_n),
        .test_mode(test_mode), .scan_en(scan_en),
        .scan_clk0(scan_clk[0]), .scan_clk1(scan_clk[1]), .scan_clk2(scan_clk[2]), .scan_clk3(scan_clk[3]),
        .scan_in(scan_in), .scan_out(scan_out), .cap_in(cap_in), .scd_in(scd_in), .cmp_out(cmp_out), .trig_out(trig_out),
        .s_axi_awaddr(s_axi_awaddr), .s_axi_awprot(s_axi_awprot), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr), .s_axi_arprot(s_axi_arprot), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
        .irq(irq));

    integer errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        $display("FAIL %0t: %s", $time, text);
    endtask

    task automatic finish(input string name);
        if (errors == 0) begin
            $display("PASS %s", name);
            $finish;
        end else begin
            $display("FAIL %s: %0d errors", name, errors);
            $fatal(1, "%s failed", name);
        end
    endtask

    // FUNCTIONAL CLOCKS
    // clk_axi rises with every other clk_core rising edge.
    bit functional_clocks = 0;
    longint core_cycles = 0;

    initial begin
        wait (functional_clocks);
        forever begin
            clk_core = 1;
            clk_axi = ~clk_axi;
            core_cycles = core_cycles + 1;
            #4.1665;
            clk_core = 0;
            #4.1665;
        end
    end

    task automatic core_wait(input integer cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic functional_reset();
        test_mode = 0;
        scan_en = 0;
        rst_core_n = 0;
        rst_axi_n = 0;
        functional_clocks = 1;
        core_wait(20);
        #1;
        rst_core_n = 1;
        rst_axi_n = 1;
    endtask

    // SCAN FLUSH
    // Every chain shifts its own pseudo-random pattern. Group g is clocked at 10g ns in each 40 ns period, and
    // its chains' inputs change and outputs are sampled 2 ns after its rising edge.
    localparam MAX_SHIFTS = 8192;
    bit     pattern [0:7][0:MAX_SHIFTS-1];
    bit     observed [0:7][0:MAX_SHIFTS-1];
    integer length [0:7];

    function automatic bit comes_back(input integer chain, input integer delay, input integer shifts);
        for (integer edge_index = delay - 1; edge_index < shifts; edge_index++)
            if (observed[chain][edge_index] != pattern[chain][edge_index - delay + 1]) return 0;
        return 1;
    endfunction

    task automatic test_shift();
        integer shifts = 0;
        bit [31:0] state;
        for (integer chain = 0; chain < 8; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                fail($sformatf("no length given for chain %0d", chain));
                finish("scan flush");
                return;
            end
            if (length[chain] + 256 > shifts) shifts = length[chain] + 256;
        end
        if (shifts > MAX_SHIFTS) begin
            fail($sformatf("a chain of %0d flops is longer than the bench holds", shifts - 256));
            finish("scan flush");
            return;
        end
        for (integer chain = 0; chain < 8; chain++) begin
            state = 32'h9E37_79B9 * (chain + 1);
            for (integer index = 0; index < shifts; index++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][index] = state[16];
            end
        end

        // Shift mode as the tester holds it, with both resets released.
        test_mode = 1;
        scan_en = 1;
        rst_core_n = 1;
        rst_axi_n = 1;
        for (integer chain = 0; chain < 8; chain++) scan_in[chain] = pattern[chain][0];
        #20;
        sram_watch::watching = 1;

        for (integer edge_index = 0; edge_index < shifts; edge_index++) begin
            for (integer group = 0; group < 4; group++) begin
                scan_clk[group] = 1;
                #2;
                for (integer side = 0; side < 2; side++) begin
                    observed[2 * group + side][edge_index] = scan_out[2 * group + side];
                    if (edge_index + 1 < shifts)
                        scan_in[2 * group + side] = pattern[2 * group + side][edge_index + 1];
                end
                #3;
                scan_clk[group] = 0;
                #5;
            end
        end
        sram_watch::watching = 0;

        for (integer chain = 0; chain < 8; chain++) begin
            integer found = 0;
            if (comes_back(chain, length[chain], shifts)) begin
                found = length[chain];
            end else begin
                for (integer delay = 1; delay + 64 <= shifts && found == 0; delay++)
                    if (comes_back(chain, delay, shifts)) found = delay;
            end
            $display("chain %0d: length %0d, pattern out after %0d edges", chain, length[chain], found);
            if (found == 0) fail($sformatf("chain %0d never gives its pattern back", chain));
            else if (found != length[chain]) fail($sformatf("chain %0d gives its pattern back after %0d edges, not %0d", chain, found, length[chain]));
        end
        $display("macro enables during shift: %0d", sram_watch::enable_events);
        if (sram_watch::enable_events != 0) fail("an SRAM enable rose or was high at a clock during shift");
        finish("scan flush");
    endtask

    // AXI MASTER
    // Requests change 1 ns after a clk_axi rising edge and are seen at the next one.
    task automatic axi_write(input [15:0] address, input [31:0] data, output [1:0] response);
        bit address_done = 0;
        bit data_done = 0;
        integer edges = 0;
        @(posedge clk_axi);
        #1;
        s_axi_awaddr = address;
        s_axi_awvalid = 1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1;
        while (!(address_done && data_done)) begin
            @(posedge clk_axi);
            if (s_axi_awready) address_done = 1;
            if (s_axi_wready) data_done = 1;
            #1;
            if (address_done) s_axi_awvalid = 0;
            if (data_done) s_axi_wvalid = 0;
            if (++edges > 200) begin
                fail($sformatf("write to 0x%04h not accepted", address));
                finish("netlist run");
                return;
            end
        end
        edges = 0;
        while (1) begin
            @(posedge clk_axi);
            if (s_axi_bvalid) break;
            if (++edges > 200) begin
                fail($sformatf("no write response from 0x%04h", address));
                finish("netlist run");
                return;
            end
        end
        response = s_axi_bresp;
        #1;
    endtask

    task automatic axi_read(input [15:0] address, output [31:0] data, output [1:0] response);
        integer edges = 0;
        @(posedge clk_axi);
        #1;
        s_axi_araddr = address;
        s_axi_arvalid = 1;
        while (1) begin
            @(posedge clk_axi);
            if (s_axi_arready) break;
            if (++edges > 200) begin
                fail($sformatf("read of 0x%04h not accepted", address));
                finish("netlist run");
                return;
            end
        end
        #1;
        s_axi_arvalid = 0;
        edges = 0;
        while (1) begin
            @(posedge clk_axi);
            if (s_axi_rvalid) break;
            if (++edges > 200) begin
                fail($sformatf("no read response from 0x%04h", address));
                finish("netlist run");
                return;
            end
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        #1;
    endtask

    // MEMORY BIST
    localparam [15:0] BIST_CTRL = 16'h0200;
    localparam [15:0] BIST_SELECT = 16'h0204;
    localparam [15:0] BIST_STATUS = 16'h0208;
    localparam [15:0] BIST_FAIL = 16'h020C;
    localparam [15:0] BIST_FAIL_ADDRESS = 16'h0240;

    function automatic string macro_name(input integer macro);
        case (macro)
            0: return "u_seq0.u_program_ram";
            1: return "u_seq0.u_data_ram";
            2: return "u_seq0.u_register_ram_a";
            3: return "u_seq0.u_register_ram_b";
            4: return "u_seq1.u_program_ram";
            5: return "u_seq1.u_data_ram";
            6: return "u_seq1.u_register_ram_a";
            7: return "u_seq1.u_register_ram_b";
            8: return "u_table_ram";
            default: return "u_tooth_ram";
        endcase
    endfunction

    task automatic test_mbist();
        reg [31:0] value;
        reg [1:0]  response;
        longint    start;
        integer    polls = 0;

        functional_reset();
        core_wait(40);

        axi_write(BIST_SELECT, 32'h3FF, response);
        if (response != 2'b00) fail($sformatf("BIST_SELECT write answered %0d", response));
        axi_read(BIST_SELECT, value, response);
        if (value[9:0] != 10'h3FF) fail($sformatf("BIST_SELECT reads 0x%03h", value[9:0]));
        axi_write(BIST_CTRL, 32'h1, response);
        start = core_cycles;
        if (response != 2'b00) fail($sformatf("start answered %0d", response));

        do begin
            core_wait(500);
            axi_read(BIST_STATUS, value, response);
            polls = polls + 1;
        end while (!value[1] && polls < 60);
        $display("BIST status 0x%01h after about %0d core cycles", value[3:0], core_cycles - start);
        if (!value[1]) fail("BIST never reports done");
        if (value[3]) fail("BIST start refused");

        axi_read(BIST_FAIL, value, response);
        $display("BIST_FAIL 0x%03h", value[9:0]);
        for (integer macro = 0; macro < 10; macro++) begin
            reg [31:0] failure;
            axi_read(BIST_FAIL_ADDRESS + 4 * macro, failure, response);
            if (value[macro] || failure[31])
                $display("BIST fault in macro %0d (%s) first at address 0x%03h port %s", macro, macro_name(macro),
                         failure[8:0], failure[9] ? "B" : "A");
            if (value[macro] != failure[31])
                fail($sformatf("macro %0d: BIST_FAIL bit %0d with a failure address valid bit %0d", macro, value[macro], failure[31]));
        end
        if (value[9:0] != 0) fail("BIST found a memory fault");
        finish("memory BIST");
    endtask

    // CONTROL OUTPUTS AFTER RESET
    // From three cycles into the reset onward, every control output must be 0 or 1 at each falling clk_core edge.
    task automatic test_reset();
        bit checking = 0;
        functional_clocks = 1;
        test_mode = 0;
        scan_en = 0;
        rst_core_n = 0;
        rst_axi_n = 0;
        fork
            begin
                core_wait(3);
                checking = 1;
                core_wait(17);
                #1;
                rst_core_n = 1;
                rst_axi_n = 1;
                core_wait(200);
                checking = 0;
            end
            begin
                forever begin
                    @(negedge clk_core);
                    if (checking && $isunknown({cmp_out, trig_out, irq, s_axi_awready, s_axi_wready, s_axi_bvalid,
                                                s_axi_arready, s_axi_rvalid})) begin
                        $error("unknown control output at %0t: cmp_out %b trig_out %b irq %b awready %b wready %b bvalid %b arready %b rvalid %b",
                               $time, cmp_out, trig_out, irq, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
                        errors = errors + 1;
                    end
                end
            end
        join_any
        finish("control outputs after reset");
    endtask

    // TEST SELECTION
    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) test = "none";
        case (test)
            "shift": test_shift();
            "mbist": test_mbist();
            "reset": test_reset();
            default: begin
                fail($sformatf("unknown test '%s'", test));
                finish("netlist run");
            end
        endcase
    end

    // WATCHDOG
    initial begin
        #5ms;
        fail("watchdog");
        finish("netlist run");
    end
endmodule
