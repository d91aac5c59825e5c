// One lane of the array: a carry-save 18x18 multiply-accumulate, its 44-bit sum and the narrowing of that sum.
module mme_lane (
    input  wire        clock,
    input  wire        scan_enable,
    input  wire        enable_local,
    input  wire        enable_accumulate,
    input  wire        enable_sum,
    input  wire        enable_result,
    input  wire [1:0]  kind_sum,
    input  wire [17:0] operand,
    input  wire [17:0] coefficient,
    input  wire        start,
    input  wire        write,
    input  wire        preload_start,
    input  wire [31:0] preload,
    output wire        result_write,
    output wire [31:0] result
);

    // ENCODINGS
    localparam [1:0] KIND_FORWARD = 2'd1;

    // CLOCK GATES OF THE FOUR PIPELINE STAGES
    wire clock_local;
    wire clock_accumulate;
    wire clock_sum;
    wire clock_result;

    mme_clkgate gate_local (
        .clock_in(clock),
        .enable(enable_local),
        .test_enable(scan_enable),
        .clock_out(clock_local)
    );

    mme_clkgate gate_accumulate (
        .clock_in(clock),
        .enable(enable_accumulate),
        .test_enable(scan_enable),
        .clock_out(clock_accumulate)
    );

    // The sum and result registers are read only for the last term of a dot
    // product, so their gates open only when the write flag reaches them.
    // The flags themselves follow every valid cycle on the free clock.
    reg  write_accumulate;
    reg  write_sum;
    wire load_sum = enable_sum & write_accumulate;
    wire load_result = enable_result & write_sum;

    mme_clkgate gate_sum (
        .clock_in(clock),
        .enable(load_sum),
        .test_enable(scan_enable),
        .clock_out(clock_sum)
    );

    mme_clkgate gate_result (
        .clock_in(clock),
        .enable(load_result),
        .test_enable(scan_enable),
        .clock_out(clock_result)
    );

    // STAGE 1: LOCAL COPY OF THE BROADCAST, THE COEFFICIENT AS RADIX-4 BOOTH DIGITS
    // The broadcast register drives all six lanes over long wires, so those
    // wires get a cycle of their own, which also has room for the encoding.
    wire [18:0] coefficient_window = {coefficient, 1'b0};
    wire [8:0]  one_next;
    wire [8:0]  two_next;
    wire [8:0]  negate_next;

    genvar digit;
    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : gen_encode
            wire [2:0] window = coefficient_window[2*digit +: 3];

            assign one_next[digit] = window[1] ^ window[0];
            assign two_next[digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            assign negate_next[digit] = window[2];
        end
    endgenerate

    reg [17:0] operand_local;
    reg [8:0]  one_local;
    reg [8:0]  two_local;
    reg [8:0]  negate_local;
    reg        write_local;
    reg        preload_local;

    always @(posedge clock_local) begin
        operand_local <= operand;
        one_local <= one_next;
        two_local <= two_next;
        negate_local <= negate_next;
        write_local <= write;
        preload_local <= preload_start;
    end

    // The start flag clears the whole carry-save accumulator, so it is held in
    // four copies, one for each half of each word, to keep a buffer chain off
    // that path. Synthesis would merge them without the keep attributes.
    reg start_local_0;
    reg start_local_1;
    reg start_local_2;
    reg start_local_3;

    (* keep *)
    always @(posedge clock_local) begin
        start_local_0 <= start;
    end

    (* keep *)
    always @(posedge clock_local) begin
        start_local_1 <= start;
    end

    (* keep *)
    always @(posedge clock_local) begin
        start_local_2 <= start;
    end

    (* keep *)
    always @(posedge clock_local) begin
        start_local_3 <= start;
    end

    // STAGE 2: BOOTH ROWS ADDED INTO THE ACCUMULATOR, KEPT AS SUM AND CARRY
    // The loop through the accumulator then has no carry chain, and the
    // carry-propagate add of a finished sum has the next stage to itself. Each
    // 19-bit row is written with its sign bit inverted, which adds 2^18 to it,
    // and one constant row takes the nine 2^18 back, so no row is sign-extended.
    // The constant has no bits below 18, and it shares its row with the ones
    // that complete the negated rows.
    localparam [43:0] SIGN_ROW = 44'd0 - (44'h15555 << 18);

    reg [43:0] accumulator_sum;
    reg [43:0] accumulator_carry;

    wire [18:0]  operand_row = {operand_local[17], operand_local};
    wire [395:0] row_flat;
    wire [16:0]  negate_flat;

    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : gen_digit
            wire [18:0] magnitude = ({19{one_local[digit]}} & operand_row) | ({19{two_local[digit]}} & {operand_local, 1'b0});
            wire [18:0] signed_row = magnitude ^ {19{negate_local[digit]}};
            wire [43:0] biased_row = {25'd0, ~signed_row[18], signed_row[17:0]};

            assign row_flat[44*digit +: 44] = biased_row << (2 * digit);
            assign negate_flat[2*digit] = negate_local[digit];

            if (digit < 8) begin : gen_gap
                assign negate_flat[2*digit+1] = 1'b0;
            end
        end
    endgenerate

    wire [43:0] negate_row = SIGN_ROW | {27'd0, negate_flat};
    wire [43:0] preload_row = preload_local ? {preload[31], preload, 11'd0} : 44'd0;
    wire [43:0] kept_sum = accumulator_sum & ~{{22{start_local_1}}, {22{start_local_0}}};
    wire [43:0] kept_carry = accumulator_carry & ~{{22{start_local_3}}, {22{start_local_2}}};

    // Product rows: nine to two in four levels
    wire [43:0] sum_a1 = row_flat[43:0] ^ row_flat[87:44] ^ row_flat[131:88];
    wire [43:0] carry_a1 = {(row_flat[42:0] & row_flat[86:44]) | (row_flat[42:0] & row_flat[130:88]) | (row_flat[86:44] & row_flat[130:88]), 1'b0};
    wire [43:0] sum_b1 = row_flat[175:132] ^ row_flat[219:176] ^ row_flat[263:220];
    wire [43:0] carry_b1 = {(row_flat[174:132] & row_flat[218:176]) | (row_flat[174:132] & row_flat[262:220]) | (row_flat[218:176] & row_flat[262:220]), 1'b0};
    wire [43:0] sum_c1 = row_flat[307:264] ^ row_flat[351:308] ^ row_flat[395:352];
    wire [43:0] carry_c1 = {(row_flat[306:264] & row_flat[350:308]) | (row_flat[306:264] & row_flat[394:352]) | (row_flat[350:308] & row_flat[394:352]), 1'b0};

    wire [43:0] sum_a2 = sum_a1 ^ carry_a1 ^ sum_b1;
    wire [43:0] carry_a2 = {(sum_a1[42:0] & carry_a1[42:0]) | (sum_a1[42:0] & sum_b1[42:0]) | (carry_a1[42:0] & sum_b1[42:0]), 1'b0};
    wire [43:0] sum_b2 = carry_b1 ^ sum_c1 ^ carry_c1;
    wire [43:0] carry_b2 = {(carry_b1[42:0] & sum_c1[42:0]) | (carry_b1[42:0] & carry_c1[42:0]) | (sum_c1[42:0] & carry_c1[42:0]), 1'b0};

    wire [43:0] sum_a3 = sum_a2 ^ carry_a2 ^ sum_b2;
    wire [43:0] carry_a3 = {(sum_a2[42:0] & carry_a2[42:0]) | (sum_a2[42:0] & sum_b2[42:0]) | (carry_a2[42:0] & sum_b2[42:0]), 1'b0};

    wire [43:0] sum_a4 = sum_a3 ^ carry_a3 ^ carry_b2;
    wire [43:0] carry_a4 = {(sum_a3[42:0] & carry_a3[42:0]) | (sum_a3[42:0] & carry_b2[42:0]) | (carry_a3[42:0] & carry_b2[42:0]), 1'b0};

    // Accumulator, preload and constant rows: four to two in two levels, beside the product rows
    wire [43:0] sum_d1 = kept_sum ^ kept_carry ^ negate_row;
    wire [43:0] carry_d1 = {(kept_sum[42:0] & kept_carry[42:0]) | (kept_sum[42:0] & negate_row[42:0]) | (kept_carry[42:0] & negate_row[42:0]), 1'b0};

    wire [43:0] sum_d2 = sum_d1 ^ carry_d1 ^ preload_row;
    wire [43:0] carry_d2 = {(sum_d1[42:0] & carry_d1[42:0]) | (sum_d1[42:0] & preload_row[42:0]) | (carry_d1[42:0] & preload_row[42:0]), 1'b0};

    // Both pairs: four to two in two levels
    wire [43:0] sum_e1 = sum_a4 ^ carry_a4 ^ sum_d2;
    wire [43:0] carry_e1 = {(sum_a4[42:0] & carry_a4[42:0]) | (sum_a4[42:0] & sum_d2[42:0]) | (carry_a4[42:0] & sum_d2[42:0]), 1'b0};

    wire [43:0] sum_e2 = sum_e1 ^ carry_e1 ^ carry_d2;
    wire [43:0] carry_e2 = {(sum_e1[42:0] & carry_e1[42:0]) | (sum_e1[42:0] & carry_d2[42:0]) | (carry_e1[42:0] & carry_d2[42:0]), 1'b0};

    always @(posedge clock_accumulate) begin
        accumulator_sum <= sum_e2;
        accumulator_carry <= carry_e2;
        write_accumulate <= write_local;
    end

    // STAGE 3: CARRY-PROPAGATE ADD OF THE SUM
    reg [43:0] sum_q;

    always @(posedge clock_sum) begin
        sum_q <= accumulator_sum + accumulator_carry;
    end

    always @(posedge clock) begin
        if (enable_sum) begin
            write_sum <= write_accumulate;
        end
    end

    // STAGE 4: NARROWING OF THE STAGE'S KIND, REGISTERED BEFORE THE LONG WIRES TO THE DESTINATIONS
    // Current and inverse sums both carry 16 fraction bits.
    wire [31:0] flux;
    wire [17:0] current;

    mme_round_sat #(.IN_WIDTH(44), .SHIFT(11), .OUT_WIDTH(32)) round_flux (
        .value_in(sum_q),
        .value_out(flux)
    );

    mme_round_sat #(.IN_WIDTH(44), .SHIFT(16), .OUT_WIDTH(18)) round_current (
        .value_in(sum_q),
        .value_out(current)
    );

    wire [31:0] result_next = (kind_sum == KIND_FORWARD) ? flux : {14'd0, current};

    reg [31:0] result_q;
    reg        write_result;

    always @(posedge clock_result) begin
        result_q <= result_next;
    end

    always @(posedge clock) begin
        if (enable_result) begin
            write_result <= write_sum;
        end
    end

    assign result_write = write_result;
    assign result = result_q;

endmodule
