// Wraps the kit's integrated clock-gate cell.
module mme_clkgate (
    input  wire clock_in,
    input  wire enable,
    input  wire test_enable,
    output wire clock_out
);

    // KIT CELL
    sg13g2_slgcp_1 gate_cell (
        .GCLK(clock_out),
        .GATE(enable),
        .CLK(clock_in),
        .SCE(test_enable)
    );

endmodule
