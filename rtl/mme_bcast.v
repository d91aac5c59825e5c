// Selects the broadcast operand and the coefficient of every lane, and registers them.
module mme_bcast (
    input  wire         clock,
    input  wire         scan_enable,
    input  wire         slot_valid,
    input  wire [1:0]   slot_kind,
    input  wire         slot_machine,
    input  wire         slot_pass,
    input  wire [3:0]   slot_index,
    input  wire         slot_nine,
    input  wire [323:0] voltage_flat,
    input  wire [575:0] flux_flat,
    input  wire [323:0] current_flat,
    input  wire [431:0] inductance_flat,
    input  wire [35:0]  zero_inductance_flat,
    output wire [17:0]  operand,
    output wire [107:0] coefficient_flat,
    output wire [5:0]   start,
    output wire [5:0]   write
);

    // ENCODINGS
    localparam [1:0] KIND_FORWARD = 2'd1;
    localparam [1:0] KIND_CURRENT = 2'd2;
    localparam [1:0] KIND_INVERSE = 2'd3;

    // OPERAND SELECT: VOLTAGE, ROUNDED FLUX OR SUBSPACE CURRENT
    wire [161:0] voltage_machine = slot_machine ? voltage_flat[323:162] : voltage_flat[161:0];
    wire [287:0] flux_machine = slot_machine ? flux_flat[575:288] : flux_flat[287:0];
    wire [161:0] current_machine = slot_machine ? current_flat[323:162] : current_flat[161:0];
    wire [17:0]  voltage_selected = voltage_machine[18*slot_index +: 18];
    wire [31:0]  flux_selected = flux_machine[32*slot_index +: 32];
    wire [17:0]  current_selected = current_machine[18*slot_index +: 18];
    wire [17:0] flux_rounded;

    mme_round_sat #(.IN_WIDTH(32), .SHIFT(14), .OUT_WIDTH(18)) round_flux (
        .value_in(flux_selected),
        .value_out(flux_rounded)
    );

    wire [17:0] operand_next = (slot_kind == KIND_FORWARD) ? voltage_selected :
                               (slot_kind == KIND_CURRENT) ? flux_rounded : current_selected;

    // FIXED VSD COEFFICIENTS
    wire [107:0] transform_flat;

    mme_vsd_coef transform (
        .nine(slot_nine),
        .inverse(slot_kind == KIND_INVERSE),
        .pass(slot_pass),
        .index(slot_index),
        .coefficient_flat(transform_flat)
    );

    // INDUCTANCE WORDS OF THE SLOT'S MACHINE
    wire [215:0] inductance_machine = slot_machine ? inductance_flat[431:216] : inductance_flat[215:0];
    wire [17:0]  zero_inductance = slot_machine ? zero_inductance_flat[35:18] : zero_inductance_flat[17:0];
    wire         index_last = slot_index == (slot_nine ? 4'd8 : 4'd5);
    wire         odd = slot_index[0];

    // PER-LANE COEFFICIENT AND ACCUMULATION FLAGS
    wire [107:0] coefficient_next;
    wire [5:0]   start_next;
    wire [5:0]   write_next;

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : gen_lane
            localparam [2:0] SUBSPACE_LOW = lane / 2;
            localparam [0:0] SECOND = (lane % 2) == 1;
            localparam       ZERO_LANE = (lane == 2);
            localparam       HIGH_PASS_LANE = (lane < 3);
            localparam       FIRST_PAIR = (lane < 2);

            wire [2:0]  subspace = (FIRST_PAIR && (slot_index >= 4'd6)) ? 3'd3 : SUBSPACE_LOW;
            wire [53:0] word = inductance_machine[54*subspace +: 54];
            wire [17:0] self_term = SECOND ? word[53:36] : word[17:0];
            wire [17:0] cross_term = word[35:18];
            wire        pair_active = (slot_index[3:1] == subspace) & (slot_index != 4'd8);
            wire        zero_active = ZERO_LANE & (slot_index == 4'd8);
            wire [17:0] pair_coefficient = (odd ^ SECOND) ? cross_term : self_term;
            wire [17:0] current_coefficient = zero_active ? zero_inductance : (pair_active ? pair_coefficient : 18'd0);
            wire        current_start = zero_active | (pair_active & ~odd);
            wire        current_write = zero_active | (pair_active & odd);
            wire        lane_in_range = ~slot_pass | HIGH_PASS_LANE;
            wire        is_current = slot_kind == KIND_CURRENT;

            assign coefficient_next[18*lane +: 18] = is_current ? current_coefficient : transform_flat[18*lane +: 18];
            assign start_next[lane] = is_current ? current_start : (slot_index == 4'd0);
            assign write_next[lane] = is_current ? current_write : (index_last & lane_in_range);
        end
    endgenerate

    // BROADCAST REGISTER, CLOCKED ONLY FOR A VALID SLOT
    wire clock_broadcast;

    mme_clkgate gate_broadcast (
        .clock_in(clock),
        .enable(slot_valid),
        .test_enable(scan_enable),
        .clock_out(clock_broadcast)
    );

    reg [17:0]  operand_q;
    reg [107:0] coefficient_q;
    reg [5:0]   start_q;
    reg [5:0]   write_q;

    always @(posedge clock_broadcast) begin
        operand_q <= operand_next;
        coefficient_q <= coefficient_next;
        start_q <= start_next;
        write_q <= write_next;
    end

    assign operand = operand_q;
    assign coefficient_flat = coefficient_q;
    assign start = start_q;
    assign write = write_q;

endmodule
