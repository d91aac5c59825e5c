// Functional model of the kit's integrated clock gate for two-state simulation.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    // ENABLE LATCH, OPEN WHILE THE CLOCK IS LOW
    reg enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
