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
    output wire [15:0]  angle_high_flat,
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
    reg [26:0] partial_low;
    reg [26:0] partial_high;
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

    wire [1:0]  request;
    wire [35:0] torque_flat;
    wire        pick_valid = |request;
    wire        pick_machine = request[older] ? older : ~older;
    wire [87:0] accumulator_flat;
    wire [5:0]  state_flat;
    wire [5:0]  index_flat;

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

            wire        picked = pick_valid & (pick_machine == SELF);
            wire        torque_last = index_q == (nine_phase[machine] ? 3'd7 : 3'd5);
            wire        landing = valid_first_q & (machine_first == SELF);
            wire        torque_landed = landing & ~speed_first & last_first;
            wire        speed_landed = landing & speed_first;
            wire [17:0] load = load_flat[18*machine +: 18];
            wire [43:0] load_preload = 44'd0 - {{10{load[17]}}, load, 16'd0};
            wire [43:0] accumulator_base = speed_first ? 44'd0 : accumulator_q;
            wire [43:0] accumulator_sum = accumulator_base + {{17{partial_low[26]}}, partial_low} + {{8{partial_high[26]}}, partial_high, 9'd0};
            wire        accumulator_enable = current_start[machine] | landing;
            wire        speed_enable = increment_valid_q & (increment_machine_q == SELF);
            wire        angle_enable = angle_valid_q & (angle_machine_q == SELF);
            wire [32:0] speed_sum = {speed_q[31], speed_q} + {increment_q[31], increment_q};
            wire [31:0] speed_next;
            wire [17:0] torque;
            wire        clock_accumulator;
            wire        clock_speed;
            wire        clock_angle;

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

            always @(posedge clock_accumulator) begin
                accumulator_q <= current_start[machine] ? load_preload : accumulator_sum;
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

            assign accumulator_flat[44*machine +: 44] = accumulator_q;
            assign torque_flat[18*machine +: 18] = torque;
            assign speed_flat[32*machine +: 32] = speed_q;
            assign angle_high_flat[8*machine +: 8] = angle_q[31:24];
            assign mechanics_finish[machine] = angle_enable;
            assign state_flat[3*machine +: 3] = state_q;
            assign index_flat[3*machine +: 3] = index_q;
        end
    endgenerate

    // OPERANDS OF THE PICKED MACHINE
    wire [2:0]  pick_index = pick_machine ? index_flat[5:3] : index_flat[2:0];
    wire [2:0]  pick_state = pick_machine ? state_flat[5:3] : state_flat[2:0];
    wire        pick_torque = pick_state == STATE_TORQUE;
    wire        pick_last = pick_torque & (pick_index == (nine_phase[pick_machine] ? 3'd7 : 3'd5));
    wire [161:0] pick_currents = pick_machine ? current_flat[323:162] : current_flat[161:0];
    wire [127:0] pick_shapes = pick_machine ? shape_flat[255:128] : shape_flat[127:0];
    wire [15:0]  shape = pick_shapes[16*pick_index +: 16];
    wire [17:0]  current = pick_currents[18*pick_index +: 18];
    wire [17:0] inverse_inertia = pick_machine ? inverse_inertia_flat[35:18] : inverse_inertia_flat[17:0];
    wire [17:0] torque = pick_machine ? torque_flat[35:18] : torque_flat[17:0];

    wire [17:0] operand_a_next = pick_torque ? {{2{shape[15]}}, shape} : inverse_inertia;
    wire [17:0] operand_b_next = pick_torque ? current : torque;

    // VALID BITS OF THE MULTIPLY PIPELINE AND OF THE UPDATE CHAIN
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_issue_q <= 1'b0;
            valid_first_q <= 1'b0;
            landed_speed_q <= 1'b0;
            increment_valid_q <= 1'b0;
            speed_update_valid_q <= 1'b0;
            angle_valid_q <= 1'b0;
        end else begin
            valid_issue_q <= pick_valid;
            valid_first_q <= valid_issue_q;
            landed_speed_q <= valid_first_q & speed_first;
            increment_valid_q <= landed_speed_q;
            speed_update_valid_q <= increment_valid_q;
            angle_valid_q <= speed_update_valid_q;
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

    // STAGE 1: TWO 18x9 PARTIAL PRODUCTS, ADDED INTO THE MACHINE'S ACCUMULATOR AT THE NEXT EDGE
    wire signed [17:0] operand_a_signed = operand_a;
    wire signed [9:0]  operand_b_low = {1'b0, operand_b[8:0]};
    wire signed [8:0]  operand_b_high = operand_b[17:9];
    // The product of 18 and 10 bits fits 27 bits: its top bit repeats the sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [27:0] partial_low_full = operand_a_signed * operand_b_low;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [26:0] partial_high_full = operand_a_signed * operand_b_high;

    always @(posedge clock_first) begin
        partial_low <= partial_low_full[26:0];
        partial_high <= partial_high_full;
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
