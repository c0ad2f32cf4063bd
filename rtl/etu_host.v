// Host unit: AXI4-Lite slave, the bridge into the core clock, the register bus master and the host registers.
module etu_host #(
    parameter COMPARE_QUEUE_DEPTH = 2
) (
    input              clk_core,
    input              clk_axi,
    input              rst_core_n,         // synchronized, asynchronous assertion
    input              rst_axi_n,
    input              rst_core_sync_n,    // asserted and released on the clock, for flops the other domain samples
    input              rst_axi_sync_n,

    input      [15:0]  s_axi_awaddr,
    input      [2:0]   s_axi_awprot,
    input              s_axi_awvalid,
    output reg         s_axi_awready,
    input      [31:0]  s_axi_wdata,
    input      [3:0]   s_axi_wstrb,
    input              s_axi_wvalid,
    output reg         s_axi_wready,
    output reg [1:0]   s_axi_bresp,
    output reg         s_axi_bvalid,
    input              s_axi_bready,
    input      [15:0]  s_axi_araddr,
    input      [2:0]   s_axi_arprot,
    input              s_axi_arvalid,
    output reg         s_axi_arready,
    output reg [31:0]  s_axi_rdata,
    output reg [1:0]   s_axi_rresp,
    output reg         s_axi_rvalid,
    input              s_axi_rready,
    output reg         irq,

    output reg [9:0]   bus_select,         // time base, test, capture, compare, shutdown, angle, router, table, seq0, seq1
    output reg         bus_write,
    output reg [15:0]  bus_address,
    output reg [31:0]  bus_write_data,
    output reg [3:0]   bus_write_strobe,
    output     [9:0]   request_select,     // bus_select one edge early, for units that register the bus again
    output reg         request_write,
    output reg [15:0]  request_address,
    output reg [31:0]  request_data,
    output reg [3:0]   request_strobe,
    input      [9:0]   unit_ready,
    input      [319:0] unit_read_data,
    input      [9:0]   unit_error,

    output reg         snapshot,
    input      [6:0]   unit_irq            // capture, compare, shutdown, angle, test, seq0, seq1
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    // AXI PORT REGISTERS
    reg        aw_valid;
    reg        w_valid;
    reg        ar_valid;
    reg [15:0] aw_address;
    reg [31:0] w_data;
    reg [3:0]  w_strobe;
    reg [15:0] ar_address;

    always @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            aw_valid <= 1'b0;
            w_valid <= 1'b0;
            ar_valid <= 1'b0;
        end else begin
            aw_valid <= s_axi_awvalid;
            w_valid <= s_axi_wvalid;
            ar_valid <= s_axi_arvalid;
        end
    end

    always @(posedge clk_axi) begin
        aw_address <= s_axi_awaddr;
        w_data <= s_axi_wdata;
        w_strobe <= s_axi_wstrb;
        ar_address <= s_axi_araddr;
    end

    // CORE STATUS SEEN FROM THE AXI SIDE
    reg         core_running;
    reg         core_busy;
    reg         response_valid;
    reg  [1:0]  response_code;
    reg  [31:0] response_data;

    wire core_available = core_running & ~core_busy;

    // TRANSACTION STATE
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WRITE_OFFER = 3'd1;
    localparam [2:0] READ_OFFER = 3'd2;
    localparam [2:0] WAIT = 3'd3;
    localparam [2:0] WRITE_RESPONSE = 3'd4;
    localparam [2:0] READ_RESPONSE = 3'd5;

    reg [2:0] state;
    reg       pending_write;
    reg       first_wait;

    // The master holds valid until the handshake, so an offer completes at the next edge. A
    // request that the core takes sets core_busy before the first edge in WAIT. A short core
    // reset can keep the core from taking it while core_running, seen low only at the accepting
    // edge, is high again in WAIT, so a request not taken by then is refused.
    wire       write_accepted = state == WRITE_OFFER;
    wire       read_accepted = state == READ_OFFER;
    wire       accepted = write_accepted | read_accepted;
    wire       not_taken = first_wait & ~core_busy & ~response_valid;
    wire       core_answer = (state == WAIT) & (~core_running | response_valid | not_taken);
    wire [1:0] answer_code = (core_running & ~not_taken) ? response_code : SLVERR;
    wire       write_offer = (state == IDLE) & core_available & aw_valid & w_valid;
    wire       read_offer = (state == IDLE) & core_available & ~(aw_valid & w_valid) & ar_valid;

    always @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            state <= IDLE;
            pending_write <= 1'b0;
            first_wait <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
        end else begin
            first_wait <= accepted;
            case (state)
                IDLE: begin
                    if (write_offer)
                        state <= WRITE_OFFER;
                    else if (read_offer)
                        state <= READ_OFFER;
                end
                WRITE_OFFER, READ_OFFER: begin
                    pending_write <= write_accepted;
                    state <= accepted ? WAIT : IDLE;
                end
                WAIT: begin
                    if (core_answer) begin
                        if (pending_write) begin
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp <= answer_code;
                            state <= WRITE_RESPONSE;
                        end else begin
                            s_axi_rvalid <= 1'b1;
                            s_axi_rresp <= answer_code;
                            s_axi_rdata <= (answer_code == OKAY) ? response_data : 32'd0;
                            state <= READ_RESPONSE;
                        end
                    end
                end
                // bready and rready act unregistered, or one response would be taken twice
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state <= IDLE;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // READY SIGNALS
    // A core reset does not clear them, so every handshake that the master sees is answered. An
    // offer made before this side sees the core reset completes, and the core ignores it.
    always @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_awready <= write_offer;
            s_axi_wready <= write_offer;
            s_axi_arready <= read_offer;
        end
    end

    // REQUEST TO THE CORE
    // Flops that the core samples change only at clk_axi edges: they take the host reset
    // synchronously, and the request is loaded from copies of the offer that do the same, since
    // the state and the ready signals clear at once and would tear the request in mid-cycle.
    // An offer made before the host reset therefore reaches the core whole.
    reg        axi_toggle;
    reg        request_valid;
    reg        offer_write;
    reg        offer_read;

    always @(posedge clk_axi) begin
        if (!rst_axi_sync_n) begin
            axi_toggle <= 1'b0;
            offer_write <= 1'b0;
            offer_read <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            axi_toggle <= ~axi_toggle;
            offer_write <= write_offer;
            offer_read <= read_offer;
            request_valid <= offer_write | offer_read;
        end
    end

    always @(posedge clk_axi) begin
        if (offer_write | offer_read) begin
            request_write <= offer_write;
            request_address <= offer_write ? aw_address : ar_address;
            request_data <= w_data;
            request_strobe <= w_strobe;
        end
    end

    // INTERRUPT PORT
    reg irq_pending;

    always @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n)
            irq <= 1'b0;
        else
            irq <= irq_pending;
    end

    // AXI PHASE SEEN FROM THE CORE
    // axi_toggle has just changed in the core cycle after a clk_axi edge. Comparing it with its
    // own sample needs no history, so the first cycle after a core reset is judged right too.
    // Every flop that feeds the core status below takes the core reset synchronously, so a
    // core reset never changes what the AXI side samples between two edges.
    reg  phase_sample;

    always @(posedge clk_core) begin
        if (!rst_core_sync_n)
            phase_sample <= 1'b0;
        else
            phase_sample <= axi_toggle;
    end

    wire after_axi_edge = phase_sample != axi_toggle;
    wire before_axi_edge = ~after_axi_edge;

    // REQUEST INTAKE
    // request_valid stays high for two core cycles, so it is taken only in the first. A request
    // accepted as the core reset asserts is answered with SLVERR and must not act in the core,
    // so nothing is taken until core_running is set again.
    wire take = request_valid & after_axi_edge & core_running;

    wire [15:0] address = request_address;
    wire        host_hit = address[15:8] == 8'h00;
    wire [9:0]  unit_hit;

    assign unit_hit[0] = address[15:8] == 8'h01;
    assign unit_hit[1] = address[15:9] == 7'h01;
    assign unit_hit[2] = address[15:10] == 6'h01;
    assign unit_hit[3] = address[15:9] == 7'h04;
    assign unit_hit[4] = address[15:8] == 8'h0A;
    assign unit_hit[5] = (address[15:9] == 7'h06) | (address[15:10] == 6'h06);
    assign unit_hit[6] = address[15:9] == 7'h07;
    assign unit_hit[7] = address[15:11] == 5'h02;
    assign unit_hit[8] = address[15:13] == 3'h1;
    assign unit_hit[9] = address[15:13] == 3'h2;

    wire decode_miss = ~host_hit & ~(|unit_hit);

    // A unit that registers the bus once more in its own band takes the request here instead, so
    // that its writes still take effect at the edge after bus_select.
    assign request_select = take ? unit_hit : 10'd0;

    reg host_select;
    reg decode_error;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bus_select <= 10'd0;
            host_select <= 1'b0;
        end else begin
            bus_select <= take ? unit_hit : 10'd0;
            host_select <= take & host_hit;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_sync_n)
            decode_error <= 1'b0;
        else
            decode_error <= take & decode_miss;
    end

    always @(posedge clk_core) begin
        if (take) begin
            bus_write <= request_write;
            bus_address <= {address[15:2], 2'b00};
            bus_write_data <= request_data;
            bus_write_strobe <= request_strobe;
        end
    end

    // HOST REGISTERS
    localparam [31:0] IDENTIFICATION = 32'h4554_5504;  // [7:0] layout revision
    localparam [31:0] CONFIGURATION = {8'd0, 8'd16, 8'd16, 6'd0, COMPARE_QUEUE_DEPTH[1:0]};

    reg  [31:0] scratch;
    reg  [6:0]  irq_status;
    reg  [6:0]  irq_enable;
    reg  [6:0]  irq_enable_copy;        // for irq_pending
    reg         host_ready;
    reg  [31:0] host_read_data;
    wire        host_write = host_select & bus_write & (|bus_write_strobe);
    wire [7:0]  offset = bus_address[7:0];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            scratch <= 32'd0;
            irq_enable <= 7'd0;
            snapshot <= 1'b0;
        end else begin
            if (host_select & bus_write & (offset == 8'h08)) begin
                if (bus_write_strobe[0]) scratch[7:0] <= bus_write_data[7:0];
                if (bus_write_strobe[1]) scratch[15:8] <= bus_write_data[15:8];
                if (bus_write_strobe[2]) scratch[23:16] <= bus_write_data[23:16];
                if (bus_write_strobe[3]) scratch[31:24] <= bus_write_data[31:24];
            end
            if (host_write & (offset == 8'h14))
                irq_enable <= bus_write_data[6:0];
            snapshot <= host_write & (offset == 8'h20);
        end
    end

    // The interrupt state and the answer feed flops that the AXI side samples, so they take
    // the core reset synchronously. IRQ_ENABLE itself clears at once, as every register does
    // when the reset pins pulse in test mode without a clock. Its copy for irq_pending clears
    // at the edge, takes a write in the same cycle as the register and follows it otherwise.
    always @(posedge clk_core) begin
        if (!rst_core_sync_n) begin
            irq_status <= 7'd0;
            irq_enable_copy <= 7'd0;
            host_ready <= 1'b0;
            host_read_data <= 32'd0;
        end else begin
            irq_status <= unit_irq;
            if (host_write & (offset == 8'h14))
                irq_enable_copy <= bus_write_data[6:0];
            else
                irq_enable_copy <= irq_enable;
            host_ready <= host_select;
            host_read_data <= 32'd0;
            if (host_select & ~bus_write) begin
                case (offset)
                    8'h00: host_read_data <= IDENTIFICATION;
                    8'h04: host_read_data <= CONFIGURATION;
                    8'h08: host_read_data <= scratch;
                    8'h10: host_read_data <= {25'd0, irq_status};
                    8'h14: host_read_data <= {25'd0, irq_enable};
                    default: host_read_data <= 32'd0;
                endcase
            end
        end
    end

    // RESPONSE COLLECTION
    reg [31:0] unit_data;
    integer    unit;

    always @(*) begin
        unit_data = 32'd0;
        for (unit = 0; unit < 10; unit = unit + 1)
            unit_data = unit_data | unit_read_data[unit * 32 +: 32];
    end

    wire        arrived = (|unit_ready) | host_ready | decode_error;
    wire [1:0]  arrived_code = decode_error ? DECERR : ((|unit_error) ? SLVERR : OKAY);
    wire [31:0] arrived_data = (arrived_code == OKAY) ? (unit_data | host_read_data) : 32'd0;

    // CORE STATUS TO THE AXI SIDE
    // These flops take the core reset synchronously, since the AXI side samples them. A
    // response is held until the next clk_axi edge has sampled it.
    always @(posedge clk_core) begin
        if (!rst_core_sync_n) begin
            core_running <= 1'b0;
            core_busy <= 1'b0;
            response_valid <= 1'b0;
            irq_pending <= 1'b0;
        end else begin
            core_running <= 1'b1;
            if (take)
                core_busy <= 1'b1;
            else if (arrived)
                core_busy <= 1'b0;
            if (arrived)
                response_valid <= 1'b1;
            else if (before_axi_edge)
                response_valid <= 1'b0;
            irq_pending <= |(irq_status & irq_enable_copy);
        end
    end

    always @(posedge clk_core) begin
        if (arrived) begin
            response_code <= arrived_code;
            response_data <= arrived_data;
        end
    end

endmodule
