// Gives each lane its fixed VSD coefficient for the forward or the inverse transform.
module mme_vsd_coef (
    input  wire         nine,
    input  wire         inverse,
    input  wire         pass,
    input  wire [3:0]   index,
    output wire [107:0] coefficient_flat
);

    // COEFFICIENT TABLES, T[k][j] WITH 12 FRACTION BITS, ZERO OUTSIDE THE MATRIX
    function [17:0] coefficient_value;
        input       table_nine;
        input [3:0] row;
        input [3:0] column;
        begin
            case ({table_nine, row, column})
            {1'b0, 4'd0, 4'd0}: coefficient_value = 18'sd2365;
            {1'b0, 4'd0, 4'd1}: coefficient_value = 18'sd2048;
            {1'b0, 4'd0, 4'd2}: coefficient_value = -18'sd1182;
            {1'b0, 4'd0, 4'd3}: coefficient_value = -18'sd2048;
            {1'b0, 4'd0, 4'd4}: coefficient_value = -18'sd1182;
            {1'b0, 4'd1, 4'd1}: coefficient_value = 18'sd1182;
            {1'b0, 4'd1, 4'd2}: coefficient_value = 18'sd2048;
            {1'b0, 4'd1, 4'd3}: coefficient_value = 18'sd1182;
            {1'b0, 4'd1, 4'd4}: coefficient_value = -18'sd2048;
            {1'b0, 4'd1, 4'd5}: coefficient_value = -18'sd2365;
            {1'b0, 4'd2, 4'd0}: coefficient_value = 18'sd2365;
            {1'b0, 4'd2, 4'd1}: coefficient_value = -18'sd2048;
            {1'b0, 4'd2, 4'd2}: coefficient_value = -18'sd1182;
            {1'b0, 4'd2, 4'd3}: coefficient_value = 18'sd2048;
            {1'b0, 4'd2, 4'd4}: coefficient_value = -18'sd1182;
            {1'b0, 4'd3, 4'd1}: coefficient_value = 18'sd1182;
            {1'b0, 4'd3, 4'd2}: coefficient_value = -18'sd2048;
            {1'b0, 4'd3, 4'd3}: coefficient_value = 18'sd1182;
            {1'b0, 4'd3, 4'd4}: coefficient_value = 18'sd2048;
            {1'b0, 4'd3, 4'd5}: coefficient_value = -18'sd2365;
            {1'b0, 4'd4, 4'd0}: coefficient_value = 18'sd2365;
            {1'b0, 4'd4, 4'd2}: coefficient_value = 18'sd2365;
            {1'b0, 4'd4, 4'd4}: coefficient_value = 18'sd2365;
            {1'b0, 4'd5, 4'd1}: coefficient_value = 18'sd2365;
            {1'b0, 4'd5, 4'd3}: coefficient_value = 18'sd2365;
            {1'b0, 4'd5, 4'd5}: coefficient_value = 18'sd2365;
            {1'b1, 4'd0, 4'd0}: coefficient_value = 18'sd1931;
            {1'b1, 4'd0, 4'd1}: coefficient_value = 18'sd1479;
            {1'b1, 4'd0, 4'd2}: coefficient_value = 18'sd335;
            {1'b1, 4'd0, 4'd3}: coefficient_value = -18'sd965;
            {1'b1, 4'd0, 4'd4}: coefficient_value = -18'sd1814;
            {1'b1, 4'd0, 4'd5}: coefficient_value = -18'sd1814;
            {1'b1, 4'd0, 4'd6}: coefficient_value = -18'sd965;
            {1'b1, 4'd0, 4'd7}: coefficient_value = 18'sd335;
            {1'b1, 4'd0, 4'd8}: coefficient_value = 18'sd1479;
            {1'b1, 4'd1, 4'd1}: coefficient_value = 18'sd1241;
            {1'b1, 4'd1, 4'd2}: coefficient_value = 18'sd1902;
            {1'b1, 4'd1, 4'd3}: coefficient_value = 18'sd1672;
            {1'b1, 4'd1, 4'd4}: coefficient_value = 18'sd660;
            {1'b1, 4'd1, 4'd5}: coefficient_value = -18'sd660;
            {1'b1, 4'd1, 4'd6}: coefficient_value = -18'sd1672;
            {1'b1, 4'd1, 4'd7}: coefficient_value = -18'sd1902;
            {1'b1, 4'd1, 4'd8}: coefficient_value = -18'sd1241;
            {1'b1, 4'd2, 4'd0}: coefficient_value = 18'sd1931;
            {1'b1, 4'd2, 4'd1}: coefficient_value = 18'sd335;
            {1'b1, 4'd2, 4'd2}: coefficient_value = -18'sd1814;
            {1'b1, 4'd2, 4'd3}: coefficient_value = -18'sd965;
            {1'b1, 4'd2, 4'd4}: coefficient_value = 18'sd1479;
            {1'b1, 4'd2, 4'd5}: coefficient_value = 18'sd1479;
            {1'b1, 4'd2, 4'd6}: coefficient_value = -18'sd965;
            {1'b1, 4'd2, 4'd7}: coefficient_value = -18'sd1814;
            {1'b1, 4'd2, 4'd8}: coefficient_value = 18'sd335;
            {1'b1, 4'd3, 4'd1}: coefficient_value = 18'sd1902;
            {1'b1, 4'd3, 4'd2}: coefficient_value = 18'sd660;
            {1'b1, 4'd3, 4'd3}: coefficient_value = -18'sd1672;
            {1'b1, 4'd3, 4'd4}: coefficient_value = -18'sd1241;
            {1'b1, 4'd3, 4'd5}: coefficient_value = 18'sd1241;
            {1'b1, 4'd3, 4'd6}: coefficient_value = 18'sd1672;
            {1'b1, 4'd3, 4'd7}: coefficient_value = -18'sd660;
            {1'b1, 4'd3, 4'd8}: coefficient_value = -18'sd1902;
            {1'b1, 4'd4, 4'd0}: coefficient_value = 18'sd1931;
            {1'b1, 4'd4, 4'd1}: coefficient_value = -18'sd965;
            {1'b1, 4'd4, 4'd2}: coefficient_value = -18'sd965;
            {1'b1, 4'd4, 4'd3}: coefficient_value = 18'sd1931;
            {1'b1, 4'd4, 4'd4}: coefficient_value = -18'sd965;
            {1'b1, 4'd4, 4'd5}: coefficient_value = -18'sd965;
            {1'b1, 4'd4, 4'd6}: coefficient_value = 18'sd1931;
            {1'b1, 4'd4, 4'd7}: coefficient_value = -18'sd965;
            {1'b1, 4'd4, 4'd8}: coefficient_value = -18'sd965;
            {1'b1, 4'd5, 4'd1}: coefficient_value = 18'sd1672;
            {1'b1, 4'd5, 4'd2}: coefficient_value = -18'sd1672;
            {1'b1, 4'd5, 4'd4}: coefficient_value = 18'sd1672;
            {1'b1, 4'd5, 4'd5}: coefficient_value = -18'sd1672;
            {1'b1, 4'd5, 4'd7}: coefficient_value = 18'sd1672;
            {1'b1, 4'd5, 4'd8}: coefficient_value = -18'sd1672;
            {1'b1, 4'd6, 4'd0}: coefficient_value = 18'sd1931;
            {1'b1, 4'd6, 4'd1}: coefficient_value = -18'sd1814;
            {1'b1, 4'd6, 4'd2}: coefficient_value = 18'sd1479;
            {1'b1, 4'd6, 4'd3}: coefficient_value = -18'sd965;
            {1'b1, 4'd6, 4'd4}: coefficient_value = 18'sd335;
            {1'b1, 4'd6, 4'd5}: coefficient_value = 18'sd335;
            {1'b1, 4'd6, 4'd6}: coefficient_value = -18'sd965;
            {1'b1, 4'd6, 4'd7}: coefficient_value = 18'sd1479;
            {1'b1, 4'd6, 4'd8}: coefficient_value = -18'sd1814;
            {1'b1, 4'd7, 4'd1}: coefficient_value = 18'sd660;
            {1'b1, 4'd7, 4'd2}: coefficient_value = -18'sd1241;
            {1'b1, 4'd7, 4'd3}: coefficient_value = 18'sd1672;
            {1'b1, 4'd7, 4'd4}: coefficient_value = -18'sd1902;
            {1'b1, 4'd7, 4'd5}: coefficient_value = 18'sd1902;
            {1'b1, 4'd7, 4'd6}: coefficient_value = -18'sd1672;
            {1'b1, 4'd7, 4'd7}: coefficient_value = 18'sd1241;
            {1'b1, 4'd7, 4'd8}: coefficient_value = -18'sd660;
            {1'b1, 4'd8, 4'd0}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd1}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd2}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd3}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd4}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd5}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd6}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd7}: coefficient_value = 18'sd1365;
            {1'b1, 4'd8, 4'd8}: coefficient_value = 18'sd1365;
            default: coefficient_value = 18'd0;
            endcase
        end
    endfunction

    // ONE TABLE LOOK-UP PER LANE
    // The inverse coefficients carry 16 fraction bits, like the inverse
    // inductance, so that the current and inverse sums share one narrowing.
    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : gen_lane
            wire [3:0]  lane_component = pass ? (lane + 6) : lane;
            wire [3:0]  row = inverse ? index : lane_component;
            wire [3:0]  column = inverse ? lane_component : index;
            wire [17:0] value = coefficient_value(nine, row, column);

            assign coefficient_flat[18*lane +: 18] = inverse ? {value[13:0], 4'd0} : value;
        end
    endgenerate

endmodule
