// Integrates the mechanics of both machines: torque, then speed, then angle, on one shared 18x18 multiply-accumulate unit.
module mme_mech (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire [1:0]   current_start,
    input  wire [1:0]   nine_phase,
    input  wire         older,
    input  wire [323:0] current_flat,
    input  wire [255:0] shape_flat,
    input  wire [35:0]  inverse_inertia_flat,
    input  wire [35:0]  load_flat,
    input  wire [1:0]   speed_taken,
    output wire [63:0]  speed_flat,
    output wire [13:0]  row_flat,
    output wire [1:0]   mechanics_finish
);

    // ENCODINGS
    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_TORQUE = 3'd1;
    localparam [2:0] STATE_TORQUE_WAIT = 3'd2;
    localparam [2:0] STATE_SPEED = 3'd3;
    localparam [2:0] STATE_SPEED_WAIT = 3'd4;
    localparam [2:0] STATE_UPDATE = 3'd5;

    // SHARED PIPELINE REGISTERS, DECLARED FOR THE PER-MACHINE LOGIC
    reg        valid_issue_q;
    reg        valid_first_q;
    reg        machine_first;
    reg        speed_first;
    reg        last_first;
    reg [43:0] partial_sum;
    reg [43:0] partial_carry;
    reg        landed_speed_q;
    reg        landed_machine_q;
    reg        increment_valid_q;
    reg        increment_machine_q;
    reg [31:0] increment_q;
    reg        speed_update_valid_q;
    reg        speed_update_machine_q;
    reg        angle_valid_q;
    reg        angle_machine_q;
    reg [31:0] angle_increment_q;
    reg        row_valid_q;
    reg        row_machine_q;

    wire [1:0]  request;
    wire        pick_valid = |request;
    wire        pick_machine = request[older] ? older : ~older;
    wire [87:0] accumulator_flat;
    wire [35:0] candidate_a_flat;
    wire [35:0] candidate_b_flat;
    wire [1:0]  candidate_torque;
    wire [1:0]  candidate_last;

    // PER-MACHINE STATE, ACCUMULATOR, SPEED AND ANGLE
    genvar machine;
    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_machine
            localparam [0:0] SELF = machine;

            reg [2:0]  state_q;
            reg [2:0]  index_q;
            reg        speed_ready_q;
            reg [43:0] accumulator_q;
            reg [31:0] speed_q;
            reg [31:0] angle_q;
            reg [6:0]  row_q;

            wire        picked = pick_valid & (pick_machine == SELF);
            wire        torque_last = index_q == (nine_phase[machine] ? 3'd7 : 3'd5);
            wire        landing = valid_first_q & (machine_first == SELF);
            wire        torque_landed = landing & ~speed_first & last_first;
            wire        speed_landed = landing & speed_first;
            wire [17:0] load = load_flat[18*machine +: 18];
            wire [43:0] load_preload = 44'd0 - {{10{load[17]}}, load, 16'd0};
            wire        speed_picked = picked & (state_q == STATE_SPEED);
            wire [43:0] accumulator_sum = accumulator_q + partial_sum + partial_carry;
            wire        accumulator_enable = current_start[machine] | speed_picked | landing;
            wire        speed_enable = increment_valid_q & (increment_machine_q == SELF);
            wire        angle_enable = angle_valid_q & (angle_machine_q == SELF);
            wire        row_enable = row_valid_q & (row_machine_q == SELF);
            wire [32:0] speed_sum = {speed_q[31], speed_q} + {increment_q[31], increment_q};
            wire [31:0] speed_next;
            wire [17:0] torque;
            wire        clock_accumulator;
            wire        clock_speed;
            wire        clock_angle;
            wire        clock_row;

            assign request[machine] = (state_q == STATE_TORQUE) | ((state_q == STATE_SPEED) & speed_ready_q);

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    state_q <= STATE_IDLE;
                    index_q <= 3'd0;
                    speed_ready_q <= 1'b0;
                end else begin
                    if (current_start[machine]) begin
                        state_q <= STATE_TORQUE;
                        index_q <= 3'd0;
                    end else if (picked & (state_q == STATE_TORQUE) & torque_last) begin
                        state_q <= STATE_TORQUE_WAIT;
                    end else if (picked & (state_q == STATE_TORQUE)) begin
                        index_q <= index_q + 3'd1;
                    end else if (torque_landed) begin
                        state_q <= STATE_SPEED;
                    end else if (picked) begin
                        state_q <= STATE_SPEED_WAIT;
                    end else if (speed_landed) begin
                        state_q <= STATE_UPDATE;
                    end else if (angle_enable) begin
                        state_q <= STATE_IDLE;
                    end
                    if (current_start[machine]) begin
                        speed_ready_q <= 1'b0;
                    end else if (speed_taken[machine]) begin
                        speed_ready_q <= 1'b1;
                    end
                end
            end

            mme_clkgate gate_accumulator (
                .clock_in(clock),
                .enable(accumulator_enable),
                .test_enable(scan_enable),
                .clock_out(clock_accumulator)
            );

            // The speed pick consumes the torque, so the accumulator is cleared
            // there and the speed product lands on zero, which keeps a clear off
            // the adder's inputs.
            always @(posedge clock_accumulator) begin
                if (current_start[machine]) begin
                    accumulator_q <= load_preload;
                end else if (speed_picked) begin
                    accumulator_q <= 44'd0;
                end else begin
                    accumulator_q <= accumulator_sum;
                end
            end

            // TORQUE OF EACH MACHINE, FORMED BESIDE THE ARBITRATION THAT PICKS ONE
            mme_round_sat #(.IN_WIDTH(44), .SHIFT(16), .OUT_WIDTH(18)) round_torque (
                .value_in(accumulator_q),
                .value_out(torque)
            );

            mme_round_sat #(.IN_WIDTH(33), .SHIFT(0), .OUT_WIDTH(32)) round_speed (
                .value_in(speed_sum),
                .value_out(speed_next)
            );

            mme_clkgate gate_speed (
                .clock_in(clock),
                .enable(speed_enable),
                .test_enable(scan_enable),
                .clock_out(clock_speed)
            );

            always @(posedge clock_speed or negedge reset_n) begin
                if (!reset_n) begin
                    speed_q <= 32'd0;
                end else begin
                    speed_q <= speed_next;
                end
            end

            mme_clkgate gate_angle (
                .clock_in(clock),
                .enable(angle_enable),
                .test_enable(scan_enable),
                .clock_out(clock_angle)
            );

            always @(posedge clock_angle or negedge reset_n) begin
                if (!reset_n) begin
                    angle_q <= 32'd0;
                end else begin
                    angle_q <= angle_q + angle_increment_q;
                end
            end

            // TABLE ROW OF THE NEXT STEP, THE ANGLE ROUNDED TO 128 POSITIONS
            // The row is taken one cycle after the angle, which keeps the angle
            // adder off the table address. The next step of the machine reads
            // its tables two cycles after this step completes at the earliest.
            mme_clkgate gate_row (
                .clock_in(clock),
                .enable(row_enable),
                .test_enable(scan_enable),
                .clock_out(clock_row)
            );

            always @(posedge clock_row or negedge reset_n) begin
                if (!reset_n) begin
                    row_q <= 7'd0;
                end else begin
                    row_q <= angle_q[31:25] + {6'd0, angle_q[24]};
                end
            end

            // OPERAND CANDIDATES, SELECTED BESIDE THE ARBITRATION
            wire        torque_state = state_q == STATE_TORQUE;
            wire [15:0] shape = shape_flat[128*machine + 16*index_q +: 16];
            wire [17:0] current = current_flat[162*machine + 18*index_q +: 18];

            assign candidate_a_flat[18*machine +: 18] = torque_state ? {{2{shape[15]}}, shape} : inverse_inertia_flat[18*machine +: 18];
            assign candidate_b_flat[18*machine +: 18] = torque_state ? current : torque;
            assign candidate_torque[machine] = torque_state;
            assign candidate_last[machine] = torque_state & torque_last;

            assign accumulator_flat[44*machine +: 44] = accumulator_q;
            assign speed_flat[32*machine +: 32] = speed_q;
            assign row_flat[7*machine +: 7] = row_q;
            assign mechanics_finish[machine] = angle_enable;
        end
    endgenerate

    // OPERANDS OF THE PICKED MACHINE
    wire        pick_torque = candidate_torque[pick_machine];
    wire        pick_last = candidate_last[pick_machine];
    wire [17:0] operand_a_next = pick_machine ? candidate_a_flat[35:18] : candidate_a_flat[17:0];
    wire [17:0] operand_b_next = pick_machine ? candidate_b_flat[35:18] : candidate_b_flat[17:0];

    // VALID BITS OF THE MULTIPLY PIPELINE AND OF THE UPDATE CHAIN
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_issue_q <= 1'b0;
            valid_first_q <= 1'b0;
            landed_speed_q <= 1'b0;
            increment_valid_q <= 1'b0;
            speed_update_valid_q <= 1'b0;
            angle_valid_q <= 1'b0;
            row_valid_q <= 1'b0;
        end else begin
            valid_issue_q <= pick_valid;
            valid_first_q <= valid_issue_q;
            landed_speed_q <= valid_first_q & speed_first;
            increment_valid_q <= landed_speed_q;
            speed_update_valid_q <= increment_valid_q;
            angle_valid_q <= speed_update_valid_q;
            row_valid_q <= angle_valid_q;
        end
    end

    // PIPELINE CLOCK GATES
    wire clock_issue;
    wire clock_first;
    wire clock_increment;
    wire clock_angle_increment;

    mme_clkgate gate_issue (
        .clock_in(clock),
        .enable(pick_valid),
        .test_enable(scan_enable),
        .clock_out(clock_issue)
    );

    mme_clkgate gate_first (
        .clock_in(clock),
        .enable(valid_issue_q),
        .test_enable(scan_enable),
        .clock_out(clock_first)
    );

    mme_clkgate gate_increment (
        .clock_in(clock),
        .enable(landed_speed_q),
        .test_enable(scan_enable),
        .clock_out(clock_increment)
    );

    mme_clkgate gate_angle_increment (
        .clock_in(clock),
        .enable(speed_update_valid_q),
        .test_enable(scan_enable),
        .clock_out(clock_angle_increment)
    );

    // ISSUE REGISTERS
    reg [17:0] operand_a;
    reg [17:0] operand_b;
    reg        machine_issue;
    reg        speed_issue;
    reg        last_issue;

    always @(posedge clock_issue) begin
        operand_a <= operand_a_next;
        operand_b <= operand_b_next;
        machine_issue <= pick_machine;
        speed_issue <= ~pick_torque;
        last_issue <= pick_last;
    end

    // STAGE 1: RADIX-4 BOOTH PRODUCT IN CARRY-SAVE FORM, ADDED INTO THE MACHINE'S ACCUMULATOR AT THE NEXT EDGE
    // Each 19-bit row is written with its sign bit inverted, which adds 2^18
    // to it, and one constant row takes the nine 2^18 back. The ones that
    // complete the negated rows share that row.
    localparam [43:0] SIGN_ROW = 44'd0 - (44'h15555 << 18);

    wire [18:0]  multiplier_window = {operand_b, 1'b0};
    wire [18:0]  operand_row = {operand_a[17], operand_a};
    wire [395:0] booth_flat;
    wire [16:0]  negate_flat;

    genvar digit;
    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : gen_digit
            wire [2:0]  window = multiplier_window[2*digit +: 3];
            wire        one = window[1] ^ window[0];
            wire        two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            wire        negate = window[2];
            wire [18:0] magnitude = ({19{one}} & operand_row) | ({19{two}} & {operand_a, 1'b0});
            wire [18:0] signed_row = magnitude ^ {19{negate}};
            wire [43:0] biased_row = {25'd0, ~signed_row[18], signed_row[17:0]};

            assign booth_flat[44*digit +: 44] = biased_row << (2 * digit);
            assign negate_flat[2*digit] = negate;

            if (digit < 8) begin : gen_gap
                assign negate_flat[2*digit+1] = 1'b0;
            end
        end
    endgenerate

    wire [43:0] negate_row = SIGN_ROW | {27'd0, negate_flat};

    // Ten rows to two in five levels
    wire [43:0] sum_a1 = booth_flat[43:0] ^ booth_flat[87:44] ^ booth_flat[131:88];
    wire [43:0] carry_a1 = {(booth_flat[42:0] & booth_flat[86:44]) | (booth_flat[42:0] & booth_flat[130:88]) | (booth_flat[86:44] & booth_flat[130:88]), 1'b0};
    wire [43:0] sum_b1 = booth_flat[175:132] ^ booth_flat[219:176] ^ booth_flat[263:220];
    wire [43:0] carry_b1 = {(booth_flat[174:132] & booth_flat[218:176]) | (booth_flat[174:132] & booth_flat[262:220]) | (booth_flat[218:176] & booth_flat[262:220]), 1'b0};
    wire [43:0] sum_c1 = booth_flat[307:264] ^ booth_flat[351:308] ^ booth_flat[395:352];
    wire [43:0] carry_c1 = {(booth_flat[306:264] & booth_flat[350:308]) | (booth_flat[306:264] & booth_flat[394:352]) | (booth_flat[350:308] & booth_flat[394:352]), 1'b0};

    wire [43:0] sum_a2 = sum_a1 ^ carry_a1 ^ sum_b1;
    wire [43:0] carry_a2 = {(sum_a1[42:0] & carry_a1[42:0]) | (sum_a1[42:0] & sum_b1[42:0]) | (carry_a1[42:0] & sum_b1[42:0]), 1'b0};
    wire [43:0] sum_b2 = carry_b1 ^ sum_c1 ^ carry_c1;
    wire [43:0] carry_b2 = {(carry_b1[42:0] & sum_c1[42:0]) | (carry_b1[42:0] & carry_c1[42:0]) | (sum_c1[42:0] & carry_c1[42:0]), 1'b0};

    wire [43:0] sum_a3 = sum_a2 ^ carry_a2 ^ sum_b2;
    wire [43:0] carry_a3 = {(sum_a2[42:0] & carry_a2[42:0]) | (sum_a2[42:0] & sum_b2[42:0]) | (carry_a2[42:0] & sum_b2[42:0]), 1'b0};

    wire [43:0] sum_a4 = sum_a3 ^ carry_a3 ^ carry_b2;
    wire [43:0] carry_a4 = {(sum_a3[42:0] & carry_a3[42:0]) | (sum_a3[42:0] & carry_b2[42:0]) | (carry_a3[42:0] & carry_b2[42:0]), 1'b0};

    wire [43:0] term_sum = sum_a4 ^ carry_a4 ^ negate_row;
    wire [43:0] term_carry = {(sum_a4[42:0] & carry_a4[42:0]) | (sum_a4[42:0] & negate_row[42:0]) | (carry_a4[42:0] & negate_row[42:0]), 1'b0};

    always @(posedge clock_first) begin
        partial_sum <= term_sum;
        partial_carry <= term_carry;
        machine_first <= machine_issue;
        speed_first <= speed_issue;
        last_first <= last_issue;
    end

    // SPEED INCREMENT FROM THE LANDED SPEED PRODUCT
    wire [43:0] landed_accumulator = landed_machine_q ? accumulator_flat[87:44] : accumulator_flat[43:0];
    wire [31:0] increment_next;

    mme_round_sat #(.IN_WIDTH(44), .SHIFT(16), .OUT_WIDTH(32)) round_increment (
        .value_in(landed_accumulator),
        .value_out(increment_next)
    );

    always @(posedge clock) begin
        landed_machine_q <= machine_first;
        increment_machine_q <= landed_machine_q;
        speed_update_machine_q <= increment_machine_q;
        angle_machine_q <= speed_update_machine_q;
        row_machine_q <= angle_machine_q;
    end

    always @(posedge clock_increment) begin
        increment_q <= increment_next;
    end

    // ANGLE INCREMENT FROM THE NEW SPEED
    wire [31:0] updated_speed = speed_update_machine_q ? speed_flat[63:32] : speed_flat[31:0];
    wire [31:0] angle_increment_next;

    mme_round_sat #(.IN_WIDTH(32), .SHIFT(8), .OUT_WIDTH(32)) round_angle (
        .value_in(updated_speed),
        .value_out(angle_increment_next)
    );

    always @(posedge clock_angle_increment) begin
        angle_increment_q <= angle_increment_next;
    end

endmodule
