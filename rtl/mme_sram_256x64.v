// Wraps one 256x64 single-port SRAM macro with its test pins tied off.
module mme_sram_256x64 (
    input  wire        clock,
    input  wire        memory_enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [7:0]  address,
    input  wire [63:0] data_in,
    input  wire [63:0] bit_mask,
    output wire [63:0] data_out
);

    // MACRO
    RM_IHPSG13_1P_256x64_c2_bm_bist memory (
        .A_CLK(clock),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address),
        .A_DIN(data_in),
        .A_DLY(1'b1),
        .A_DOUT(data_out),
        .A_BM(bit_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
