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
    localparam SIGN_LOW = SHIFT + OUT_WIDTH - 1;    // lowest input bit that must repeat the sign

    wire negative = value_in[IN_WIDTH-1];
    wire round_up;

    generate
        if (SHIFT > 1) begin : gen_round_wide
            assign round_up = value_in[SHIFT-1] & (~negative | (|value_in[SHIFT-2:0]));
        end else if (SHIFT == 1) begin : gen_round_single
            assign round_up = value_in[0] & ~negative;
        end else begin : gen_round_none
            assign round_up = 1'b0;
        end
    endgenerate

    // SATURATION
    // The range check reads the input bits above the output, so it runs beside
    // the increment instead of after it. Rounding carries into those bits only
    // when every output bit below the sign is one, and then only an all-ones
    // top stays in range.
    generate
        if (ROUNDED_WIDTH > OUT_WIDTH) begin : gen_saturate
            wire [OUT_WIDTH-1:0]         kept = value_in[SIGN_LOW:SHIFT] + {{(OUT_WIDTH-1){1'b0}}, round_up};
            wire [IN_WIDTH-SIGN_LOW-1:0] high_bits = value_in[IN_WIDTH-1:SIGN_LOW];
            wire                         high_ones = &high_bits;
            wire                         high_zeros = ~(|high_bits);
            wire                         carry_up;

            if (SHIFT > 0) begin : gen_carry
                assign carry_up = round_up & (&value_in[SIGN_LOW-1:SHIFT]);
            end else begin : gen_no_carry
                assign carry_up = 1'b0;
            end

            wire in_range = high_ones | (high_zeros & ~carry_up);

            assign value_out = in_range ? kept : {negative, {(OUT_WIDTH-1){~negative}}};
        end else begin : gen_fit
            wire [ROUNDED_WIDTH-1:0] rounded;

            if (SHIFT > 0) begin : gen_shifted
                assign rounded = {negative, value_in[IN_WIDTH-1:SHIFT]} + {{(ROUNDED_WIDTH-1){1'b0}}, round_up};
            end else begin : gen_unshifted
                assign rounded = value_in;
            end

            if (ROUNDED_WIDTH == OUT_WIDTH) begin : gen_same
                assign value_out = rounded;
            end else begin : gen_extend
                assign value_out = {{(OUT_WIDTH-ROUNDED_WIDTH){rounded[ROUNDED_WIDTH-1]}}, rounded};
            end
        end
    endgenerate

endmodule
