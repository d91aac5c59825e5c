// Rounds a signed value to nearest with ties away from zero, then saturates it.
module mme_round_sat #(
    parameter IN_WIDTH = 44,
    parameter SHIFT = 11,
    parameter OUT_WIDTH = 32
) (
    input  wire [IN_WIDTH-1:0]  value_in,
    output wire [OUT_WIDTH-1:0] value_out
);

    // ROUNDING
    localparam ROUNDED_WIDTH = (SHIFT > 0) ? (IN_WIDTH - SHIFT + 1) : IN_WIDTH;

    wire [ROUNDED_WIDTH-1:0] rounded;

    generate
        if (SHIFT > 1) begin : gen_round_wide
            wire negative = value_in[IN_WIDTH-1];
            wire round_up = value_in[SHIFT-1] & (~negative | (|value_in[SHIFT-2:0]));
            assign rounded = {negative, value_in[IN_WIDTH-1:SHIFT]} + {{(ROUNDED_WIDTH-1){1'b0}}, round_up};
        end else if (SHIFT == 1) begin : gen_round_single
            wire negative = value_in[IN_WIDTH-1];
            wire round_up = value_in[0] & ~negative;
            assign rounded = {negative, value_in[IN_WIDTH-1:1]} + {{(ROUNDED_WIDTH-1){1'b0}}, round_up};
        end else begin : gen_round_none
            assign rounded = value_in;
        end
    endgenerate

    // SATURATION
    generate
        if (ROUNDED_WIDTH > OUT_WIDTH) begin : gen_saturate
            wire sign = rounded[ROUNDED_WIDTH-1];
            wire [ROUNDED_WIDTH-OUT_WIDTH:0] top_bits = rounded[ROUNDED_WIDTH-1:OUT_WIDTH-1];
            wire in_range = (top_bits == {(ROUNDED_WIDTH-OUT_WIDTH+1){1'b0}}) | (top_bits == {(ROUNDED_WIDTH-OUT_WIDTH+1){1'b1}});
            assign value_out = in_range ? rounded[OUT_WIDTH-1:0] : {sign, {(OUT_WIDTH-1){~sign}}};
        end else if (ROUNDED_WIDTH == OUT_WIDTH) begin : gen_fit
            assign value_out = rounded;
        end else begin : gen_extend
            assign value_out = {{(OUT_WIDTH-ROUNDED_WIDTH){rounded[ROUNDED_WIDTH-1]}}, rounded};
        end
    endgenerate

endmodule
