// Models of the kit's clock gate cells, which the Liberty reader leaves out: a latch open while CLK is low.

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
    reg enable_latched;

    always_latch begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (
    input  CLK,
    input  GATE,
    output GCLK
);
    reg enable_latched;

    always_latch begin
        if (!CLK) enable_latched = GATE;
    end

    assign GCLK = CLK & enable_latched;
endmodule
