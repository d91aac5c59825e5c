// One lane of the array: a two-stage 18x18 multiply, a 44-bit accumulator and the narrowings of its sum.
module mme_lane (
    input  wire        clock,
    input  wire        scan_enable,
    input  wire        enable_first,
    input  wire        enable_second,
    input  wire        enable_accumulate,
    input  wire [17:0] operand,
    input  wire [17:0] coefficient,
    input  wire        start,
    input  wire        write,
    input  wire [31:0] preload,
    output wire        result_write,
    output wire [31:0] result_flux,
    output wire [17:0] result_current,
    output wire [17:0] result_phase
);

    // CLOCK GATES OF THE THREE PIPELINE STAGES
    wire clock_first;
    wire clock_second;
    wire clock_accumulate;

    mme_clkgate gate_first (
        .clock_in(clock),
        .enable(enable_first),
        .test_enable(scan_enable),
        .clock_out(clock_first)
    );

    mme_clkgate gate_second (
        .clock_in(clock),
        .enable(enable_second),
        .test_enable(scan_enable),
        .clock_out(clock_second)
    );

    mme_clkgate gate_accumulate (
        .clock_in(clock),
        .enable(enable_accumulate),
        .test_enable(scan_enable),
        .clock_out(clock_accumulate)
    );

    // STAGE 1: TWO 18x9 PARTIAL PRODUCTS
    wire signed [17:0] operand_signed = operand;
    wire signed [9:0]  coefficient_low = {1'b0, coefficient[8:0]};
    wire signed [8:0]  coefficient_high = coefficient[17:9];
    // The product of 18 and 10 bits fits 27 bits: its top bit repeats the sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [27:0] product_low_full = operand_signed * coefficient_low;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [26:0] product_high_full = operand_signed * coefficient_high;

    reg [26:0] partial_low;
    reg [26:0] partial_high;
    reg        start_first;
    reg        write_first;

    always @(posedge clock_first) begin
        partial_low <= product_low_full[26:0];
        partial_high <= product_high_full;
        start_first <= start;
        write_first <= write;
    end

    // STAGE 2: FULL PRODUCT
    wire [35:0] product_sum = {{9{partial_low[26]}}, partial_low} + {partial_high, 9'd0};

    reg [35:0] product;
    reg        start_second;
    reg        write_second;

    always @(posedge clock_second) begin
        product <= product_sum;
        start_second <= start_first;
        write_second <= write_first;
    end

    // STAGE 3: ACCUMULATE, THE FIRST PRODUCT OF A SUM ADDS THE PRELOAD
    reg  [43:0] accumulator;
    reg         write_third;
    wire [43:0] addend = start_second ? {preload[31], preload, 11'd0} : accumulator;
    wire [43:0] sum = addend + {{8{product[35]}}, product};

    always @(posedge clock_accumulate) begin
        accumulator <= sum;
        write_third <= write_second;
    end

    // STAGE 4: NARROWINGS, REGISTERED AT THE DESTINATION
    mme_round_sat #(.IN_WIDTH(44), .SHIFT(11), .OUT_WIDTH(32)) round_flux (
        .value_in(accumulator),
        .value_out(result_flux)
    );

    mme_round_sat #(.IN_WIDTH(44), .SHIFT(16), .OUT_WIDTH(18)) round_current (
        .value_in(accumulator),
        .value_out(result_current)
    );

    mme_round_sat #(.IN_WIDTH(44), .SHIFT(12), .OUT_WIDTH(18)) round_phase (
        .value_in(accumulator),
        .value_out(result_phase)
    );

    assign result_write = write_third;

endmodule
